# Clock gates' trees against each other
#
# The tree builder hangs the 190 clock gates of core_clk on its macro tree
# and balances them by the insertion delay that it expects below each gate,
# with chains of delay buffers (delaybuf_*). On the placement of commit
# 41a96d7 the chains came out far too long above the small gates: M-step
# gates of 14 to 50 registers took their clock at 800 to 823 ps at SS, behind
# up to nine delay buffers, and their registers came up to 96 ps after the
# mean of all core_clk registers, while gates of 140 to 650 registers took
# theirs at 570 to 610 ps and their registers came 12 to 46 ps before it
# (runs/top_cts_5.rst). Setup repair could not make up that skew between
# M-step gates (top_cts_4).
#
# Here the registers are grouped by what clocks them last: a clock gate
# (every register below it), or for the ungated registers the tree net that
# drives them. Each group's offset is its registers' mean arrival less the
# mean of all core_clk registers when the procedure starts. Then, in passes:
# - A delay buffer goes, top down, where at least 80% of the registers below
#   it are in groups that lie later than its own delay less 10 ps, and the
#   net that takes its loads stays within 50 um (the long-wire bound of
#   clock.tcl). Its loads join its input net.
# - A group still 15 ps or more late takes its clock from the output of a
#   buffer higher up its own path, within 50 um of its pin.
# - A group whose offset lies 25 ps or more before the target gets delay
#   buffers (BUFx12, as the builder's) ahead of its gate's clock pin or its
#   tree net's driver, one for each 33 ps it lies early, rounded. So does
#   each buffered leaf below a gate (the input of a buffer that drives
#   registers), counted with what was done above it: inside the gates of 200
#   to 650 registers the leaves spread over 66 to 69 ps.
# Every pass reads the arrivals that the last one left, so that a buffer that
# took more or less than its estimate is made good in the next. A pass that
# leaves the weighted mean offset no better by 0.5 ps than the one before it
# ends the procedure. Needs tree.tcl, propagated clocks and parasitics; run
# before the macros and port registers are hung, since those follow the
# registers' mean. On that placement the groups went from -70.2/+94.5 to
# -24.7/+70.5 ps around the mean and the leaves under the gates from
# -66.1/+105.5 to -23.8/+47.0, and setup at global route from -32.2 to
# -10.0 ps (top_cts_5).

# Registers, clock gates and tree buffers below a net of core_clk.
proc balance_walk {net path} {
  upvar groups groups buffers buffers
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match ICG* $name]} {
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk eq "NULL"} continue
      set pins [balance_gate_registers $gclk]
      if {[llength $pins]} {
        dict set groups [$inst getName] [list $iterm $pins $path [$inst getName] [balance_gate_leaves $gclk]]
      }
    } elseif {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend buffers [list $inst $path]
      balance_walk $output [concat $path [list [$inst getName]]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers [$iterm getName]
    }
  }
  if {[llength $registers]} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set groups [$net getName] [list [[$driver getInst] findITerm A] $registers $path [[$driver getInst] getName] {}]
    }
  }
}

# The register clock pins below a clock gate's output net.
proc balance_gate_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[balance_gate_registers $output] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# The buffered leaves below a clock gate's output net: the input pin of each
# buffer that drives registers, with their clock pins.
proc balance_gate_leaves {net} {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[balance_gate_leaves $output] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers [$iterm getName]
    }
  }
  set driver [net_driver $net]
  if {[llength $registers] && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list [[$driver getInst] findITerm A] $registers]
  }
  return $leaves
}

