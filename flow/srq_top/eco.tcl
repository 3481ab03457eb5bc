source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# ECO on the routed top: threshold voltage only
#
# The kit's RVT, LVT and SLVT cells share one footprint and pin layout, so a
# swap to a faster flavour leaves every wire as it is and needs only a new
# extraction and GDS. Repairs that add or resize cells need the changed nets
# routed again, and detailed_route on the routed top stopped in its third
# iteration with DRT-1231 (a pin without an access point, on a net that the
# repair had not touched) after 50 minutes; they are left to the stages
# before the route.
#
# Timing is read as sign-off reads it: the functional constraints, each
# corner with the routed extraction, plus the flow's hold margins.
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/scan_enable.tcl
source $::env(SRQ_TOP_FLOW)/hold_margins.tcl
source $::env(SRQ_TOP_FLOW)/set_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set setup_margin $::env(SRQ_ECO_SETUP_MARGIN)
set hold_margin $::env(SRQ_ECO_HOLD_MARGIN)
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix

proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst hold slack at an instance's pins, in ps.
proc instance_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Each round takes the paths to every endpoint under the setup margin and
# makes each standard cell on them one flavour faster, RVT to LVT or LVT to
# SLVT. A cell swapped so far that then sits on a hold path under the hold
# margin goes back and is not tried again. Timing is updated in full after
# each batch.
set swapped [dict create]
set kept [dict create]
for {set round 0} {$round < 8} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $cells {
    if {[dict exists $kept $name] || [[$inst getMaster] getType] ne "CORE"} continue
    set twin [faster_twin [$inst getMaster]]
    if {$twin eq ""} continue
    if {![dict exists $swapped $name]} { dict set swapped $name [list $inst [$inst getMaster]] }
    $inst swapMaster $twin
    incr count
  }
  sta::find_timing_cmd 1
  set back 0
  dict for {name entry} $swapped {
    lassign $entry inst master
    if {[dict exists $kept $name] || [instance_hold_slack $inst] >= $hold_margin} continue
    $inst swapMaster $master
    dict set kept $name 1
    incr back
  }
  if {$back} { sta::find_timing_cmd 1 }
  utl::info FLW 973 [format "ECO round %d: %d cells on %d paths made faster, %d put back for hold, worst setup %.1f ps" \
    $round $count [dict size $cells] $back [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} break
}

puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
