source $::env(SRQ_TOP_FLOW)/tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# leaf buffers beside their flops
# The builder left some leaf buffers up to 150 um from their flops, mostly
# where placement had put flops into the channels between tiles, and those
# wires broke the 60 ps clock slew at TT. A leaf buffer more than 20 um from
# the centre of its flops moves onto the flop nearest that centre, which
# stands in a row, with the builder's dummy loads on the net, and
# legalization gives them sites beside it.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set flops {}
      break
    }
    lappend flops [box_centre [$inst getBBox]]
  }
  if {[llength $flops] == 0} continue
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
  set buffer [$driver getInst]
  lassign [box_centre [$buffer getBBox]] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > 20 * $dbu} {
    set nearest [lindex [lsort -real -index 2 [lmap flop $flops {
      list {*}$flop [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    }]] 0]
    foreach inst [concat [list $buffer] $dummies] {
      set master [$inst getMaster]
      $inst setLocation [expr {[lindex $nearest 0] - [$master getWidth] / 2}] \
        [expr {[lindex $nearest 1] - [$master getHeight] / 2}]
    }
    incr moved
  }
}
utl::info FLW 959 "$moved leaf buffers moved to their flops"
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock pin joins the register leaf whose driver is nearest, so that
# the SRAM is clocked with its flops.
set tile_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  if {[[[$iterm getInst] getMaster] getName] eq "srq_tile"} {
    lappend tile_pins $entry
    continue
  }
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 952 "clock net $net_name of [$iterm getName] is gone after the tree"
  }
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach entry [tree_nets $root] {
    lassign $entry net flops
    if {$flops == 0} continue
    lassign [box_centre [[[net_driver $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no register leaf under $net_name for [$iterm getName]"
  }
  lassign $best net distance
  $iterm connect $net
  utl::info FLW 954 [format "%s on %s, %.1f um from its driver" [$iterm getName] [$net getName] \
    [expr {double($distance) / $dbu}]]
}

# tile clocks
# Each tile is clocked through a chain of buffers that starts at the driver of
# the tree net at which the tile's registers come out nearest the mean of the
# top's registers at SS, and runs to the tile's clock pin with a buffer every
# 80 um. The tree net then carries one buffer pin more and no long wire, so
# that its own registers do not move. A first guess takes 35 ps a buffer and
# 0.15 ps an um. Each pass then corrects the pick from the arrival that the
# tile got.
proc register_mean {} {
  set arrivals [lsearch -all -inline -not -exact [lmap pin [core_register_pins] { clock_arrival $pin WC }] ""]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc chain_length {distance} {
  return [expr {max(1, int(ceil($distance / 80.0)))}]
}

proc pick_tree_net {candidates pin_x pin_y target dbu} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > 400} continue
    set guess [expr {$arrival + 35 * [chain_length $distance] + 0.15 * $distance}]
    if {$best eq "" || abs($guess - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $guess $x $y $distance]
    }
  }
  return $best
}

# Builds tile index's chain from net, whose driver stands at x y, and returns
# the chain's instances and nets.
proc hang_tile {index iterm net x y chain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $iterm disconnect
  foreach object $chain {
    if {[string match *dbInst* $object]} { odb::dbInst_destroy $object } else { odb::dbNet_destroy $object }
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set count [chain_length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master tile_clock_${index}_$step]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $step / double($count)) - [$master getWidth] / 2}] \
      [expr {round($y + ($pin_y - $y) * $step / double($count)) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block tile_clock_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer $net
  }
  $iterm connect $net
  return $chain
}

set insertion [block_insertion $::env(SRQ_TILE_SLOW_LIB) core_clk]
set root [$block findNet [lindex $tile_pins 0 1]]
set candidates {}
foreach entry [tree_nets $root] {
  set net [lindex $entry 0]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set arrival [clock_arrival [get_pins [$driver getName]] WC]
  if {$arrival eq ""} continue
  lappend candidates [list $net $arrival {*}[box_centre [[$driver getInst] getBBox]]]
}
set tile_sta_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == srq_tile"] -filter "is_clock"] {
  dict set tile_sta_pins [sta::sta_to_db_pin $pin] $pin
}

# iterm, chain, its tree net, bias of the guess, best error and its tree net
set tiles [lmap entry $tile_pins { list [lindex $entry 0] {} "" 0.0 "" "" }]
for {set pass 0} {$pass < 8} {incr pass} {
  set target [expr {[register_mean] - $insertion}]
  set moved 0
  set next {}
  set index 0
  foreach tile $tiles {
    lassign $tile iterm chain net bias best_error best_net
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    if {$net ne ""} {
      set error [expr {[clock_arrival [dict get $tile_sta_pins $iterm] WC] - $target}]
      if {$best_error eq "" || abs($error) < abs($best_error)} {
        set best_error $error
        set best_net $net
      }
      set bias [expr {$bias + $error}]
    }
    if {$net eq "" || abs($error) > 15} {
      lassign [pick_tree_net $candidates $pin_x $pin_y [expr {$target - $bias}] $dbu] net guess x y
      if {$net eq ""} {
        utl::error FLW 956 "no tree net within 400 um of [$iterm getName]"
      }
      set chain [hang_tile $index $iterm $net $x $y $chain]
      incr moved
    }
    lappend next [list $iterm $chain $net $bias $best_error $best_net]
    incr index
  }
  set tiles $next
  estimate_parasitics -placement
  if {$moved == 0} break
}

# Each tile goes back to its best pick where a later pass did worse.
set target [expr {[register_mean] - $insertion}]
set moved 0
set index 0
foreach tile $tiles {
  lassign $tile iterm chain net bias best_error best_net
  set error [expr {[clock_arrival [dict get $tile_sta_pins $iterm] WC] - $target}]
  if {$best_net ne "" && $best_net ne $net && abs($error) > abs($best_error) + 5} {
    set candidate [lsearch -inline -index 0 $candidates $best_net]
    hang_tile $index $iterm $best_net [lindex $candidate 2] [lindex $candidate 3] $chain
    incr moved
  }
  incr index
}
if {$moved} {
  estimate_parasitics -placement
}
set target [expr {[register_mean] - $insertion}]
utl::info FLW 955 [format "registers at %.1f ps, tile insertion %.1f ps, tile pins wanted at %.1f ps" \
  [expr {$target + $insertion}] $insertion $target]
foreach pin [dict values $tile_sta_pins] {
  set arrival [clock_arrival $pin WC]
  utl::info FLW 958 [format "%s at %.1f ps, %+.1f ps from the wanted arrival" [get_full_name $pin] $arrival \
    [expr {$arrival - $target}]]
}
global_connect

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/scan_enable.tcl
estimate_parasitics -placement

# tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# slew and capacitance, then setup and hold at both corners
# The kit's hold buffers are barred with the other thin cells. They are let
# in for hold repair, which otherwise strings up to ten BUFx2 on a scan input.
repair_design_helper
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
