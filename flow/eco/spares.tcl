proc spare_logic_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]}
}

proc spare_region {block} {
  set core [$block getCoreArea]

  # tile columns
  set west [$core xMin]
  set east [$core xMax]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "srq_tile"} continue
    incr tiles
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  if {!$tiles} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }

  # the spine between the tile columns, as high as the top's cells in it reach: a third of them stand west of the SRAMs' east edge, and all the top's cells would take in the strips' port buffers
  set south [$core yMax]
  set north [$core yMin]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![spare_logic_cell $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west || $x > $east} continue
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
  if {$south >= $north} {
    utl::error FLW 997 "no standard cell stands between the tile columns"
  }
  return [list $west $south $east $north]
}

proc spare_free_sites {block} {
  # rows by height
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ys [lsort -integer [dict keys $levels]]
  set first [lindex $ys 0]
  set site [[lindex [$block getRows] 0] getSite]
  set height [$site getHeight]
  set width [$site getWidth]

  # placed cells, halos and blockages
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set bounds [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend boxes $bounds
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # blocked spans per row
  set taken [dict create]
  foreach bounds $boxes {
    lassign $bounds x0 y0 x1 y1
    set last [expr {($y1 - 1 - $first) / $height}]
    for {set row [expr {max(0, ($y0 - $first) / $height)}]} {$row <= $last} {incr row} {
      set y [expr {$first + $row * $height}]
      if {[dict exists $levels $y]} { dict lappend taken $y [list $x0 $x1] }
    }
  }

  # free stretches on the site grid
  set gaps [dict create]
  set orients [dict create]
  foreach y $ys {
    set blocked {}
    if {[dict exists $taken $y]} { set blocked [lsort -integer -index 0 [dict get $taken $y]] }
    set free {}
    foreach segment [dict get $levels $y] {
      lassign $segment start end orient
      dict set orients $y $orient
      set cursor $start
      set stretches {}
      foreach span $blocked {
        lassign $span x0 x1
        if {$x1 <= $cursor} continue
        if {$x0 >= $end} break
        if {$x0 > $cursor} { lappend stretches [list $cursor $x0] }
        set cursor $x1
      }
      if {$cursor < $end} { lappend stretches [list $cursor $end] }
      foreach stretch $stretches {
        lassign $stretch x0 x1
        set x0 [expr {$start + (($x0 - $start + $width - 1) / $width) * $width}]
        set x1 [expr {$start + (($x1 - $start) / $width) * $width}]
        if {$x1 > $x0} { lappend free [list $x0 $x1] }
      }
    }
    dict set gaps $y $free
  }

  # released M1 and M2 wires across each row
  # A spare's pins are M1 and are reached from M2. Where the released M2
  # wires fill the tracks over a pin, the router cannot reach it without
  # moving them (probe tile_eco_2), so spare_place weighs every wire that
  # crosses a candidate's span.
  set wires [dict create]
  set tech [[$block getDataBase] getTech]
  set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [$shape getTechLayer] ni $low_layers} continue
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set last [expr {($y1 - 1 - $first) / $height}]
        for {set row [expr {max(0, ($y0 - $first) / $height)}]} {$row <= $last} {incr row} {
          set y [expr {$first + $row * $height}]
          if {[dict exists $levels $y]} { dict lappend wires $y [list [$shape xMin] [$shape xMax]] }
        }
      }
    }
  }
  return [dict create ys $ys gaps $gaps orients $orients height $height width $width wires $wires]
}

# released M1 and M2 wires that cross x0 to x1 in the row at level
proc spare_crossings {sites level x0 x1} {
  if {![dict exists $sites wires $level]} { return 0 }
  set count 0
  foreach span [dict get $sites wires $level] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { incr count }
  }
  return $count
}

# nearest free site
proc spare_place {inst sites_name x y {partner ""}} {
  upvar 1 $sites_name sites
  set ys [dict get $sites ys]
  set height [dict get $sites height]
  set pitch [dict get $sites width]
  set width [[$inst getMaster] getWidth]
  if {$partner ne ""} {
    set width [expr {$width + [[$partner getMaster] getWidth]}]
  }
  set best ""
  set best_distance inf

  # closest rows first
  set start [expr {max(0, [lsearch -integer -sorted -bisect $ys [expr {$y - $height / 2}]])}]
  for {set step 0} {1} {incr step} {
    set levels {}
    foreach row [list [expr {$start - $step}] [expr {$start + $step + 1}]] {
      if {$row >= 0 && $row < [llength $ys]} { lappend levels [lindex $ys $row] }
    }
    if {![llength $levels]} break
    set nearest inf
    foreach level $levels {
      set dy [expr {abs($level + $height / 2 - $y)}]
      set nearest [expr {min($nearest, $dy)}]
      if {$dy >= $best_distance} continue
      set index 0
      foreach gap [dict get $sites gaps $level] {
        lassign $gap x0 x1
        set low [expr {$x0 + $pitch}]
        set high [expr {$x1 - $pitch - $width}]
        if {$high >= $low} {
          # Each released wire across the span costs as much as twelve rows
          # of distance, and the stretch is tried up to sixteen sites each
          # way: on 1.0's tile this took the M1 and M2 wires across the 800
          # spare cells from 1,515 to 176, and left 632 cells with none.
          set wanted [expr {min(max($x - $width / 2, $low), $high)}]
          set centre [expr {min($low + round(double($wanted - $low) / $pitch) * $pitch, $high)}]
          for {set shift -16} {$shift <= 16} {incr shift} {
            set at [expr {$centre + $shift * $pitch}]
            if {$at < $low || $at > $high} continue
            set distance [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$distance >= $best_distance} continue
            set distance [expr {$distance + 12 * $height * [spare_crossings $sites $level $at [expr {$at + $width}]]}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $level $index $at]
            }
          }
        }
        incr index
      }
    }
    if {$nearest >= $best_distance} break
  }
  if {$best eq ""} {
    utl::error FLW 998 "no free site left for [$inst getName]"
  }

  # split the stretch
  lassign $best level index at
  lassign [lindex [dict get $sites gaps $level] $index] x0 x1
  set split {}
  if {$at > $x0} { lappend split [list $x0 $at] }
  if {$x1 > $at + $width} { lappend split [list [expr {$at + $width}] $x1] }
  dict set sites gaps $level [lreplace [dict get $sites gaps $level] $index $index {*}$split]
  $inst setOrient [dict get $sites orients $level]
  $inst setLocation $at $level
  $inst setPlacementStatus PLACED
  if {$partner ne ""} {
    $partner setOrient [dict get $sites orients $level]
    $partner setLocation [expr {$at + [[$inst getMaster] getWidth]}] $level
    $partner setPlacementStatus PLACED
  }
}

