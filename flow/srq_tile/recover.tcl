source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
load_design 6_final.odb 6_final.sdc

# Vt recovery on the final database, which it replaces. The kit's RVT, LVT and
# SLVT cells share one footprint and pin layout, so a swap needs no new
# routing, only a new netlist, extraction and GDS.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set margin $::env(SRQ_RECOVER_MARGIN)

# Worst setup slack at an instance's outputs and at the drivers of its inputs,
# in ps. A swap changes the cell's input capacitance and, in a flop, its setup
# time, which slow paths that run past the cell's own outputs.
proc instance_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set pin $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [$net getFirstOutput]
      if {$pin eq "NULL"} { set pin $iterm }
    } else {
      continue
    }
    set slack [get_property [get_pins [$pin getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc rvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}R]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# setup before recovery
# Cells on paths under the margin are made one flavour faster, RVT to LVT or
# LVT to SLVT, a round at a time, and any that then sits on a hold path
# under 5 ps goes back. A tile routed with the ordered pins came out 3.4 ps
# short of setup on one path inside it, 55 ps of it clock skew.
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc instance_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} continue
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set faster {}
set held {}
for {set round 0} {$round < 6} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set count 0
  dict for {name inst} $cells {
    if {[dict exists $held $name] || [[$inst getMaster] getType] ne "CORE"} continue
    set twin [faster_twin [$inst getMaster]]
    if {$twin eq ""} continue
    lappend faster [list $inst [$inst getMaster]]
    $inst swapMaster $twin
    incr count
  }
  sta::find_timing_cmd 1
  set back 0
  foreach pair $faster {
    lassign $pair inst master
    if {[dict exists $held [$inst getName]] || [instance_hold_slack $inst] >= 5} continue
    $inst swapMaster $master
    dict set held [$inst getName] 1
    incr back
  }
  if {$back} { sta::find_timing_cmd 1 }
  utl::info FLW 932 [format "setup round %d: %d cells made faster, %d put back for hold, worst slack %.1f ps" \
    $round $count $back [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} break
}

puts "before recovery"
report_worst_slack -max
report_worst_slack -min
report_vt_mix
report_leakage WC

# Each round swaps every cell whose setup slack is above the round's
# threshold, then puts back each cell swapped so far that now sits on a path
# under the margin. A cell put back is not tried again. Timing is updated in
# full after each batch, since the incremental update after swapMaster once
# read the worst slack 1 ns low.
set before [sta::worst_slack_cmd max]
set swapped {}
set kept {}
foreach threshold [list 150 100 70 50 35 [expr {$margin + 10}]] {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $kept [$inst getName]]} continue
    set twin [rvt_twin $master]
    if {$twin eq "" || [instance_slack $inst] < $threshold} continue
    lappend swapped [list $inst $master]
    $inst swapMaster $twin
    incr count
  }
  sta::find_timing_cmd 1
  set restored 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set back 0
    foreach pair $swapped {
      lassign $pair inst master
      if {[dict exists $kept [$inst getName]] || [instance_slack $inst] >= $margin} continue
      $inst swapMaster $master
      dict set kept [$inst getName] 1
      incr back
    }
    sta::find_timing_cmd 1
    incr restored $back
    if {$back == 0} break
  }
  utl::info FLW 930 [format "threshold %d ps: %d cells to RVT, %d put back, worst slack %.1f ps" \
    $threshold $count $restored [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Recovery must not cost slack that the tile needs. If the worst path ends
# under both the margin and its slack before recovery, every swap is undone.
set after [sta::worst_slack_cmd max]
if {$after < min($before, $margin * 1e-12) - 1e-12} {
  foreach pair $swapped {
    lassign $pair inst master
    $inst swapMaster $master
  }
  utl::warn FLW 931 [format "recovery undone: worst slack %.1f ps after it, %.1f ps before" \
    [expr {$after * 1e12}] [expr {$before * 1e12}]]
}

puts "after recovery"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix
report_leakage WC
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The database and DEF are written ahead of the extraction, which drops the
# router's patch wires from the session.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
