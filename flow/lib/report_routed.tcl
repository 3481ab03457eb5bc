source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PLATFORM_TCL)

# slow and fast corners for timing, typical for leakage. With REPORT_CORNERS
# set to TC alone, the session gives the clock slew at the typical corner.
set corners [expr {[info exists ::env(REPORT_CORNERS)] ? $::env(REPORT_CORNERS) : {WC BC TC}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(${corner}_NLDM_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_SHIFT)]} {
  set ::env(SRQ_SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/lib/set_rc.tcl

# The SPEF is read once for each corner. Read once for all, the fast corner
# kept the slow corner's annotation.
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# clock slew at the typical corner
if {$corners eq "TC"} {
  report_clock_slew
  exit
}

# setup at the slow corner, hold at both
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
foreach corner {WC BC} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay min -scenes BC -group_path_count 5 -endpoint_path_count 1 -format summary
report_checks -path_delay max -scenes WC -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock tree
report_clock_skew -scenes WC
report_clock_min_period

# area, threshold voltages and leakage
report_design_area
report_vt_mix
report_leakage TC
report_leakage WC
