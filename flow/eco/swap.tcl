proc eco_faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc eco_slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Only data-path gates are swapped: flops, clock gates, the clock tree and
# the spare gates keep their cells, since the tree is frozen.
proc eco_swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
  if {[string match "ICG*" [$master getName]] || [string match "spare_*" [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc eco_path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# hold endpoints under the margin, with their slack
proc eco_hold_endpoints {margin} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $endpoints
}

# A swap must not take any hold endpoint under the margin, nor make one that
# is under it already worse. The 1.0 ECO checked only the hold slack at the
# swapped cell's own pins, and its swaps after the route left hold at FF at
# +0.07 ps against a margin of 5 ps.
proc eco_hold_guard {margin before swapped} {
  set back 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set offenders {}
    dict for {endpoint slack} [eco_hold_endpoints $margin] {
      if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 0.01} {
        lappend offenders $endpoint
      }
    }
    if {![llength $offenders]} { return $back }
    set reverted 0
    foreach endpoint $offenders {
      set paths [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 4]
      dict for {name inst} [eco_path_cells $paths] {
        if {![dict exists $swapped $name]} continue
        $inst swapMaster [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
    sta::find_timing_cmd 1
    incr back $reverted
    if {!$reverted} {
      utl::warn FLW 984 "ECO swaps: [llength $offenders] hold endpoints under the margin with no swapped cell on their paths"
      return $back
    }
  }
  return $back
}

proc eco_swap_for_setup {setup_margin hold_margin} {
  set hold_before [eco_hold_endpoints $hold_margin]
  set tried [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set start [sta::worst_slack_cmd max]
    if {$start * 1e12 >= $setup_margin} break
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
    set swapped [dict create]
    dict for {name inst} [eco_path_cells $paths] {
      if {[dict exists $tried $name] || ![eco_swappable $inst]} continue
      set twin [eco_faster_twin [$inst getMaster]]
      if {$twin eq ""} continue
      dict set swapped $name [$inst getMaster]
      dict set tried $name 1
      $inst swapMaster $twin
    }
    if {![dict size $swapped]} break
    sta::find_timing_cmd 1
    set back [eco_hold_guard $hold_margin $hold_before $swapped]
    set worst [sta::worst_slack_cmd max]
    utl::info FLW 985 [format "ECO setup swaps, round %d: %d cells faster, %d back for hold, worst setup %.1f ps" \
      $round [dict size $swapped] $back [expr {$worst * 1e12}]]
    if {$worst < $start} {
      dict for {name master} $swapped {
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst getMaster] ne $master} { $inst swapMaster $master }
      }
      sta::find_timing_cmd 1
      utl::info FLW 986 "ECO setup swaps, round $round undone"
      break
    }
  }
}

# Cells on hold paths under the margin are made one flavour slower, each
# kept only where the worst setup stays at the margin, or where it was if it
# was under it already.
proc eco_swap_for_hold {setup_margin hold_margin} {
  set floor [expr {min($setup_margin, [sta::worst_slack_cmd max] * 1e12)}]
  for {set round 0} {$round < 4} {incr round} {
    set endpoints [eco_hold_endpoints $hold_margin]
    if {![dict size $endpoints]} break
    set paths {}
    foreach endpoint [dict keys $endpoints] {
      lappend paths {*}[find_timing_paths -path_delay min -to [get_pins $endpoint]]
    }
    set count 0
    set back 0
    dict for {name inst} [eco_path_cells $paths] {
      if {![eco_swappable $inst]} continue
      set twin [eco_slower_twin [$inst getMaster]]
      if {$twin eq ""} continue
      set master [$inst getMaster]
      $inst swapMaster $twin
      sta::find_timing_cmd 1
      if {[sta::worst_slack_cmd max] * 1e12 < $floor - 0.01} {
        $inst swapMaster $master
        incr back
        continue
      }
      incr count
    }
    sta::find_timing_cmd 1
    utl::info FLW 987 [format "ECO hold swaps, round %d: %d endpoints under %.0f ps, %d cells slower, %d kept for setup, worst hold %.1f ps" \
      $round [dict size $endpoints] $hold_margin $count $back [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {!$count} break
  }
}
