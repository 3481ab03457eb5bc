source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# constraints and routed parasitics
# The flow's constraints leave scan_en free, so that shift paths are
# repaired too. The SPEF is read once for each corner.
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/scan_enable.tcl
source $::env(SRQ_TOP_FLOW)/set_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# repair
# Setup and hold are repaired against the routed parasitics, and slew and
# capacitance first. Changed nets are estimated from their global routes,
# which read a few ps apart from the extraction, so setup is repaired with
# a margin.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# routing of the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
