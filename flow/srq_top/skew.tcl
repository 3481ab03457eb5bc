# Setup paths that the clock tree's skew makes fail
#
# The tree builder balances each clock gate's tree on its own, and the leaf
# moves and long-wire buffers after it (clock.tcl) make some leaves late and
# others early. In the tree of commit 41a96d7, the accumulator register
# update_seq.stats_update.g_accumulate[0].g_field[3].term[15] was clocked
# 164 ps (at SS, with the derates) before the register that launches into
# it, under another clock gate, while the same data path has 40 ps to spare
# with the clocks equal (top_route_4). Its cells were all SLVT already, and
# setup repair ended at -58.5 ps after the tree and -41.1 ps at global
# route, on such paths.
#
# Here each failing setup path whose launch clock arrives at least min_skew
# after its capture clock moves one of its two registers to another leaf of
# its own clock gate's tree (or of the ungated tree), within reach um, so
# that the capture clock comes later or the launch clock earlier: by at most
# the skew and what the path misses, and never by more than the register's
# other paths have to spare at that time, less 5 ps. A register stays under
# its own clock gate, so that no enable is lost, and port registers, whose
# mean sets the port budgets, do not move. Each register moves once, and
# each leaf takes two moved registers at most, and none where its registers
# would see more than 45 ps of slew in the estimate: in make signoff 6
# (dbe9bba), without those bounds, 74 of the M-step's cross_pair registers
# went to one leaf, which drove them with 158 ps of slew at TT against the
# 60 ps limit (115 ps in this estimate). Hold
# repair follows in the flow. On the placement of commit 41a96d7 it moved
# 322 registers and the setup repair after it ended at -22.8 ps in place of
# -58.5 (runs/top_cts_4.rst). Needs tree.tcl, port_clocks.tcl, propagated
# clocks and parasitics.

# The net at the top of a clock net's tree: the net that a clock gate or the
# clock port drives, above any buffers.
proc clock_domain_root {net} {
  for {set i 0} {$i < 64} {incr i} {
    set driver [net_driver $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return $net }
    set net $input
  }
  return $net
}

# The leaf nets under a domain root, each with its driver's clock arrival
# and place: {net arrival x y}.
proc domain_leaves {root corner} {
  set leaves {}
  foreach entry [tree_nets $root] {
    lassign $entry net flops
    if {$flops == 0 || [string match macro_clock* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set arrival [clock_arrival [get_pins [$driver getName]] $corner]
    if {$arrival eq ""} continue
    lappend leaves [list $net $arrival {*}[box_centre [[$driver getInst] getBBox]]]
  }
  return $leaves
}

proc worst_pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# One pass: the moves are chosen on the timing as it stands and made
# together, and the parasitics of the changed nets estimated after them.
proc balance_setup_skew_pass {corner reach min_skew path_count moved_name taken_name} {
  upvar $moved_name moved
  upvar $taken_name taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixed $moved
  set leaves_of [dict create]
  set chosen {}
  set moves 0
  set seen 0
  set skewed 0
  # The paths are read into names first: the timer's path objects do not
  # outlive the next search update, which clock_arrival makes (it crashed so).
  set records {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0] {
    lappend records [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach record $records {
    incr seen
    lassign $record slack start_name end_name
    set cells {}
    foreach name [list $start_name $end_name] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} break
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} break
      if {![string match SDF* [get_property $cell ref_name]]} break
      lappend cells $cell
    }
    if {[llength $cells] != 2} continue
    lassign $cells launch capture
    if {[get_full_name $launch] eq [get_full_name $capture]} continue
    set launch_clk [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
    set capture_clk [get_pins -of_objects $capture -filter "lib_pin_name == CLK"]
    set launch_at [clock_arrival $launch_clk $corner]
    set capture_at [clock_arrival $capture_clk $corner]
    if {$launch_at eq "" || $capture_at eq ""} continue
    set skew [expr {$launch_at - $capture_at}]
    if {$skew < $min_skew} continue
    incr skewed
    set want [expr {min($skew - 5.0, 10.0 - $slack)}]
    foreach side {capture launch} {
      set cell [set $side]
      set name [get_full_name $cell]
      if {[dict exists $fixed $name]} continue
      set clk_pin [set ${side}_clk]
      set at [set ${side}_at]
      # what the register's other paths have to spare
      if {$side eq "capture"} {
        set room [worst_pin_slack [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        set room [worst_pin_slack [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK && lib_pin_name != SE"]]
      }
      set most [expr {min($want, $room - 5.0)}]
      if {$most < 10.0} continue
      set iterm [sta::sta_to_db_pin $clk_pin]
      set root [clock_domain_root [$iterm getNet]]
      set root_name [$root getName]
      if {![dict exists $leaves_of $root_name]} { dict set leaves_of $root_name [domain_leaves $root $corner] }
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set best ""
      foreach leaf [dict get $leaves_of $root_name] {
        lassign $leaf net leaf_at leaf_x leaf_y
        if {$net eq [$iterm getNet]} continue
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
        set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$distance > $reach} continue
        set guess [expr {$leaf_at + 5 + 0.3 * $distance}]
        set gain [expr {$side eq "capture" ? $guess - $at : $at - $guess}]
        if {$gain < 10.0 || $gain > $most} continue
        if {$best eq "" || $gain > [lindex $best 1]} { set best [list $net $gain] }
      }
      if {$best eq ""} continue
      lappend chosen [list $iterm [lindex $best 0] [$iterm getNet]]
      dict incr taken [[lindex $best 0] getName]
      dict set fixed $name 1
      dict set moved $name 1
      # the other register of the path stays, so that one path gets one move
      dict set fixed [get_full_name [set [expr {$side eq "capture" ? "launch" : "capture"}]]] 1
      incr moves
      puts [format "skew: %s %s moved %+.1f ps (skew %.1f ps, slack %.1f ps, room %.1f ps)" $side $name \
        [expr {$side eq "capture" ? [lindex $best 1] : -[lindex $best 1]}] $skew $slack $room]
      break
    }
  }
  foreach move $chosen {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  # A leaf whose registers then see more than 45 ps of slew at this corner
  # gets its moved registers back. On the trees of make signoff 5, whose
  # clock pins all passed 60 ps at TT after the route but one, the estimate
  # here was 44 ps at most but for that one.
  set over [dict create]
  foreach move $chosen {
    lassign $move iterm net
    set name [$net getName]
    if {[dict exists $over $name]} continue
    # a leaf with no slew read counts as over
    set worst ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [get_pins [$load getName]] slew_max]
      if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} { set worst $slew }
    }
    dict set over $name [expr {$worst eq "" || $worst > 45.0}]
  }
  set undone 0
  foreach move $chosen {
    lassign $move iterm net old_net
    if {![dict get $over [$net getName]]} continue
    $iterm disconnect
    $iterm connect $old_net
    incr undone
  }
  if {$undone} { estimate_parasitics -placement }
  set moves [expr {$moves - $undone}]
  utl::info FLW 987 "$seen failing setup paths read, $skewed with the launch clock $min_skew ps or more after the capture clock, $moves registers moved, $undone moved back for slew"
  return $moves
}

# Up to three passes, each on the timing that the last one left. A register
# moves once in all.
proc balance_setup_skew {corner reach min_skew path_count} {
  set moved [dict create]
  set taken [dict create]
  foreach pin [port_register_clock_pins core_clk] { dict set moved [get_full_name [get_cells -of_objects $pin]] 1 }
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set moves [balance_setup_skew_pass $corner $reach $min_skew $path_count moved taken]
    incr total $moves
    if {$moves == 0} break
  }
  return $total
}
