source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/eco/eco_procs.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb
set block [ord::get_db_block]

# every net routed
# A signal net with a driver and a load must have wires, and the router's
# own report must be empty.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  utl::error FLW 970 "ECO: [llength $open_nets] nets without wires: [lrange $open_nets 0 9]"
}
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  utl::error FLW 971 "ECO: the router left $violations violations (eco_route_drc.rpt)"
}
utl::info FLW 972 "ECO: every signal net routed, no violation left by the router"

# timing on the route's extraction
if {[info exists ::env(ECO_SET_RC)]} {
  source $::env(ECO_SET_RC)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
set_propagated_clock [all_clocks]
puts "after the ECO route"
report_worst_slack -max
report_worst_slack -min
report_tns -max

source $::env(PROJECT_ROOT)/flow/eco/swap.tcl
eco_swap_for_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
eco_swap_for_hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
puts "after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators
report_vt_mix

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# cells added, removed, resized and moved against the released database
set before [dict create]
set state [open $::env(RESULTS_DIR)/eco_start_cells.txt]
foreach line [split [read $state] "\n"] {
  if {[llength $line]} { dict set before [lindex $line 0] [lrange $line 1 end] }
}
close $state
eco_write_changes $before $::env(RESULTS_DIR)/eco_cells.txt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_placed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
