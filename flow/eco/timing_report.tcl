source $::env(PLATFORM_TCL)

# One corner a session, so that no view or parasitic of another corner
# enters its figures.
set corner $::env(REPORT_CORNER)
define_corners $corner
set libs [expr {[info exists ::env(${corner}_LIB_FILES)] ? $::env(${corner}_LIB_FILES) : $::env(${corner}_NLDM_LIB_FILES)}]
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
read_spef -corner $corner $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
  return [expr {[string is double -strict $value] ? [format "%.2f" $value] : "none"}]
}

set under 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5] {
  incr under
}
set llr [get_ports llr_*]
puts "timing $corner: setup [ps [sta::format_time [sta::worst_slack_cmd max] 3]] ps,\
 hold [ps [sta::format_time [sta::worst_slack_cmd min] 3]] ps,\
 hold endpoints under 5 ps $under"
# A search frees the path ends of the one before it, so each path's figures
# are read before the next search.
proc llr_worst {ports delay} {
  set path [lindex [find_timing_paths -path_delay $delay -to $ports] 0]
  if {$path eq ""} { return "none" }
  return "[ps [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}
set setup_text [llr_worst $llr max]
set hold_text [llr_worst $llr min]
puts "llr ports $corner: setup $setup_text, hold $hold_text"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
