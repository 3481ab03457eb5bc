source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]

# every signal wire out, the guides kept
# Routed incrementally, the changed nets stopped the router three times with
# DRT-1231, each time on the scan-enable pin of a flop whose net it had not
# been given and had ripped up beside the new wires. All signal nets are
# routed again along their global routes.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 978 "ECO route: wires of $destroyed nets taken out"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# setup after the route
# Setup is repaired again by threshold-voltage swaps on this route's own
# extraction, since the new route moves every path a little.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/vt_swap.tcl
swap_for_setup $::env(SRQ_ECO_SETUP_MARGIN) $::env(SRQ_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_placed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
