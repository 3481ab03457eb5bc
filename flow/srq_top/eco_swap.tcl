source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb

# timing after the route
# Setup and hold are repaired again by threshold-voltage swaps on the new
# route's own extraction, since the route moves every path a little.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/vt_swap.tcl
swap_for_setup $::env(SRQ_ECO_SETUP_MARGIN) $::env(SRQ_ECO_HOLD_MARGIN)
swap_for_hold $::env(SRQ_ECO_SETUP_MARGIN) $::env(SRQ_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the port registers on this route's extraction (eco_clocks.tcl)
source $::env(SRQ_TOP_FLOW)/tree.tcl
source $::env(SRQ_TOP_FLOW)/port_clocks.tcl
source $::env(SRQ_TOP_FLOW)/eco_clocks.tcl
foreach corner $::env(CORNERS) {
  eco_report_port_registers core_clk $corner
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_placed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
