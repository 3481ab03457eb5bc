source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# chains by location, one per scan_in bit, none ending on a synchronizer's
# first stage (the meta register of srq_sync)
set chains [stitch_scan_chains scan_in scan_out {*.meta*}]
write_scan_report $::env(REPORTS_DIR)/3_scan_chains.txt $chains
