# Clock-pin delays in the ECO, on the routed top's extraction
#
# Port registers. Sign-off holds each register on a port path within 5% of
# the period (47.05 ps) of the mean clock arrival of all the clock's
# registers, at every corner. The tree puts them near that mean on the
# placement's estimate (port_clocks.tcl), but the route moves the branches of
# the register tree apart: on make signoff 6 (top_route_6) the branch to the
# north tiles came out 45 ps faster against the south one than estimated,
# and g_column[1].g_row[7].stage.upd_qubit_out[2], a scan chain's last
# register, stood 54.1 ps before the mean at SS (limit 47.05). Here each
# port register more than 20 ps before the mean gets buffers at its clock
# pin, one at a time, and each one more than 20 ps after it moves to the
# leaf net of its own tree, within 40 um, that brings it nearest the mean.
# A register behind a clock gate moves only by buffers.
#
# A net whose pins change loses its extracted parasitics in OpenSTA and reads
# as ideal: on make signoff 6's routed top the registers left on a leaf that
# a moved register had shared read 2.4 to 3 ps earlier. eco.tcl therefore
# reads the extraction again after each step, which annotates every net
# whose pins stayed; the buffers' own short nets read as ideal until the ECO
# route's extraction (eco_swap.tcl), which reports the port registers again.
#
# Setup. An endpoint register still short of the setup margin after the
# swaps gets buffers at its clock pin (useful skew) where the paths that it
# launches and the hold at the same data pin leave room for the delay, both
# with their margins. Hold at its other inputs (the scan input, the enable)
# is left to the hold repair that follows, whose buffers there do not touch
# the path repaired here; on make signoff 6's routed top the scan inputs of
# the failing registers had no hold room left. Where the room is smaller
# than a buffer's delay (about 13 ps at SS), the register moves instead to a
# net of its own tree (up through buffers to its clock gate), within 40 um,
# that clocks it later within the room. Where the capture side has no room
# at all, the worst path's launching register moves so to a net that clocks
# it earlier, where its own data pin's setup and the hold of the paths that
# it launches leave room, and then the next worst path's, up to four, while
# the endpoint is short of the margin. Each delay aims 10 ps past the margin
# within the room. Port registers are left to the first step.
#
# Each buffer is a BUFx2 beside the register, on a net of its own; the
# detailed placement of eco.tcl legalises it, and eco_route.tcl routes it.
# Arrivals are read at SS (WC), whose delays are the largest, so the hold
# room at FF is spent at most by the SS delay. Needs tree.tcl and
# port_clocks.tcl.

set ::eco_clock_buffers 0
# A setup delay aims this far past the margin, within the room: on
# top_route_11 the ECO route's extraction read an endpoint 6 ps worse than
# the estimate that the step had used, and a buffer of about 13 ps that
# would have fitted its room of 49.2 ps was refused because it passed a need
# of 4.7 ps.
set ::eco_setup_aim_extra 10
set ::eco_clock_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# A buffer between a register's clock pin and its net, beside the register.
proc eco_clock_buffer {iterm master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 990 "no cell $master_name" }
  set net [$iterm getNet]
  set name eco_clock_$::eco_clock_buffers
  incr ::eco_clock_buffers
  set inst [odb::dbInst_create $block $master $name]
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set new [odb::dbNet_create $block ${name}_net]
  $new setSigType CLOCK
  [$inst findITerm Y] connect $new
  $iterm disconnect
  $iterm connect $new
  return $inst
}

# Takes a buffer of eco_clock_buffer out again.
proc eco_clock_unbuffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Delays a register's clock pin toward a wanted arrival by up to four
# buffers. Each buffer takes the flavour that brings the pin nearest the
# wanted arrival without passing the latest allowed one, and stays only if
# it brings the pin nearer than it was. Returns the number of buffers kept.
proc eco_delay_clock_pin {pin corner wanted latest} {
  set iterm [sta::sta_to_db_pin $pin]
  set kept 0
  for {set step 0} {$step < 4} {incr step} {
    set before [clock_arrival $pin $corner]
    if {$before eq "" || $before >= $wanted - 3} break
    set inst ""
    set best ""
    foreach cell $::eco_clock_cells {
      if {$inst eq ""} {
        set inst [eco_clock_buffer $iterm $cell]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $cell]
      }
      set after [clock_arrival $pin $corner]
      if {$after eq "" || $after > $latest} continue
      if {$best eq "" || abs($after - $wanted) < abs([lindex $best 1] - $wanted)} { set best [list $cell $after] }
    }
    if {$best eq "" || abs([lindex $best 1] - $wanted) >= abs($before - $wanted)} {
      eco_clock_unbuffer $inst
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr kept
  }
  return $kept
}

