source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl

# Vt recovery on the routed tile. The kit's RVT, LVT and SLVT cells share one
# footprint and pin layout, so a swap needs no new routing, only a new GDS.
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set margin $::env(SRQ_RECOVER_MARGIN)

# Worst setup slack through an instance's output pins, in ps.
proc instance_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc rvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}R]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

puts "before recovery"
report_worst_slack -max
report_worst_slack -min
report_vt_mix

# Each round swaps every cell whose slack is above the round's threshold, then
# puts back each swapped cell that now sits on a path under the margin. A cell
# put back is not tried again.
set kept {}
foreach threshold [list 150 100 70 50 35 [expr {$margin + 10}]] {
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $kept [$inst getName]]} continue
    set twin [rvt_twin $master]
    if {$twin eq "" || [instance_slack $inst] < $threshold} continue
    lappend swapped [list $inst $master]
    $inst swapMaster $twin
  }
  set restored 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach pair $swapped {
      lassign $pair inst master
      if {[dict exists $kept [$inst getName]] || [instance_slack $inst] >= $margin} continue
      $inst swapMaster $master
      dict set kept [$inst getName] 1
      incr count
    }
    incr restored $count
    if {$count == 0} break
  }
  utl::info FLW 930 [format "threshold %d ps: %d cells to RVT, %d put back, worst slack %.1f ps" \
    $threshold [llength $swapped] $restored [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

puts "after recovery"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix
write_db $::env(RESULTS_DIR)/7_recover.odb
