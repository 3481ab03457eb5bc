source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
unset -nocomplain ::env(SRQ_SCAN_EN_FREE)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at both
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner WC -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew}

# the top's own cells: no macro, tap or fill
set cells 0
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
puts "top cells $cells, flops $flops, clock gates $gates"
report_design_area
report_vt_mix
