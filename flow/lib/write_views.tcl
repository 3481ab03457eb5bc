source $::env(PLATFORM_TCL)

# One corner a session. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)

# a top names the list that adds its blocks' views and the SRAMs
set library_list NLDM_LIB_FILES
if {[info exists ::env(VIEW_LIBRARY_LIST)]} {
  set library_list $::env(VIEW_LIBRARY_LIST)
}
foreach lib $::env(${corner}_$library_list) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# constraints without the port drivers, after the tree
# scan_en is left free, as in the flow after the tree, so that the view
# carries its setup and hold at the block's scan_en pin. Without them the top
# buffered the enable by load alone, and flat timing found it reaching the
# tiles' clock gates 5.5 ns after its port in shift, and 148 ps early for
# hold (top_route_1). Sign-off holds scan_en by case analysis in both modes,
# so these arcs time nothing there.
set ::env(SRQ_VIEWS) 1
set ::env(SRQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# skeleton: pins, buses, capacitances, area and the clock's insertion delay
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/${design}_$corner.lib
set skeleton $::env(VIEW_DIR)/${design}_$corner.skeleton.lib
write_timing_model -library_name ${design}_$corner $skeleton

# The arcs of write_timing_model are rewritten. Its checks leave out the
# derates and take the ports' slew as 0, and its outputs carry only the
# latest path, scaled by the last driver's table alone. The top met setup
# through them by 10.6 ps where flat timing failed by 28.2 ps, on a 690 ps
# slew into round_end_discard.
set clocks [all_clocks]
set clock_pins {}
foreach clock $clocks {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_property $clock name] of $design has [llength $sources] sources, where the view writer takes one port"
  }
  dict set clock_pins [get_property $clock name] [get_full_name [lindex $sources 0]]
}
set clock_ports [get_ports [dict values $clock_pins]]
# Inputs that drive nothing inside (a top's unused AHB burst and protection
# bits) get no arcs. With no load, their slack was read at some slews and not
# at others.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    lappend data_inputs $port
  }
}
set clock_slews {5 10 20 40 80}
set data_slews {5 10 20 40 80 160 320 640 1280}
set loads {0.36 0.72 1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Margins, in ps, for splitting each pin's net between the tile and the top,
# which a view can only do at a lumped pin: the tile's long port wires meet
# the top's long nets there, and the clock pin's wire alone is 8.5 fF. With
# the arcs below and no margins, flat timing read boundary paths up to 2.6 ps
# worse than the views at setup checks, 4.0 ps at hold checks (on a 690 ps
# slew) and 7.2 ps through the outputs. A top's views take the same margins
# at its ports, where flat timing holds them (scripts/view_arcs.py).
set setup_margin 2.0
set hold_margin 2.5
set output_margin 6.0

# Each clock's arcs are read on their own, from its launches into its own
# captures. The paths between a top's clocks are the AHB crossing's and the
# fabric reset's into the core, bounded inside by set_max_delay, and
# scan_en's, whose budget each clock gives apart: a view can carry none of
# them, so they are cut while the arcs are read.
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous -name view_clocks {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}

# A pin's properties give only the worst of its clocks, where OpenSTA's own
# reports give each launching clock apart.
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

# setup and hold at the inputs, derated
# A port's check is its slack turned around: the period less the setup
# uncertainty less the slack and the port's arrival, and for hold the
# arrival less the hold uncertainty and the slack. No clock path is common
# with an input delay, so neither holds a reconvergence credit. A port that
# set_max_delay bounds (a top's resets) is turned around the same way, into
# a setup check against the clock of its budget.
set setup_offsets {}
set hold_uncertainties {}
foreach clock $clocks {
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

# An input's arrival follows its budget's reference pin only once timing
# is updated in full: read first after a change of slew, it was still the
# arrival from before the change.
set checks {}
set input_clocks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    sta::worst_slack_cmd max
    foreach port $data_inputs {
      set pin [sta::get_port_pin_error port $port]
      set slacks_by_clock [clock_values report_slack $pin]
      set arrivals [clock_values report_arrival $pin]
      foreach clock [dict keys $arrivals] {
        dict set input_clocks [get_full_name $port] [dict get $clock_pins $clock] 1
      }
      dict for {clock slacks} $slacks_by_clock {
        set key [list [get_full_name $port] [dict get $clock_pins $clock]]
        foreach rf {rise fall} {
          if {[dict exists $slacks max_$rf]} {
            if {![dict exists $setup_offsets $clock]} {
              error "no input path of $clock is a register check, which gives the setup offset"
            }
            set arrival [dict get $arrivals $clock max_$rf]
            dict lappend checks [list {*}$key setup_rising $rf $clock_slew] \
              [expr {[dict get $setup_offsets $clock] - [dict get $slacks max_$rf] - $arrival + $setup_margin}]
          }
          if {[dict exists $slacks min_$rf]} {
            if {![dict exists $hold_uncertainties $clock]} {
              error "no input path of $clock is a register check, which gives the hold uncertainty"
            }
            set arrival [dict get $arrivals $clock min_$rf]
            dict lappend checks [list {*}$key hold_rising $rf $clock_slew] \
              [expr {$arrival - [dict get $hold_uncertainties $clock] - [dict get $slacks min_$rf] + $hold_margin}]
          }
        }
      }
    }
  }
}

