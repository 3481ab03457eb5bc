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
proc read_parasitics {} {
  read_spef [setting FLAT_TOP_SPEF]
  set count 0
  foreach {cell spef} [setting FLAT_BLOCK_SPEFS none] {
    if {$cell eq "none"} break
    foreach copy [get_cells -hierarchical -filter "ref_name == $cell"] {
      read_spef -path [get_full_name $copy] $spef
      incr count
    }
  }
  return $count
}
puts "flat_timing block_spefs [read_parasitics]"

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
# In shift the enable is left free, so that the SDC's own exceptions for
# its transition apply. A port-arcs session reads the constraints as the
# view writer does (flow/lib/write_views.tcl): no port drivers, scan_en free.
set scan_enable [setting FLAT_SCAN_ENABLE none]
if {$scan_enable ne "none"} {
  set ::env(SRQ_SCAN_EN_FREE) 1
}
set port_arcs [expr {[setting FLAT_PORT_ARCS none] ne "none"}]
if {$port_arcs} {
  set ::env(SRQ_VIEWS) 1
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

# No case analysis in shift: scan_en reaches only the scan flops' SE pins
# and the clock gates' test enables, and is timed into both. The gates need
# it free in any case, since OpenSTA passes no rising edge through a gate
# whose SE is held at 1, which would leave every gated register untimed.

# registers that no clock edge reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "flat_timing unclocked [llength $unclocked] [lindex $unclocked 0]"

# port arcs
# Each port's arcs are measured as the view writer measures them, at points
# of its grid, with the blocks' netlists in place of their views, for
# scripts/view_arcs.py to hold the view to.
proc clock_values {report pin} {
  sta::redirect_string_begin
  $report -digits 6 $pin
  set lines [split [sta::redirect_string_end] "\n"]
  set values {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^r \S+:\S+ f \S+:\S+$} $line]} continue
    if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_min rise_max fall_min fall_max]} {
      error "$report [get_full_name $pin] gives an unread line: $line"
    }
    foreach key {min_rise max_rise min_fall max_fall} value [list $rise_min $rise_max $fall_min $fall_max] {
      if {![string is double -strict $value] || abs($value) >= 1e20} continue
      if {[dict exists $values $clock $key]} {
        set known [dict get $values $clock $key]
        if {$report eq "report_arrival" && [string match max_* $key]} {
          set value [expr {max($known, $value)}]
        } else {
          set value [expr {min($known, $value)}]
        }
      }
      dict set values $clock $key $value
    }
  }
  return $values
}

