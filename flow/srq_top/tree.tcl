# Nets under a clock net that it reaches through tree buffers alone, never
# through a clock gate, each with the number of flops on it.
proc tree_nets {net} {
  set nets {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets {*}[tree_nets $output] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  lappend nets [list $net $flops]
  return $nets
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output pin that drives a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Insertion delay of a hardened block from its Liberty view: the mean of the
# rising min_clock_tree_path and max_clock_tree_path on its clock pin, in ps.
proc block_insertion {lib_file pin_name} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp -start $start $pattern $text -> value]} {
      error "$lib_file has no $kind on $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock arrival of the rising edge at a pin at one corner, midway between the
# early and the late path, in ps; empty where no clock arrives.
# The search is brought up to date first, since the path iterator only reads it.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]] && [lsearch -exact [$path tag] $corner] >= 0} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# The clock pins of the top's own core_clk registers.
proc core_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival of every register on a clock at one corner, in ps: the
# mean from which the constraints count the port budgets and sign-off the
# port registers' skew.
proc register_mean_arrival {clock_name corner} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { utl::error FLW 966 "no register on $clock_name has a clock arrival" }
  return [expr {$sum / $count}]
}

# Buffer chains from a tree net to a macro's or a register's clock pins
# (clock.tcl, port_clocks.tcl): BUFx16f every 100 um at most, the last one
# beside the pins, which thus see a short wire. With BUFx12 every 50 um the
# chains took about 0.85 ps an um at SS, and the north tiles, 800 um from the
# clock port, came out 137 to 174 ps after the registers that they talk to
# (top_cts_3 and the first tree of this change); the chain's inner nets
# drive no clock pin and are held to the library's slew limit alone. A first
# guess takes 40 ps a buffer and 0.25 ps an um.
proc chain_length {distance} {
  return [expr {max(2, int(ceil($distance / 100.0)) + 1)}]
}

proc pins_centre {iterms} {
  set points [lmap iterm $iterms { box_centre [$iterm getBBox] }]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}

proc pick_tree_net {candidates pin_x pin_y target dbu} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > 900} continue
    set guess [expr {$arrival + 40 * [chain_length $distance] + 0.25 * $distance}]
    if {$best eq "" || abs($guess - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $guess $x $y $distance]
    }
  }
  return $best
}

# Builds macro index's chain from net, whose driver stands at x y, to the
# macro's clock pins, and returns the chain's instances and nets.
proc hang_macro {index iterms net x y chain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm $iterms { $iterm disconnect }
  foreach object $chain {
    if {[string match *dbInst* $object]} { odb::dbInst_destroy $object } else { odb::dbNet_destroy $object }
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  lassign [pins_centre $iterms] pin_x pin_y
  set count [chain_length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master macro_clock_${index}_$step]
    set fraction [expr {double($step) / ($count - 1)}]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $fraction) - [$master getWidth] / 2}] \
      [expr {round($y + ($pin_y - $y) * $fraction) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer $net
  }
  foreach iterm $iterms { $iterm connect $net }
  return $chain
}