# clock to output, latest and earliest, not derated
# The top derates these arcs as cell delays, as it derates the tile's cells
# in flat timing. The load is set beyond the port, so that the tile's own
# port wire stays in every arc. OpenSTA keeps a net's reduced parasitics with
# the port load that they were reduced with, so the parasitics are read again
# at every load.
foreach scope {-cell_delay -net_delay} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0 $scope
  }
}
set outputs {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEW_SPEF)
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error port $port]
      dict for {clock arrivals} [clock_values report_arrival $pin] {
        set key [list [get_full_name $port] [dict get $clock_pins $clock]]
        foreach side {max min} margin [list $output_margin -$output_margin] {
          foreach rf {rise fall} {
            if {[dict exists $arrivals ${side}_$rf]} {
              dict lappend outputs [list {*}$key $side $rf delay $clock_slew] [expr {[dict get $arrivals ${side}_$rf] + $margin}]
              dict lappend outputs [list {*}$key $side $rf slew $clock_slew] [get_property $pin slew_${side}_$rf]
            }
          }
        }
      }
    }
  }
}

# the view: the skeleton with these arcs
# The checks are looked up by the slews at both pins, and the outputs by the
# clock's slew and the load. The kit's slew limit of 320 ps holds at every
# pin, as it does at the ports' loads inside. OpenSTA gives two arcs between
# the same pins one table unless their conditions differ, so the latest and
# the earliest arc of an output are told apart by the clock pin's level,
# which no mode holds constant: both stay live, and the top takes the later
# for setup and the earlier for hold. An output's capacitance is its port
# wire inside, which its arcs already carry, so it is set to 0: the top adds
# it to the load it looks the arcs up with.
proc grid_values {table key rows columns} {
  set values {}
  foreach row $rows {
    if {![dict exists $table [list {*}$key $row]] || [llength [dict get $table [list {*}$key $row]]] != [llength $columns]} {
      error "[join $key] is missing at some points of the grid"
    }
    lappend values {*}[dict get $table [list {*}$key $row]]
  }
  return $values
}

proc table_values {values columns} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows "\"[join [lmap value [lrange $values $start [expr {$start + $columns - 1}]] {format %.4f $value}] {, }]\""
  }
  return [join $rows {, }]
}

