source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]

# scan flops
swap_scan_flops scan_en
eliminate_dead_logic

# square core
# The top is floorplanned against a 94.5 um tile, so the core side is fixed and
# the utilization of the scan netlist follows from it.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set side $::env(SRQ_CORE_SIDE)
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
utl::info FLW 910 [format "cell area %.1f um2, core %.3f um square, %.1f%% utilization (target %s%%), die %.3f um" \
  $cell_area $side [expr {100.0 * $cell_area / $side / $side}] $::env(CORE_UTILIZATION) $die]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

# tracks and routing layers
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# power grid: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# With a 92.34 um core the last M5 pair falls 0.24 um inside the east edge.
# A 91.8 um core left 4.9 um there without a strap, fed only along the rails,
# and its VSS drop broke the 0.5% limit.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# constant drivers and first sizing
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$pin
}
repair_timing_helper -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"
report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