# Mean arrival of up to 16 of the pins, spread over the list.
proc balance_group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 16)}]
  set arrivals {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set arrival [clock_arrival [get_pins [lindex $pins $i]] $corner]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { return "" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# count BUFx12 ahead of pin iterm, beside it
proc balance_insert_chain {iterm count} {
  global balance_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set net [$iterm getNet]
  lassign [box_centre [$iterm getBBox]] x y
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name gate_delay_[incr balance_index]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

proc balance_gate_trees {clock_name corner} {
  global balance_index
  set balance_index 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock_name] getNet]
  set target ""
  set last ""
  for {set pass 0} {$pass < 5} {incr pass} {
    set groups [dict create]
    set buffers {}
    balance_walk $root {}
    # group offsets, weighted by registers
    set offsets [dict create]
    set weights [dict create]
    set total 0
    set sum 0.0
    dict for {name group} $groups {
      set arrival [balance_group_arrival [lindex $group 1] $corner]
      if {$arrival eq ""} continue
      dict set offsets $name $arrival
      dict set weights $name [llength [lindex $group 1]]
      incr total [llength [lindex $group 1]]
      set sum [expr {$sum + $arrival * [llength [lindex $group 1]]}]
    }
    if {$total == 0} {
      utl::error FLW 988 "no register found below $clock_name"
    }
    if {$target eq ""} { set target [expr {$sum / $total}] }
    set error 0.0
    dict for {name arrival} $offsets {
      dict set offsets $name [expr {$arrival - $target}]
      set error [expr {$error + abs($arrival - $target) * [dict get $weights $name]}]
    }
    set error [expr {$error / $total}]
    set measured $offsets
    # the buffered leaves under each gate
    set leaf_offsets [dict create]
    set leaf_values {}
    dict for {name group} $groups {
      set leaves {}
      foreach leaf [lindex $group 4] {
        set arrival [balance_group_arrival [lindex $leaf 1] $corner]
        if {$arrival eq ""} continue
        lappend leaves [list [lindex $leaf 0] [expr {$arrival - $target}]]
        lappend leaf_values [expr {$arrival - $target}]
      }
      dict set leaf_offsets $name $leaves
    }
    if {[llength $leaf_values]} {
      set leaf_values [lsort -real $leaf_values]
      utl::info FLW 989 [format "gate trees, pass %d: %d leaves under the gates from %+.1f to %+.1f ps" \
        $pass [llength $leaf_values] [lindex $leaf_values 0] [lindex $leaf_values end]]
    }
    set sorted [lsort -real [dict values $offsets]]
    utl::info FLW 989 [format "gate trees, pass %d: %d groups from %+.1f to %+.1f ps around %.1f ps, mean distance %.1f ps" \
      $pass [dict size $offsets] [lindex $sorted 0] [lindex $sorted end] $target $error]
    if {$last ne "" && $error > $last - 0.5} break
    set last $error

    # groups below each buffer
    set below [dict create]
    dict for {name group} $groups {
      foreach buffer [lindex $group 2] { dict lappend below $buffer $name }
    }
    # delay buffers, top down, each with its delay read before any edit,
    # since the timer is not read again until the parasitics are estimated
    set candidates {}
    foreach entry [lsort -integer -index 1 [lmap entry $buffers { list [lindex $entry 0] [llength [lindex $entry 1]] }]] {
      set inst [lindex $entry 0]
      set name [$inst getName]
      if {![string match delaybuf_* $name] && ![string match gate_delay_* $name]} continue
      if {![dict exists $below $name]} continue
      set output [clock_arrival [get_pins $name/Y] $corner]
      set input [clock_arrival [get_pins $name/A] $corner]
      if {$output eq "" || $input eq ""} continue
      lappend candidates [list $inst [expr {$output - $input}]]
    }
    # the late groups and the arrival, place and output net of each buffer on
    # their paths
    set late_offsets {}
    set ancestors [dict create]
    dict for {name offset} $offsets {
      if {$offset <= 15} continue
      set path [lindex [dict get $groups $name] 2]
      if {[llength $path] < 2} continue
      lappend late_offsets $name $offset
      foreach buffer $path {
        if {[dict exists $ancestors $buffer]} continue
        set inst [$block findInst $buffer]
        set arrival [clock_arrival [get_pins $buffer/Y] $corner]
        if {$arrival eq ""} continue
        dict set ancestors $buffer [list $arrival {*}[box_centre [$inst getBBox]] [[$inst findITerm Y] getNet]]
      }
    }
    set removed 0
    set gone [dict create]
    foreach candidate $candidates {
      lassign $candidate inst delay
      set name [$inst getName]
      set late 0
      set count 0
      foreach group [dict get $below $name] {
        if {![dict exists $offsets $group]} continue
        incr count [dict get $weights $group]
        if {[dict get $offsets $group] >= $delay - 10} { incr late [dict get $weights $group] }
      }
      if {$count == 0 || $late < 0.8 * $count} continue
      # the input net with the buffer's loads in its place
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set points [lmap iterm [concat [$input getITerms] [$output getITerms]] {
        if {[$iterm getInst] eq $inst} continue
        box_centre [$iterm getBBox]
      }]
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {$span > 50} continue
      foreach group [dict get $below $name] {
        if {[dict exists $offsets $group]} {
          dict set offsets $group [expr {[dict get $offsets $group] - $delay}]
        }
      }
      dict set gone $name 1
      balance_remove_buffer $inst
      incr removed
    }
    # Late groups (15 ps or more) that no removal reached take their clock
    # from a net higher up their own path: the output of the ancestor whose arrival, with 0.3 ps
    # an um of wire, brings them nearest the target and no earlier than 10 ps
    # before it, within 50 um of the pin. Their ancestors' arrivals were read
    # before any edit, and a group with a removed buffer on its path waits for
    # the next pass.
    set rehung 0
    foreach {name offset} $late_offsets {
      lassign [dict get $groups $name] pin pins path owner
      if {[llength [lmap buffer $path { if {[dict exists $gone $buffer]} { set buffer } else continue }]]} continue
      # a tree net's group moves its driver, so its path above ends one
      # buffer earlier
      if {[lindex $path end] eq $owner} { set path [lrange $path 0 end-1] }
      if {[llength $path] < 2 || ![dict exists $ancestors [lindex $path end]]} continue
      lassign [box_centre [$pin getBBox]] pin_x pin_y
      set here [dict get $ancestors [lindex $path end]]
      set best ""
      foreach buffer [lrange $path 0 end-1] {
        if {![dict exists $ancestors $buffer]} continue
        lassign [dict get $ancestors $buffer] arrival x y net
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > 50} continue
        set after [expr {$offset - ([lindex $here 0] - $arrival) + 0.3 * $distance}]
        if {$after < -10} continue
        if {$best eq "" || abs($after) < abs([lindex $best 1])} { set best [list $net $after] }
      }
      if {$best eq "" || [lindex $best 1] > $offset - 10} continue
      $pin disconnect
      $pin connect [lindex $best 0]
      dict set offsets $name [lindex $best 1]
      incr rehung
    }
    # early groups, then early leaves under a gate, each counted with what
    # this pass did above it
    set inserted 0
    dict for {name offset} $offsets {
      lassign [dict get $groups $name] pin pins path owner
      if {[dict exists $gone $owner]} continue
      set count 0
      if {$offset <= -25} {
        set count [expr {int(round(-$offset / 33.0))}]
        if {$count >= 1} {
          balance_insert_chain $pin $count
          incr inserted $count
        }
      }
      set shift [expr {$offset - [dict get $measured $name] + 33.0 * $count}]
      foreach leaf [dict get $leaf_offsets $name] {
        lassign $leaf leaf_pin leaf_offset
        set leaf_offset [expr {$leaf_offset + $shift}]
        if {$leaf_offset > -25} continue
        set leaf_count [expr {int(round(-$leaf_offset / 33.0))}]
        if {$leaf_count < 1} continue
        balance_insert_chain $leaf_pin $leaf_count
        incr inserted $leaf_count
      }
    }
    estimate_parasitics -placement
    utl::info FLW 989 "gate trees, pass $pass: $removed delay buffers removed, $rehung groups hung higher, $inserted buffers inserted"
    if {$removed == 0 && $rehung == 0 && $inserted == 0} break
  }
}