set check_pins [lsort -unique [lmap key [dict keys $checks] {lindex $key 0}]]
set output_pins [lsort -unique [lmap key [dict keys $outputs] {lindex $key 0}]]
set check_types {}
foreach key [dict keys $checks] {
  lassign $key name clock_pin type
  dict set check_types $name $clock_pin $type 1
}
set output_clocks {}
foreach key [dict keys $outputs] {
  lassign $key name clock_pin
  dict set output_clocks $name $clock_pin 1
}
set input [open $skeleton]
set lines [split [read $input] "\n"]
close $input
set output [open $view w]
set depth 0
set pin ""
set dropping 0
set header 1
set replaced {}
set written {}
foreach line $lines {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {$header && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
    puts $output "  default_max_transition : 320;"
    puts $output "  lu_table_template(check_slews) {"
    puts $output "    variable_1 : related_pin_transition;"
    puts $output "    variable_2 : constrained_pin_transition;"
    puts $output "    index_1(\"[join $clock_slews {, }]\");"
    puts $output "    index_2(\"[join $data_slews {, }]\");"
    puts $output "  }"
    puts $output "  lu_table_template(clock_slew_load) {"
    puts $output "    variable_1 : input_net_transition;"
    puts $output "    variable_2 : total_output_net_capacitance;"
    puts $output "    index_1(\"[join $clock_slews {, }]\");"
    puts $output "    index_2(\"[join $loads {, }]\");"
    puts $output "  }"
    set header 0
  }
  if {$dropping} {
    if {[regexp {^\s*timing_type : (\S+);} $line -> type] && $type ni {setup_rising hold_rising rising_edge}} {
      error "the view writer has no rewrite for $type arcs, at $pin"
    }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;} $line -> related]} {
      dict set replaced "$pin $related" 1
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$depth < $dropping} {
      set dropping 0
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set pin_depth $depth
  } elseif {$pin in $output_pins && [regexp {^(\s*)capacitance :} $line -> indent]} {
    set line "${indent}capacitance : 0;"
  } elseif {$pin ni [list "" {*}[dict values $clock_pins]] && [regexp {^\s*timing\(\)} $line]} {
    set dropping [expr {$depth + 1}]
    set depth [expr {$depth + $opens - $closes}]
    continue
  }
  set depth [expr {$depth + $opens - $closes}]
  if {$pin ne "" && $depth == $pin_depth} {
    foreach clock_pin [dict values $clock_pins] {
      if {![dict exists $check_types $pin $clock_pin]} continue
      foreach type {setup_rising hold_rising} {
        if {![dict exists $check_types $pin $clock_pin $type]} continue
        puts $output "      timing() {"
        puts $output "        related_pin : \"$clock_pin\";"
        puts $output "        timing_type : $type;"
        foreach rf {rise fall} {
          set values [grid_values $checks [list $pin $clock_pin $type $rf] $clock_slews $data_slews]
          puts $output "        ${rf}_constraint(check_slews) {"
          puts $output "          values([table_values $values [llength $data_slews]]);"
          puts $output "        }"
        }
        puts $output "      }"
      }
      dict set written "$pin $clock_pin" 1
    }
    foreach clock_pin [dict values $clock_pins] {
      if {![dict exists $output_clocks $pin $clock_pin]} continue
      foreach side {max min} condition [list $clock_pin !$clock_pin] {
        puts $output "      timing() {"
        puts $output "        related_pin : \"$clock_pin\";"
        puts $output "        timing_type : rising_edge;"
        puts $output "        when : \"$condition\";"
        foreach rf {rise fall} {
          foreach {group quantity} [list cell_$rf delay ${rf}_transition slew] {
            set values [grid_values $outputs [list $pin $clock_pin $side $rf $quantity] $clock_slews $loads]
            puts $output "        $group\(clock_slew_load) {"
            puts $output "          values([table_values $values [llength $loads]]);"
            puts $output "        }"
          }
        }
        puts $output "      }"
      }
      dict set written "$pin $clock_pin" 1
    }
    set pin ""
  }
  puts $output $line
}
close $output

# the same pins carry arcs of the same clocks as in the skeleton
# An input that another clock launches into a clock's registers has that
# clock's arc in the skeleton and none here, since paths between clocks are
# cut: at the top, the fabric reset into the core's view of it, which
# set_max_delay bounds inside. Such an arc is left out and named.
set lost {}
set between_clocks {}
foreach arc [dict keys $replaced] {
  if {[dict exists $written $arc]} continue
  lassign $arc name clock_pin
  if {[dict exists $input_clocks $name] && ![dict exists $input_clocks $name $clock_pin]} {
    lappend between_clocks $arc
  } else {
    lappend lost $arc
  }
}
set extra {}
foreach arc [dict keys $written] {
  if {![dict exists $replaced $arc]} {
    lappend extra $arc
  }
}
if {[llength $lost] || [llength $extra]} {
  error "the view's arcs differ from write_timing_model's: none at [lrange $lost 0 4], new at [lrange $extra 0 4]"
}
file delete $skeleton
puts "view $view: checks at [llength $check_pins] inputs, arcs at [llength $output_pins] outputs"
if {[llength $between_clocks]} {
  puts "view $view: left out between clocks: [join $between_clocks {, }]"
}

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
