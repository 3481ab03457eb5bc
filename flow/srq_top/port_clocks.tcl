# Port registers near the mean arrival
#
# The constraints count the port budgets from the mean clock arrival of all
# the clock's registers, and sign-off holds each register on a port path to
# within 5% of the period (47.05 ps) of that mean. Until make signoff 6 the
# mean here was that of the port registers alone, which stood 20 ps before
# the registers' mean at global route there (809.4 against 829.4 ps at SS).
# On top_route_1 three of the seven core_clk port registers stood up to 81
# ps after it, on leaves of the register tree that end late. Here each port register more than 20 ps
# from the mean moves to the leaf net, within 40 um, whose driver comes out
# nearest the mean, and the mean is taken again, for up to three passes. A
# register that no such leaf brings within 25 ps gets a buffer chain of its
# own, as the macros do (clock.tcl), whose last buffer stands beside it.
# Leaves up to 120 um away were taken too until make signoff 5, where one
# such move (g_column[1].g_row[0].stage.tile_round_end_discard, 112 um from
# its leaf buffer, after the tree's long wires had been buffered) read 89.9
# ps of clock slew at TT against 60. Needs tree.tcl, propagated clocks and
# parasitics.

proc port_register_clock_pins {clock_name} {
  set found [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fabric_clk scan_en}} {
      lappend inputs $port
    }
  }
  set pins [get_fanout -from $inputs -endpoints_only -flat]
  foreach pin $pins {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1} { dict set found [get_full_name $clock_pin] $clock_pin }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { dict set found [get_full_name $pin] $pin }
  }
  set result {}
  dict for {name pin} $found {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    if {$clock_name in [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
      lappend result $pin
    }
  }
  return $result
}

proc balance_port_registers {clock_name corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_clock_pins $clock_name]
  if {[llength $pins] == 0} {
    utl::error FLW 970 "no port register on $clock_name"
  }
  set root [[$block findBTerm $clock_name] getNet]
  set chains [dict create]
  set gated [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
    set mean [register_mean_arrival $clock_name $corner]
    set leaves {}
    set nets {}
    foreach entry [tree_nets $root] {
      lassign $entry net flops
      if {[string match macro_clock* [$net getName]]} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set arrival [clock_arrival [get_pins [$driver getName]] $corner]
      if {$arrival eq ""} continue
      lappend nets [list $net $arrival {*}[box_centre [[$driver getInst] getBBox]]]
      if {$flops > 0} { lappend leaves [lindex $nets end] }
    }
    set tree [dict create]
    foreach entry $nets { dict set tree [[lindex $entry 0] getName] 1 }
    set moved 0
    foreach pin $pins arrival $arrivals {
      if {abs($arrival - $mean) <= 20} continue
      set iterm [sta::sta_to_db_pin $pin]

      # A register behind a clock gate stays on its gated net: the leaves
      # here are all ahead of the gates, and a move would drop its enable.
      # Scan chain ends in the M-step lost theirs so, which the equivalence
      # check found.
      if {![dict exists $tree [[$iterm getNet] getName]]} {
        dict set gated [$iterm getName] 1
        continue
      }
      set inst [$iterm getInst]
      lassign [box_centre [$inst getBBox]] x y
      set best ""
      foreach reach {40} {
        foreach leaf $leaves {
          lassign $leaf net leaf_arrival leaf_x leaf_y
          set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
          if {$distance > $reach} continue
          set error [expr {abs($leaf_arrival + 5 + 0.3 * $distance - $mean)}]
          if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error] }
        }
        if {$best ne "" && [lindex $best 1] <= 25} break
      }
      if {$best ne "" && [lindex $best 1] <= 25 && [lindex $best 0] ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
        continue
      }
      # No leaf within reach comes near the mean: the register gets a chain
      # of its own from the tree net that comes out nearest it.
      if {[dict exists $chains [$iterm getName]]} continue
      lassign [pick_tree_net $nets $x $y $mean $dbu] net guess net_x net_y
      if {$net eq ""} continue
      dict set chains [$iterm getName] [hang_macro port[dict size $chains] [list $iterm] $net $net_x $net_y {}]
      incr moved
    }
    estimate_parasitics -placement
    utl::info FLW 971 [format "port registers of %s, pass %d: mean %.1f ps, %d of %d moved" $clock_name $pass \
      $mean $moved [llength $pins]]
    if {$moved == 0} break
  }
  if {[dict size $gated] > 0} {
    utl::info FLW 976 "[dict size $gated] port registers behind clock gates left in place: [dict keys $gated]"
  }
  set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
  set mean [register_mean_arrival $clock_name $corner]
  foreach pin $pins arrival $arrivals {
    utl::info FLW 972 [format "%s at %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $arrival \
      [expr {$arrival - $mean}]]
  }
}
