source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRQ_TOP_FLOW)/vt_swap.tcl

# The ECO route's database is kept for the figures before recovery. This
# must run straight after eco_route.tcl, which writes 6_1_fill anew, since a
# second run on its own would keep a recovered copy.
set results $::env(RESULTS_DIR)
file copy -force $results/6_1_fill.odb $results/6_1_fill_unrecovered.odb
read_db $results/6_1_fill.odb

# parasitics, then constraints
# The kit's three flavours share one footprint and pin layout, so a swap
# keeps every wire and the ECO route's extraction still holds. The
# parasitics are read before the constraints, as in eco.tcl.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_eco_route.spef
}
set ::clock_tree_built 1
read_sdc $results/6_1_fill.sdc
set_propagated_clock [all_clocks]
set setup_margin $::env(SRQ_ECO_SETUP_MARGIN)
set hold_margin $::env(SRQ_ECO_HOLD_MARGIN)

proc report_corners {} {
  puts [format "%-8s %12s %14s %12s %14s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner {*}$figures]
  }
}

puts "before recovery"
report_corners
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Cells that drive a clock net are left alone, since a slower gate or
# buffer in the tree moves the skew both ways.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc slower_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem from] || $from eq $vt} { return "" }
  set twin [[ord::get_db] findMaster $stem$vt]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Cells at a pin over its slew or capacitance limit, or driving one. A
# slower cell drives its net with a slower edge, and the ECO repaired slew
# to 20% inside the limit only.
proc limit_cells {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set cells [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    dict set cells [[$iterm getInst] getName] 1
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set cells [[[$net getFirstOutput] getInst] getName] 1
    }
  }
  return $cells
}

# Puts back each cell swapped so far that fails the check, and marks it as
# not to be tried again for the same flavour.
set swapped [dict create]
set kept [dict create]
proc put_back {check limit} {
  global swapped kept
  set back 0
  dict for {name entry} $swapped {
    lassign $entry inst master
    if {[$inst getMaster] eq $master} continue
    switch $check {
      setup { set fails [expr {[instance_setup_slack $inst] < $limit}] }
      hold { set fails [expr {[instance_hold_slack $inst] < $limit}] }
      limits { set fails [dict exists $limit $name] }
    }
    if {!$fails} continue
    $inst swapMaster $master
    dict set kept $name 1
    incr back
  }
  if {$back} { sta::find_timing_cmd 1 }
  return $back
}

# Each round swaps every cell whose setup slack is over the round's
# threshold, then puts back each cell swapped so far that now sits on a
# setup path under the margin, on a hold path under the hold margin at any
# corner, or at a slew or capacitance violation. Timing is updated in full
# after each batch, as in the tile's recovery.
proc recover {vt thresholds setup_margin hold_margin} {
  global swapped kept
  set kept [dict create]
  foreach threshold $thresholds {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [dict exists $kept $name]} continue
      set twin [slower_twin $master $vt]
      if {$twin eq "" || [drives_clock $inst] || [instance_setup_slack $inst] < $threshold} continue
      if {![dict exists $swapped $name]} { dict set swapped $name [list $inst $master] }
      $inst swapMaster $twin
      incr count
    }
    sta::find_timing_cmd 1

    set setup_back 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set back [put_back setup $setup_margin]
      incr setup_back $back
      if {$back == 0} break
    }
    set hold_back [put_back hold $hold_margin]
    set limit_back [put_back limits [limit_cells]]
    utl::info FLW 980 [format "%sVT, threshold %d ps: %d cells swapped, %d put back for setup, %d for hold, %d for slew or load, worst setup %.1f ps, hold %.1f ps" \
      $vt $threshold $count $setup_back $hold_back $limit_back \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
}

# LVT and SLVT to RVT first, then what is left of SLVT to LVT
set last [expr {$setup_margin + 10}]
recover R [list 150 100 70 50 35 $last] $setup_margin $hold_margin
recover L [list 100 50 $last] $setup_margin $hold_margin

# Setup and hold must end no worse than the ECO's margins, or than the ECO's
# own figures where it fell short of them. Otherwise every swap is undone.
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
if {$setup_after < min($setup_before, $setup_margin * 1e-12)
    || $hold_after < min($hold_before, $hold_margin * 1e-12)} {
  dict for {name entry} $swapped {
    lassign $entry inst master
    $inst swapMaster $master
  }
  sta::find_timing_cmd 1
  utl::warn FLW 981 [format "recovery undone: worst setup %.1f ps and hold %.1f ps after it, %.1f and %.1f ps before" \
    [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
}

set changed 0
dict for {name entry} $swapped {
  lassign $entry inst master
  if {[$inst getMaster] ne $master} { incr changed }
}
utl::info FLW 982 "$changed cells recovered to a slower flavour"

puts "after recovery"
report_corners
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $results/6_1_fill.odb
