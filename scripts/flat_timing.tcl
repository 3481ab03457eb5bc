# flat timing of one corner and one mode, run by scripts/flat_timing.py in sta

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

puts "flat_timing corner [setting FLAT_CORNER] mode [setting FLAT_MODE]"

# libraries
# The SRAMs have only a typical view, which stands in at every corner.
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}

# netlists, blocks before the top
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [setting FLAT_TOP]

# parasitics
read_spef [setting FLAT_TOP_SPEF]
set block_count 0
foreach {cell spef} [setting FLAT_BLOCK_SPEFS none] {
  if {$cell eq "none"} break
  set copies [get_cells -hierarchical -filter "ref_name == $cell"]
  if {[llength $copies] == 0} {
    error "no instance of $cell in [setting FLAT_TOP]"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
    incr block_count
  }
}
puts "flat_timing block_spefs $block_count"

# annotation
# A driver whose output reaches no load (the tree's dummy loads, spare tie
# cells) has no parasitics in any SPEF and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set dangling 0
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
}
puts "flat_timing unannotated [llength $unannotated] partial [llength $partial] without_load $dangling"
foreach name [lrange [concat $unannotated $partial] 0 9] {
  puts "flat_timing unannotated_pin $name"
}

# constraints
# The SDC measures its port budgets from the propagated clock arrival, which
# it does only once the tree is declared built.
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]
report_clock_properties

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register untimed in shift. The case is moved from
# the port to the scan flops' SE pins, so that the gates stay free.
set scan_enable [setting FLAT_SCAN_ENABLE none]
if {$scan_enable ne "none"} {
  unset_case_analysis [get_ports $scan_enable]
  set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $enable_pins
  puts "flat_timing scan_enable held at [llength $enable_pins] flops"
}

# registers that no clock edge reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "flat_timing unclocked [llength $unclocked] [lindex $unclocked 0]"

# slack
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2

set count [setting FLAT_PATHS 20]
puts "flat_timing setup_endpoints"
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end -digits 2
puts "flat_timing hold_endpoints"
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format end -digits 2
puts "flat_timing setup_path"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2
puts "flat_timing hold_path"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2
puts "flat_timing done"
