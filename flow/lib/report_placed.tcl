source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PLATFORM_TCL)

# slow and fast corners for timing, typical for leakage
define_corners WC BC TC
foreach corner {WC BC TC} {
  foreach lib $::env(${corner}_NLDM_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner
report_tns -max
report_wns -max
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew}

# hold, both corners
report_worst_slack -min

# area, threshold voltages and leakage
report_design_area
report_vt_mix
report_leakage TC
report_leakage WC
