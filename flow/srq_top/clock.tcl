# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
