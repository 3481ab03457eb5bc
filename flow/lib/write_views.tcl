source $::env(PLATFORM_TCL)

# One corner a session. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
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
if {[llength $clocks] != 1} {
  error "the view writer handles one clock, $design has [llength $clocks]"
}
set clock_names [lmap source [get_property [lindex $clocks 0] sources] {get_full_name $source}]
set clock_ports [get_ports $clock_names]
set clock_name [lindex $clock_names 0]
set data_inputs [all_inputs -no_clocks]
set clock_slews {5 10 20 40 80}
set data_slews {5 10 20 40 80 160 320 640 1280}
set loads {0.36 0.72 1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Margins, in ps, for splitting each pin's net between the tile and the top,
# which a view can only do at a lumped pin: the tile's long port wires meet
# the top's long nets there, and the clock pin's wire alone is 8.5 fF. With
# the arcs below and no margins, flat timing read boundary paths up to 2.6 ps
# worse than the views at setup checks, 4.0 ps at hold checks (on a 690 ps
# slew) and 7.2 ps through the outputs.
set setup_margin 2.0
set hold_margin 2.5
set output_margin 6.0

# setup and hold at the inputs, derated
# A port's check is its slack turned around: the period less the setup
# uncertainty less the slack and the port's arrival, and for hold the
# arrival less the hold uncertainty and the slack. No clock path is common
# with an input delay, so neither holds a reconvergence credit.
set path [find_timing_paths -from $data_inputs -path_delay max]
set setup_offset [sta::time_sta_ui [expr {[$path data_required_time] - [$path target_clk_delay] + [$path margin]}]]
set path [find_timing_paths -from $data_inputs -path_delay min]
set hold_uncertainty [sta::time_sta_ui [expr {[$path data_required_time] - [$path target_clk_delay] - [$path margin]}]]
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set pin [sta::get_port_pin_error port $port]
      foreach rf {rise fall} {
        set setup_slack [get_property $pin slack_max_$rf]
        set hold_slack [get_property $pin slack_min_$rf]
        if {abs($setup_slack) < 1e20} {
          set arrival [get_property $pin arrival_max_$rf]
          dict lappend checks [list [get_full_name $port] setup_rising $rf $clock_slew] [expr {$setup_offset - $setup_slack - $arrival + $setup_margin}]
        }
        if {abs($hold_slack) < 1e20} {
          set arrival [get_property $pin arrival_min_$rf]
          dict lappend checks [list [get_full_name $port] hold_rising $rf $clock_slew] [expr {$arrival - $hold_uncertainty - $hold_slack + $hold_margin}]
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
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error port $port]
      foreach side {max min} margin [list $output_margin -$output_margin] {
        foreach rf {rise fall} {
          set arrival [get_property $pin arrival_${side}_$rf]
          if {abs($arrival) < 1e20} {
            dict lappend outputs [list [get_full_name $port] $side $rf delay $clock_slew] [expr {$arrival + $margin}]
            dict lappend outputs [list [get_full_name $port] $side $rf slew $clock_slew] [get_property $pin slew_${side}_$rf]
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
  } elseif {$pin ni [list "" $clock_name] && [regexp {^\s*timing\(\)} $line]} {
    dict set replaced $pin 1
    set dropping [expr {$depth + 1}]
    set depth [expr {$depth + $opens - $closes}]
    continue
  }
  set depth [expr {$depth + $opens - $closes}]
  if {$pin ne "" && $depth == $pin_depth} {
    if {$pin in $check_pins} {
      foreach type {setup_rising hold_rising} {
        puts $output "      timing() {"
        puts $output "        related_pin : \"$clock_name\";"
        puts $output "        timing_type : $type;"
        foreach rf {rise fall} {
          set values [grid_values $checks [list $pin $type $rf] $clock_slews $data_slews]
          puts $output "        ${rf}_constraint(check_slews) {"
          puts $output "          values([table_values $values [llength $data_slews]]);"
          puts $output "        }"
        }
        puts $output "      }"
      }
      lappend written $pin
    }
    if {$pin in $output_pins} {
      foreach side {max min} condition [list $clock_name !$clock_name] {
        puts $output "      timing() {"
        puts $output "        related_pin : \"$clock_name\";"
        puts $output "        timing_type : rising_edge;"
        puts $output "        when : \"$condition\";"
        foreach rf {rise fall} {
          foreach {group quantity} [list cell_$rf delay ${rf}_transition slew] {
            set values [grid_values $outputs [list $pin $side $rf $quantity] $clock_slews $loads]
            puts $output "        $group\(clock_slew_load) {"
            puts $output "          values([table_values $values [llength $loads]]);"
            puts $output "        }"
          }
        }
        puts $output "      }"
      }
      lappend written $pin
    }
    set pin ""
  }
  puts $output $line
}
close $output

# the same pins carry arcs as in the skeleton
set lost {}
dict for {name flag} $replaced {
  if {$name ni $written} {
    lappend lost $name
  }
}
set extra {}
foreach name $written {
  if {![dict exists $replaced $name]} {
    lappend extra $name
  }
}
if {[llength $lost] || [llength $extra] || [llength $written] != [llength $check_pins] + [llength $output_pins]} {
  error "the view's arcs differ from write_timing_model's: none at [lrange $lost 0 4], new at [lrange $extra 0 4]"
}
file delete $skeleton
puts "view $view: checks at [llength $check_pins] inputs, arcs at [llength $output_pins] outputs"

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
