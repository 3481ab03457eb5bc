proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst setup slack at an instance's outputs and at the drivers of its
# inputs, in ps. A swap changes the cell's input capacitance and, in a flop,
# its setup time, so the paths into the cell count as well as those through
# it.
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set pin $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [$net getFirstOutput]
      if {$pin eq "NULL"} { set pin $iterm }
    } else {
      continue
    }
    set slack [get_property [get_pins [$pin getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst hold slack at an instance's pins, in ps.
proc instance_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Each round takes the paths to every endpoint under the setup margin and
# makes each standard cell on them one flavour faster, RVT to LVT or LVT to
# SLVT. A cell swapped so far that then sits on a hold path under the hold
# margin goes back and is not tried again. Timing is updated in full after
# each batch. The swaps keep every wire.
# A round that leaves the worst setup slack worse than before it is undone,
# and the swaps end there. After the ECO route of dbe9bba's top, round 0 took
# setup to -7.6 ps and round 1, whose faster cells pushed two cells of round 0
# under the hold margin and back, left -13.6 ps (top_route_6).
proc swap_for_setup {setup_margin hold_margin} {
  set swapped [dict create]
  set kept [dict create]
  set best [sta::worst_slack_cmd max]
  for {set round 0} {$round < 8} {incr round} {
    set changes {}
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $cells {
      if {[dict exists $kept $name] || [[$inst getMaster] getType] ne "CORE"} continue
      set twin [faster_twin [$inst getMaster]]
      if {$twin eq ""} continue
      if {![dict exists $swapped $name]} { dict set swapped $name [list $inst [$inst getMaster]] }
      lappend changes [list $inst [$inst getMaster]]
      $inst swapMaster $twin
      incr count
    }
    sta::find_timing_cmd 1
    set back 0
    dict for {name entry} $swapped {
      lassign $entry inst master
      if {[dict exists $kept $name] || [instance_hold_slack $inst] >= $hold_margin} continue
      lappend changes [list $inst [$inst getMaster]]
      $inst swapMaster $master
      dict set kept $name 1
      incr back
    }
    if {$back} { sta::find_timing_cmd 1 }
    set worst [sta::worst_slack_cmd max]
    utl::info FLW 973 [format "swap round %d: %d cells on %d paths made faster, %d put back for hold, worst setup %.1f ps" \
      $round $count [dict size $cells] $back [expr {$worst * 1e12}]]
    if {$worst < $best} {
      foreach change [lreverse $changes] {
        lassign $change inst master
        $inst swapMaster $master
      }
      sta::find_timing_cmd 1
      utl::info FLW 979 [format "swap round %d undone: worst setup %.1f ps again" $round \
        [expr {[sta::worst_slack_cmd max] * 1e12}]]
      break
    }
    set best $worst
    if {$count == 0} break
  }
}


# Hold after the route
# The route moves hold by a few ps either way, and delay cells would need
# another route. Each round makes every standard cell on the data paths to
# endpoints under the hold margin one flavour slower, SLVT to LVT or LVT to
# RVT, and puts back each one that then sits on a setup path under the setup
# margin. The swaps keep every wire.
proc swap_for_hold {setup_margin hold_margin} {
  set swapped [dict create]
  set kept [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $cells {
      if {[dict exists $kept $name] || [[$inst getMaster] getType] ne "CORE"} continue
      set twin [slower_twin [$inst getMaster]]
      if {$twin eq ""} continue
      if {![dict exists $swapped $name]} { dict set swapped $name [list $inst [$inst getMaster]] }
      $inst swapMaster $twin
      incr count
    }
    sta::find_timing_cmd 1
    set back 0
    dict for {name entry} $swapped {
      lassign $entry inst master
      if {[dict exists $kept $name] || [instance_setup_slack $inst] >= $setup_margin} continue
      $inst swapMaster $master
      dict set kept $name 1
      incr back
    }
    if {$back} { sta::find_timing_cmd 1 }
    utl::info FLW 977 [format "hold swap round %d: %d cells on %d paths made slower, %d put back for setup, worst hold %.1f ps" \
      $round $count [dict size $cells] $back [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$count == 0} break
  }
}