proc eco_balance_port_registers {clock_name corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_clock_pins $clock_name]
  if {[llength $pins] == 0} { utl::error FLW 991 "no port register on $clock_name" }
  set mean [register_mean_arrival $clock_name $corner]
  set root [[$block findBTerm $clock_name] getNet]
  set leaves {}
  set tree [dict create]
  foreach entry [tree_nets $root] {
    lassign $entry net flops
    dict set tree [$net getName] 1
    if {$flops == 0 || [string match macro_clock* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set arrival [clock_arrival [get_pins [$driver getName]] $corner]
    if {$arrival eq ""} continue
    lappend leaves [list $net $arrival {*}[box_centre [[$driver getInst] getBBox]]]
  }
  set buffered 0
  set moved 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} { utl::error FLW 992 "no clock arrival at [get_full_name $pin]" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$arrival < $mean - 20} {
      incr buffered [eco_delay_clock_pin $pin $corner $mean [expr {$mean + 20}]]
    } elseif {$arrival > $mean + 20 && [dict exists $tree [[$iterm getNet] getName]]} {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf net leaf_arrival leaf_x leaf_y
        set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$distance > 40} continue
        set error [expr {abs($leaf_arrival + 5 + 0.3 * $distance - $mean)}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error] }
      }
      if {$best ne "" && [lindex $best 1] < abs($arrival - $mean) - 5 && [lindex $best 0] ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
      }
    }
  }
  utl::info FLW 993 [format "ECO port registers of %s: mean %.1f ps at %s, %d clock buffers added, %d registers moved" \
    $clock_name $mean $corner $buffered $moved]
  eco_report_port_registers $clock_name $corner
}

proc eco_report_port_registers {clock_name corner} {
  set mean [register_mean_arrival $clock_name $corner]
  set worst 0.0
  foreach pin [port_register_clock_pins $clock_name] {
    set arrival [clock_arrival $pin $corner]
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    utl::info FLW 994 [format "port register %s at %.1f ps, %+.1f ps from the mean %.1f ps at %s" \
      [get_full_name $pin] $arrival $offset $mean $corner]
  }
  utl::info FLW 995 [format "port registers of %s: worst %+.1f ps from the mean at %s" $clock_name $worst $corner]
}

# The register whose data pin a path ends on, or "".
proc eco_endpoint_register {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} { return "" }
  if {![string match SDF* [get_property $cell ref_name]]} { return "" }
  return $cell
}

# The net at the top of a clock pin's own tree: up through buffers to a
# clock gate's output or the clock port's net.
proc eco_subtree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
}

# Moves a register's clock pin to another net of its own tree, within 40 um,
# that shifts its clock by between lo and hi ps (later where positive),
# nearest the wanted shift. Returns the shift in ps, or 0 where no net
# serves; a move that reads outside the bounds is undone.
proc eco_move_clock_pin {pin corner wanted lo hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  set before [clock_arrival $pin $corner]
  if {$before eq ""} { return 0 }
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set candidates {}
  foreach entry [tree_nets [eco_subtree_root $old]] {
    set net [lindex $entry 0]
    if {$net eq $old || [string match macro_clock* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [box_centre [[$driver getInst] getBBox]] net_x net_y
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > 40} continue
    set arrival [clock_arrival [get_pins [$driver getName]] $corner]
    if {$arrival eq ""} continue
    set guess [expr {$arrival + 5 + 0.3 * $distance - $before}]
    if {$guess < $lo - 3 || $guess > $hi + 3} continue
    lappend candidates [list $net [expr {abs($guess - $wanted)}]]
  }
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 4] {
    $iterm disconnect
    $iterm connect [lindex $candidate 0]
    set after [clock_arrival $pin $corner]
    if {$after ne "" && $after - $before >= $lo && $after - $before <= $hi} {
      return [expr {$after - $before}]
    }
    $iterm disconnect
    $iterm connect $old
  }
  return 0
}

