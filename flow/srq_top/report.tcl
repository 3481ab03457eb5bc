source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/srq_top/tree.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set clocks [info exists ::env(REPORT_CLOCKS)]

# constraints as sign-off reads them
unset -nocomplain ::env(SRQ_SCAN_EN_FREE)
if {$clocks} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1. In
# shift the scan flops' SE pins are held at 1 in place of the enable port,
# and the enable, constant in this mode, starts no path.
if {[info exists ::env(REPORT_SHIFT)]} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
}
if {$clocks} {
  set_propagated_clock [all_clocks]
}

# parasitics
# The SPEF is read once for each corner. Read once for all, the fast corner
# kept the slow corner's annotation.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
source $::env(PROJECT_ROOT)/flow/srq_top/set_rc.tcl
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

# clock slew alone, where the session has only the typical corner
if {$::env(CORNERS) eq "TC"} {
  report_clock_slew
  report_vt_mix
  report_leakage TC
  exit
}

# setup at the slow corner, hold at both
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes WC -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes WC -group_path_count 3 -fields {fanout cap slew}

# each corner, in ps
if {$clocks} {
  puts [format "%-8s %12s %14s %12s %14s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner {*}$figures]
  }
  report_checks -path_delay min -scenes BC -group_path_count 8 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes BC -group_path_count 2 -fields {fanout cap slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the top's own cells: no macro, tap or fill
set cells 0
set flops 0
set gates 0
set tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^clk(buf|load)} [$inst getName]]} { incr tree }
}
puts "top cells $cells, flops $flops, clock gates $gates, tree buffers $tree"
report_design_area
report_vt_mix

if {!$clocks} exit

# clock tree
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner
  report_clock_latency -include_internal_latency -scenes $corner
}

# insertion at the top's registers, the SRAMs and the tiles, in ps
set registers [core_register_pins]
set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"]
set tiles [get_pins -of_objects [get_cells -filter "ref_name == srq_tile"] -filter "lib_pin_name == core_clk"]
set tile_libs [dict create WC $::env(SRQ_TILE_SLOW_LIB) BC $::env(SRQ_TILE_FAST_LIB)]
foreach corner $::env(CORNERS) {
  set lib [dict get $tile_libs $corner]
  set times [lmap pin $registers { clock_arrival $pin $corner }]
  set times [lsearch -all -inline -not -exact $times ""]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s core_clk registers: %d, insertion %.1f min, %.1f mean, %.1f max ps" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  foreach pin $srams {
    set time [clock_arrival $pin $corner]
    puts [format "%s %-48s %7.1f ps, %+6.1f ps from the register mean" $corner [get_full_name $pin] $time \
      [expr {$time - $mean}]]
  }
  set inside [block_insertion $lib core_clk]
  foreach pin $tiles {
    set time [clock_arrival $pin $corner]
    puts [format "%s %-48s %7.1f ps at the pin, %7.1f ps with %.1f inside, %+6.1f ps from the register mean" \
      $corner [get_full_name $pin] $time [expr {$time + $inside}] $inside [expr {$time + $inside - $mean}]]
  }
}