if {$port_arcs} {
  set clock_pins {}
  foreach clock [all_clocks] {
    dict set clock_pins [get_property $clock name] [get_full_name [lindex [get_property $clock sources] 0]]
  }
  set clock_ports [get_ports [dict values $clock_pins]]
  # Inputs that drive no cell (the top's unused AHB burst and protection
  # bits) get no arcs, as in the view writer, which leaves them out of the
  # view.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    set iterator [[sta::get_port_pin_error port $port] connected_pin_iterator]
    set loaded 0
    while {!$loaded && [$iterator has_next]} {
      set loaded [[$iterator next] is_load]
    }
    $iterator finish
    if {$loaded} { lappend data_inputs $port }
  }

  # The writer's own exception: paths between the clocks are cut while the
  # arcs are read, since a view can carry neither the bounds of the AHB
  # crossing and the fabric reset nor scan_en's budget of the other clock.
  if {[dict size $clock_pins] > 1} {
    set_clock_groups -asynchronous -name view_clocks {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
  }

  set setup_offsets {}
  set hold_uncertainties {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    foreach path [find_timing_paths -from $data_inputs -to $clock -path_delay max] {
      if {([$path is_check] || [$path is_gated_clock]) && ![dict exists $setup_offsets $name]} {
        dict set setup_offsets $name [sta::time_sta_ui [expr {[$path data_required_time] - [$path target_clk_delay] + [$path margin]}]]
      }
    }
    foreach path [find_timing_paths -from $data_inputs -to $clock -path_delay min] {
      if {([$path is_check] || [$path is_gated_clock]) && ![dict exists $hold_uncertainties $name]} {
        dict set hold_uncertainties $name [sta::time_sta_ui [expr {[$path data_required_time] - [$path target_clk_delay] - [$path margin]}]]
      }
    }
  }

  # checks at the inputs, derated
  # An input's arrival follows its budget's reference pin only once timing
  # is updated in full, so each change is followed by one.
  set clock_slews {20 40}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew {20 80} {
      set_input_transition $data_slew $data_inputs
      sta::worst_slack_cmd max
      foreach port $data_inputs {
        set pin [sta::get_port_pin_error port $port]
        set slacks_by_clock [clock_values report_slack $pin]
        set arrivals [clock_values report_arrival $pin]
        dict for {clock slacks} $slacks_by_clock {
          foreach rf {rise fall} {
            if {[dict exists $slacks max_$rf]} {
              set check [expr {[dict get $setup_offsets $clock] - [dict get $slacks max_$rf] - [dict get $arrivals $clock max_$rf]}]
              puts [format "flat_timing port_check %s %s setup %s %s %s %.4f" [get_full_name $port] \
                [dict get $clock_pins $clock] $rf $clock_slew $data_slew $check]
            }
            if {[dict exists $slacks min_$rf]} {
              set check [expr {[dict get $arrivals $clock min_$rf] - [dict get $hold_uncertainties $clock] - [dict get $slacks min_$rf]}]
              puts [format "flat_timing port_check %s %s hold %s %s %s %.4f" [get_full_name $port] \
                [dict get $clock_pins $clock] $rf $clock_slew $data_slew $check]
            }
          }
        }
      }
    }
  }

  # clock to output, not derated
  # The load goes beyond the port, and the parasitics are read again at each
  # load, since OpenSTA keeps a net's reduction with the load it was made for.
  foreach scope {-cell_delay -net_delay} {
    foreach side {-early -late} {
      set_timing_derate $side 1.0 $scope
    }
  }
  foreach load {2.88 11.52} {
    set_load $load [all_outputs]
    read_parasitics
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      sta::worst_slack_cmd max
      foreach port [all_outputs] {
        set pin [sta::get_port_pin_error port $port]
        dict for {clock arrivals} [clock_values report_arrival $pin] {
          foreach side {max min} {
            foreach rf {rise fall} {
              if {[dict exists $arrivals ${side}_$rf]} {
                puts [format "flat_timing port_output %s %s %s %s %s %s %.4f" [get_full_name $port] \
                  [dict get $clock_pins $clock] $side $rf $clock_slew $load [dict get $arrivals ${side}_$rf]]
              }
            }
          }
        }
      }
    }
  }
  puts "flat_timing port_arcs_done"
  puts "flat_timing done"
  exit
}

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

# scan_en into the scan flops' SE pins
# Every SE pin of each scope is timed from scan_en, for setup against the
# next shift edge and for hold, apart for the top's own flops and the blocks'.
if {$scan_enable ne "none"} {
  set scopes [dict create top {} blocks {}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] {
    set name [get_full_name $pin]
    set scope top
    foreach prefix $block_prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set scope blocks
        break
      }
    }
    dict lappend scopes $scope $pin
  }
  dict for {scope pins} $scopes {
    if {$scope eq "blocks" && [llength $blocks] == 0} continue
    foreach check {setup hold} side {max min} {
      set timed 0
      set worst none
      set worst_pin -
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {abs($slack) < 1e20} {
          incr timed
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
          }
        }
      }
      set start -
      if {$worst ne "none"} {
        set start_slack ""
        foreach path [find_timing_paths -to $worst_pin -path_delay $side] {
          if {$start_slack eq "" || [$path slack] < $start_slack} {
            set start_slack [$path slack]
            set start [get_full_name [[[$path path] start_path] pin]]
          }
        }
        set worst [format %.2f $worst]
        set worst_pin [get_full_name $worst_pin]
      }
      puts "flat_timing scan_enable $scope $check pins [llength $pins] timed $timed worst $worst at $worst_pin from $start"
    }
  }
}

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