proc eco_setup_clock_delays {setup_margin hold_margin corner} {
  set ports [dict create]
  foreach pin [port_register_clock_pins core_clk] { dict set ports [get_full_name $pin] 1 }
  foreach pin [port_register_clock_pins fabric_clk] { dict set ports [get_full_name $pin] 1 }
  set tried [dict create]
  set delayed 0
  set buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
      lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set changed 0
    foreach entry $endpoints {
      lassign $entry pin slack
      set cell [eco_endpoint_register $pin]
      if {$cell eq ""} continue
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set name [get_full_name $clock_pin]
      if {[dict exists $ports $name] || [dict exists $tried $name]} continue
      dict set tried $name 1
      # the slack again, since an earlier delay in this round may have moved it
      set slack [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      if {$slack >= $setup_margin} continue
      set launch [lindex [find_timing_paths -path_delay max -from $clock_pin] 0]
      set launch_room [expr {$launch eq "" ? 1000.0 : [get_property $launch slack] - $setup_margin}]
      set hold [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set hold_room [expr {$hold eq "" ? 1000.0 : [get_property $hold slack] - $hold_margin}]
      set need [expr {$setup_margin - $slack}]
      set room [expr {min($launch_room, $hold_room)}]
      if {$room < 3} {
        puts [format "no clock delay at %s: setup %.1f ps, launch room %.1f ps, hold room %.1f ps" $name $slack \
          $launch_room $hold_room]
        if {[eco_advance_launches $pin $setup_margin $hold_margin $corner $ports]} { incr changed }
        continue
      }
      set arrival [clock_arrival $clock_pin $corner]
      set aim [expr {min($need + $::eco_setup_aim_extra, $room)}]
      set added [eco_delay_clock_pin $clock_pin $corner [expr {$arrival + $aim}] [expr {$arrival + $room}]]
      if {$added == 0} {
        set shift [eco_move_clock_pin $clock_pin $corner $aim 3 $room]
        if {$shift != 0} {
          set after [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
          puts [format "later net at %s: clock %+.1f ps, setup %.1f to %.1f ps (launch room %.1f, hold room %.1f ps)" \
            $name $shift $slack $after $launch_room $hold_room]
          incr delayed
          incr changed
          continue
        }
        puts [format "no clock delay at %s: setup %.1f ps, room %.1f ps, which no buffer or net fits" $name $slack $room]
        if {[eco_advance_launches $pin $setup_margin $hold_margin $corner $ports]} { incr changed }
        continue
      }
      set after [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      puts [format "%d clock buffers at %s: clock %+.1f ps, setup %.1f to %.1f ps (launch room %.1f, hold room %.1f ps)" \
        $added $name [expr {[clock_arrival $clock_pin $corner] - $arrival}] $slack $after $launch_room $hold_room]
      incr delayed
      incr buffers $added
      incr changed
    }
    if {$changed == 0} break
  }
  utl::info FLW 996 "ECO setup clock delays: $delayed registers, $buffers buffers"
}

# The launching registers of the worst paths to a data pin, one at a time
# while the pin is short of the margin, up to four: advancing the worst
# launch can leave the next as the limit (top_route_11: moment_pair[1][2]
# was advanced for moment_full10[42], whose path from moment_pair[1][1] then
# failed sign-off by 0.67 ps). Returns the number advanced.
proc eco_advance_launches {pin setup_margin hold_margin corner ports} {
  set advanced 0
  for {set step 0} {$step < 4} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path eq ""} break
    set slack [get_property $path slack]
    if {$slack >= $setup_margin} break
    if {![eco_advance_launch $pin [expr {$setup_margin - $slack + $::eco_setup_aim_extra}] $setup_margin \
            $hold_margin $corner $ports]} break
    incr advanced
  }
  return $advanced
}

# The launching register of the worst path to a data pin, clocked earlier
# where its own data pin's setup and the hold of the paths that it launches
# leave room.
proc eco_advance_launch {pin need setup_margin hold_margin corner ports} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path eq ""} { return 0 }
  set start [get_property $path startpoint]
  set cell [eco_endpoint_register $start]
  if {$cell eq ""} { return 0 }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set name [get_full_name $clock_pin]
  if {[dict exists $ports $name] || [info exists ::eco_advanced($name)]} { return 0 }
  set ::eco_advanced($name) 1
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set own [lindex [find_timing_paths -path_delay max -to $data] 0]
  set setup_room [expr {$own eq "" ? 1000.0 : [get_property $own slack] - $setup_margin}]
  set launched [lindex [find_timing_paths -path_delay min -from $clock_pin] 0]
  set hold_room [expr {$launched eq "" ? 1000.0 : [get_property $launched slack] - $hold_margin}]
  set room [expr {min($setup_room, $hold_room)}]
  if {$room < 3} {
    puts [format "no earlier clock at %s: setup room %.1f ps, hold room %.1f ps" $name $setup_room $hold_room]
    return 0
  }
  set wanted [expr {min($need, $room)}]
  set advance [expr {-[eco_move_clock_pin $clock_pin $corner [expr {-$wanted}] [expr {-min($room, $wanted + 15)}] -3]}]
  if {$advance == 0} {
    puts [format "no earlier clock at %s: no net of its tree within 40 um clocks it 3 to %.1f ps earlier" $name \
      [expr {min($room, $wanted + 15)}]]
    return 0
  }
  set after [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  puts [format "earlier clock at %s by %.1f ps: setup at %s now %.1f ps (setup room %.1f, hold room %.1f ps)" \
    $name $advance [get_full_name $pin] $after $setup_room $hold_room]
  return 1
}
