# Buffer tree of the scan enable
#
# scan_en reaches every scan flop's SE pin at the top, the clock gates' test
# enables and the sixteen tiles, about 7,200 pins. Timing-driven placement
# and repair buffer it as a net like any other, by slew and load alone, since
# its setup paths are left out of the flow's timing (scan_enable.tcl). On
# top_route_1 that gave a chain of about 35 buffers up the spine, and the
# enable reached the north tiles' clock gates 5.5 ns after its port, against
# half of the 5 ns shift period (make flat-timing). Here the buffers that
# placement put on the net are taken out, and the pins are split in halves
# along the longer side of their box until each group is small enough for one
# buffer; the buffers are grouped the same way, level by level, up to one
# root beside the port. Legalization follows in the next stage.

proc enable_tree_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[enable_tree_sinks $output buffers]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc enable_tree_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items are {x y object}; groups of at most max, split at the median of the
# longer side of their box
proc enable_tree_split {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_tree_split [lrange $sorted 0 [expr {$half - 1}]] $max] \
    [enable_tree_split [lrange $sorted $half end] $max]]
}

proc build_enable_tree {port_name buffer_master leaf_fanout fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $buffer_master]
  set term [$block findBTerm $port_name]
  if {$term eq "NULL" || $master eq "NULL"} {
    utl::error FLW 967 "enable tree: no port $port_name or no cell $buffer_master"
  }
  set root [$term getNet]

  # the pins that the enable reaches through buffers, and those buffers
  set buffers {}
  set sinks [enable_tree_sinks $root buffers]
  set nets {}
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend nets $output }
  }
  set items [lmap iterm $sinks {list {*}[enable_tree_location $iterm] $iterm}]
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # leaves, then levels of buffers up to a single one
  set level 0
  set max $leaf_fanout
  while {$level == 0 || [llength $items] > 1} {
    set groups [enable_tree_split $items $max]
    set next {}
    set index 0
    foreach group $groups {
      set name "scan_en_tree_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      set x 0
      set y 0
      foreach item $group {
        lassign $item item_x item_y object
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
        if {$level == 0} {
          $object disconnect
          $object connect $net
        } else {
          [$object findITerm A] connect $net
        }
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      lappend next [list $x $y $inst]
      incr index
    }
    utl::info FLW 968 "enable tree level $level: [llength $groups] buffers"
    set items $next
    set max $fanout
    incr level
  }
  # the root stands beside the port
  set root_inst [lindex $items 0 2]
  set pin [$term getBBox]
  set die [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
  $root_inst setLocation $x $y
  [$root_inst findITerm A] connect $root
  utl::info FLW 969 "enable tree of $port_name: [llength $sinks] pins, $level levels,\
    [llength $buffers] buffers of placement taken out"
}
