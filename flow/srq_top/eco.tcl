source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# ECO on the routed top
# Setup is repaired first by threshold-voltage swaps, which keep every wire.
# Hold and slew are then repaired with buffers, sizing and delay cells,
# placed among the routed cells, and the route follows in eco_route.tcl.
#
# The parasitics are read before the constraints. The port budgets count from
# the register nearest the mean clock arrival, which the SDC picks when it is
# read. Read before the parasitics, it picked a register 49 ps late at FF
# (top_route_3), so that every IQ input read 49 ps better for hold than in
# sign-off, which reads its extraction first.
source $::env(SRQ_TOP_FLOW)/set_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/scan_enable.tcl
set setup_margin $::env(SRQ_ECO_SETUP_MARGIN)
set hold_margin $::env(SRQ_ECO_HOLD_MARGIN)
# The buffers and delay cells below aim higher than the swaps' margin: the
# ECO route that follows took up to 8 ps of hold from the paths repaired
# here (top_route_4: +5 ps at placement, -3.09 ps after the route at FF by
# the flow, -4.1 ps in sign-off), and the swaps after it cannot slow a
# path whose cells are RVT already (114 paths on that database).
set repair_hold_margin $::env(SRQ_ECO_REPAIR_HOLD_MARGIN)
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix

source $::env(SRQ_TOP_FLOW)/vt_swap.tcl
swap_for_setup $setup_margin $hold_margin

puts "after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -format end -group_path_count 8

# hold and slew with buffers
# Cells that are not new or resized stay locked in detailed placement, and
# new cells keep a site from their neighbours, so that pins beside them keep
# their access points.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# The flow's cell list, which this session does not get from a stage script.
# Without it, repair_design mended a slew with a 147 ps delay cell.
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# clock-pin delays for the port registers' skew and the setup that the swaps
# left (eco_clocks.tcl), ahead of the hold repair, which then sees them. The
# hold room at a delayed register's data pin is counted to 10 ps, 5 short of
# the buffers' margin: the ECO route took up to 8 ps of hold (top_route_4),
# and a delay cell on that pin would take back the setup won here. The
# extraction is read again after each step (see eco_clocks.tcl).
source $::env(SRQ_TOP_FLOW)/tree.tcl
source $::env(SRQ_TOP_FLOW)/port_clocks.tcl
source $::env(SRQ_TOP_FLOW)/eco_clocks.tcl
eco_balance_port_registers core_clk WC
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_setup_clock_delays $setup_margin [expr {$repair_hold_margin - 5}] WC
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "after the clock-pin delays"
eco_report_port_registers core_clk WC
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -format end -group_path_count 8
report_checks -path_delay max -digits 1

repair_design -slew_margin $::env(SLEW_MARGIN)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $repair_hold_margin -repair_tns 100 -verbose

# endpoints that the hold repair left
# repair_timing left the IQ valid pins of the north tiles on top_route_3,
# whose setup had no room for its buffers. Each endpoint still under the
# margin gets the smallest delay cell, at the pin, that brings its hold to the
# margin with setup keeping its own at every corner, or else the largest that
# keeps setup.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]
set delays 0

proc hold_and_setup {pin} {
  list [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $repair_hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
  lassign [hold_and_setup $pin] hold setup
  if {![string is double -strict $hold] || $hold >= $repair_hold_margin} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[[$iterm getInst] getBBox] xMin]
    set y [[[$iterm getInst] getBBox] yMin]
  }
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set name eco_hold_$delays
  incr delays
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  set new_net [get_nets -of_objects $pin]
  set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects $new_net -filter "direction == output"]]
  if {[get_full_name $new_net] eq $old_net || [llength $buffer] != 1} {
    utl::error FLW 975 "no delay cell found in front of $endpoint"
  }
  set kept ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    lassign [hold_and_setup $pin] new_hold new_setup
    if {![string is double -strict $new_setup] || $new_setup < $setup_margin} break
    set kept $cell
    if {$new_hold >= $repair_hold_margin} break
  }
  if {$kept eq ""} {
    remove_buffers [get_full_name $buffer]
    puts [format "no delay cell at %s: hold %.1f ps, setup %.1f ps" $endpoint $hold $setup]
    continue
  }
  replace_cell $buffer $kept
  lassign [hold_and_setup $pin] new_hold new_setup
  puts [format "%s at %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" $kept $endpoint $hold $new_hold $setup $new_setup]
}
utl::info FLW 974 "$delays endpoints left by the hold repair tried with a delay cell"

# slews of the hold repair
# repair_timing -hold put an HB4 on a 68 um net into two gates, which
# sign-off read at 426 ps of slew. The delay cells are kept as they are and
# barred again, and their nets buffered where the slew needs it, which only
# adds to the hold paths.
set hold_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
if {[llength $hold_cells]} { set_dont_touch $hold_cells }
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $::env(SLEW_MARGIN)
if {[llength $hold_cells]} { unset_dont_touch $hold_cells }

set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added]} {
  set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
}

set destroyed [destroy_wires [dict values $nets]]
utl::info FLW 964 "[llength $added] cells added, $changed new, resized or moved; wires of $destroyed nets destroyed"
global_route -end_incremental

puts "after the ECO, before its route"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_vt_mix
report_check_types -max_slew -max_capacitance -violators

# detailed route in eco_route.tcl, one session a try
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
