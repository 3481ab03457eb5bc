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
# A views session reads the blocks' Liberty views among the libraries and
# only the top's netlist.
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [setting FLAT_TOP]

set blocks {}
foreach cell [setting FLAT_BLOCKS none] {
  if {$cell eq "none"} break
  set copies [get_cells -hierarchical -filter "ref_name == $cell"]
  if {[llength $copies] == 0} {
    error "no instance of $cell in [setting FLAT_TOP]"
  }
  lappend blocks {*}$copies
}

# parasitics
read_spef [setting FLAT_TOP_SPEF]
set block_count 0
foreach {cell spef} [setting FLAT_BLOCK_SPEFS none] {
  if {$cell eq "none"} break
  foreach copy [get_cells -hierarchical -filter "ref_name == $cell"] {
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
    # the report names the top's ports as well as pins
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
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

# The budgets count from the mean clock arrival at the registers that the
# SDC sees. Sign-off sees each block through its view and leaves the
# block's registers out, so they are hidden from that measure here too, in
# flat and views sessions alike. Flat timing took its port budgets 4.6 ps
# later than sign-off at FF with them in.
set block_prefixes [lmap block $blocks {string cat [get_full_name $block] /}]
rename ::sta::all_registers ::sta::all_registers_in_blocks
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_in_blocks {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $::block_prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept $object
    }
  }
  return $kept
}
# In shift the enable is left free as in the flow, so that the SDC's own
# exceptions for its transition apply, and held at the scan flops below.
set scan_enable [setting FLAT_SCAN_ENABLE none]
if {$scan_enable ne "none"} {
  set ::env(SRQ_SCAN_EN_FREE) 1
}
puts "flat_timing constraints"
read_sdc [setting FLAT_SDC]
puts "flat_timing constraints_read"
rename ::sta::all_registers {}
rename ::sta::all_registers_in_blocks ::sta::all_registers
set_propagated_clock [all_clocks]
report_clock_properties
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "flat_timing budget_reference $key [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register untimed in shift. The case goes on the
# scan flops' SE pins alone, so that the gates stay free and the enable's
# transition into them is timed.
if {$scan_enable ne "none"} {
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

# slack at the blocks' pins
# A views session reads it at the view's pin. In flat timing the pin is
# hierarchical and has no slack of its own: an input takes the worst of its
# loads inside the block, an output the worst of its loads outside. Both
# sessions read these slacks without the reconvergence credit, since with it
# OpenSTA's pin slack for hold read up to 60 ps above the worst path through
# the pin; without it the two agree.
sta::set_crpr_enabled 0
sta::arrivals_invalid
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

puts "flat_timing boundary"
foreach block $blocks {
  set prefix "[get_full_name $block]/"
  foreach pin [get_pins -of_objects $block] {
    if {![get_property $pin is_hierarchical]} {
      set loads [list $pin]
      if {[sta::is_clock $pin]} {
        puts "flat_timing boundary_clock [get_full_name $pin]"
      }
    } else {
      set inward [expr {[get_property $pin direction] eq "input"}]
      set loads {}
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set load [$connected next]
          if {![get_property $load is_hierarchical]
              && [string equal -length [string length $prefix] $prefix [get_full_name $load]] == $inward} {
            lappend loads $load
          }
        }
        $connected finish
      }
    }
    puts "flat_timing boundary_pin [get_full_name $pin] [get_property $pin direction] [worst_slack $loads max] [worst_slack $loads min]"
  }
}
puts "flat_timing boundary_done"
puts "flat_timing done"
