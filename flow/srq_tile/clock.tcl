# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. scan_en is freed here, so that the shift paths
# get hold repair with the functional ones.
set ::clock_tree_built 1
set ::env(SRQ_SCAN_EN_FREE) 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SRQ_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