# Spare gates in free sites, so that later fixes can be made in metal alone:
#
#   add_spare_cells ?COUNT? ?REGION?
#
# puts COUNT gates of each type (0: one per thousand logic cells of the
# region) on an even grid over REGION ({x0 y0 x1 y1} in um; empty: the core
# of a block without tiles, the spine between the tile columns at the top).
# Each grid point takes one gate of every type, each with a tie cell beside
# it that holds its inputs low; outputs stay unconnected. Nothing placed moves: the spares
# go only into free sites, clear of macros, halos and blockages and one site
# clear of any other cell so that pins beside them keep their access points,
# and are locked there. Fill cells count as placed cells, so they are removed
# first. Called again, for another region, it numbers on from the spares
# already there.
proc add_spare_cells {{count 0} {region {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # region
  if {[llength $region]} {
    set area [lmap value $region {expr {round($value * $dbu)}}]
  } else {
    set area [spare_region $block]
  }
  lassign $area x0 y0 x1 y1

  # one per thousand logic cells
  if {$count <= 0} {
    set cells 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || ![spare_logic_cell $inst]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr cells }
    }
    set count [expr {max(1, ($cells + 999) / 1000)}]
  }

  # masters
  # The kit has no 2-to-1 multiplexer. The AO22 stands in for one, with the
  # select on A1 and its complement from the group's inverter on B1.
  set types {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
  }
  set db [ord::get_db]
  dict for {type name} $types {
    if {[$db findMaster $name] eq "NULL"} {
      utl::error FLW 999 "no master $name for the spare $type"
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  # grid points
  # Rows share the points as evenly as they can. The number of rows is the
  # one for which half a step across plus half a step up, the farthest that a
  # point of the region lies from the grid, is least.
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set rows 1
  set reach inf
  for {set tried 1} {$tried <= $count} {incr tried} {
    set tried_reach [expr {$width / 2.0 / ($count / $tried) + $height / 2.0 / $tried}]
    if {$tried_reach < $reach} {
      set reach $tried_reach
      set rows $tried
    }
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {$count * ($row + 1) / $rows - $count * $row / $rows}]
    set y [expr {round($y0 + ($row + 0.5) * $height / $rows)}]
    for {set column 0} {$column < $in_row} {incr column} {
      lappend points [list [expr {round($x0 + ($column + 0.5) * $width / $in_row)}] $y]
    }
  }

  # spare groups
  set sites [spare_free_sites $block]

  # numbering after earlier spares
  set numbers [dict create tie 0]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> type number]} {
      if {![dict exists $numbers $type] || [dict get $numbers $type] <= $number} {
        dict set numbers $type [expr {$number + 1}]
      }
    }
  }
  set spares {}
  set tie_nets {}
  foreach point $points {
    lassign $point x y
    dict for {type name} $types {
      set number [expr {[dict exists $numbers $type] ? [dict get $numbers $type] : 0}]
      dict set numbers $type [expr {$number + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${type}_$number]

      # A gate's inputs go to a tie cell of its own, which abuts it, so that
      # each tie net stays inside the pair's free stretch. Ties shared by a
      # group ran through the released wires between the group's gates, and
      # the router could not reach their pins there (probe tile_eco_2).
      set tie_number [dict get $numbers tie]
      dict set numbers tie [expr {$tie_number + 1}]
      set tie [odb::dbInst_create $block $tie_master spare_tie_$tie_number]
      spare_place $inst sites $x $y $tie
      lappend spares $inst $tie
      set tie_net [odb::dbNet_create $block spare_low_$tie_number]
      [$tie findITerm L] connect $tie_net
      lappend tie_nets $tie_net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
    }
  }

  # supplies, then dont_touch and locked
  # global_connect skips dont_touch cells, so it runs first.
  global_connect
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set added 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }

  # report
  puts [format "spare cells: %d of each of %d types and %d tie cells in %d groups, %.1f um2, %.2f%% of the region (%.3f %.3f %.3f %.3f um)" \
    $count [dict size $types] [llength $tie_nets] [llength $points] [expr {$added / $dbu / $dbu}] \
    [expr {100.0 * $added / (double($width) * $height)}] {*}[lmap value $area {expr {double($value) / $dbu}}]]
  return $spares
}
