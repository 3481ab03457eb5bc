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

# long clock wires
# With the clock wires estimated on M5, 51 tree nets still broke the 60 ps
# clock slew at TT, the worst a leaf of eight flops spread over 111 um
# (152 ps). Every clock wire longer than 50 um gets buffers.
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# clock gates' trees against each other (gate_balance.tcl)
source $::env(SRQ_TOP_FLOW)/gate_balance.tcl
balance_gate_trees core_clk WC

# macro clocks
# Each tile and SRAM is clocked through a chain of buffers that starts at the
# driver of a tree net and ends beside its clock pins (tree.tcl). With the
# last buffer 80 um away, the tile pins saw 72 to 100 ps of slew at TT, and an
# SRAM's two clock pins of 25 fF each saw up to 169 ps from a last buffer
# 50 um away, so the last buffer stands beside the pins.
# The net is picked so that the macro comes out at the mean arrival at SS of
# the top's registers that it exchanges data with, a tile counting its own
# insertion delay from its Liberty view. The tree net then carries one buffer
# pin more and no long wire, so that its own registers do not move.
#
# Hung on the nearest register leaf, the SRAMs came out 40 to 80 ps after the
# flops that feed them, and hold at their write pins missed by 64 ps at FF.
# Tiles held to the mean of all registers missed it by 70 ps in the north row,
# where the tree ends late. The search reaches the whole die height, because
# the tree climbs from the south edge. Each pass corrects the pick from the
# arrival that the macro got. The chain procedures are in tree.tcl.

# The clock pins of the top's registers that drive a macro's inputs or take
# its outputs.
proc talking_registers {cell} {
  set registers {}
  foreach pin [core_register_pins] { dict set registers [get_full_name $pin] $pin }
  set found {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} continue
    set name [get_full_name $clock_pin]
    if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
  }
  return [dict values $found]
}

proc mean_arrival {pins corner} {
  set arrivals [lsearch -all -inline -not -exact [lmap pin $pins { clock_arrival $pin $corner }] ""]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# one entry for each macro: its clock pins, the registers that it talks to,
# and its insertion delay
set tile_insertion [block_insertion $::env(SRQ_TILE_SLOW_LIB) core_clk]
set macros {}
set root ""
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  if {$root eq ""} { set root [$block findNet $net_name] }
  dict lappend macros [$iterm getInst] $iterm
}
if {$root eq "NULL"} {
  utl::error FLW 952 "clock net of the macros is gone after the tree"
}
set entries {}
dict for {inst iterms} $macros {
  set cell [get_cells [$inst getName]]
  set talking [talking_registers $cell]
  if {[llength $talking] == 0} {
    utl::error FLW 953 "[$inst getName] exchanges data with no register of the top"
  }
  set insertion [expr {[[$inst getMaster] getName] eq "srq_tile" ? $tile_insertion : 0.0}]
  set sta_pins [lmap iterm $iterms { get_pins [$iterm getName] }]
  lappend entries [list $inst $iterms $sta_pins $talking $insertion]
}

set candidates {}
foreach entry [tree_nets $root] {
  set net [lindex $entry 0]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set arrival [clock_arrival [get_pins [$driver getName]] WC]
  if {$arrival eq ""} continue
  lappend candidates [list $net $arrival {*}[box_centre [[$driver getInst] getBBox]]]
}

# chain, its tree net, bias of the guess, best error and its tree net
# The wanted arrivals are taken once, and each pass reads every macro's
# arrival before it moves any chain, since each move makes the timer propagate
# the whole clock network again.
set wanted [lmap entry $entries { expr {[mean_arrival [lindex $entry 3] WC] - [lindex $entry 4]} }]
set state [lmap entry $entries { list {} "" 0.0 "" "" }]
for {set pass 0} {$pass < 8} {incr pass} {
  set arrivals [lmap entry $entries previous $state {
    expr {[lindex $previous 1] eq "" ? "" : [mean_arrival [lindex $entry 2] WC]}
  }]
  set moved 0
  set next {}
  set index 0
  foreach entry $entries previous $state target $wanted arrival $arrivals {
    lassign $entry inst iterms sta_pins talking insertion
    lassign $previous chain net bias best_error best_net
    lassign [pins_centre $iterms] pin_x pin_y
    if {$net ne ""} {
      set error [expr {$arrival - $target}]
      if {$best_error eq "" || abs($error) < abs($best_error)} {
        set best_error $error
        set best_net $net
      }
      set bias [expr {$bias + $error}]
    }
    if {$net eq "" || abs($error) > 15} {
      lassign [pick_tree_net $candidates $pin_x $pin_y [expr {$target - $bias}] $dbu] net guess x y
      if {$net eq ""} {
        utl::error FLW 956 "no tree net within 900 um of [$inst getName]"
      }
      set chain [hang_macro $index $iterms $net $x $y $chain]
      incr moved
    }
    lappend next [list $chain $net $bias $best_error $best_net]
    incr index
  }
  set state $next
  estimate_parasitics -placement
  if {$moved == 0} break
}

# Each macro goes back to its best pick where a later pass did worse.
set moved 0
set index 0
set arrivals [lmap entry $entries { mean_arrival [lindex $entry 2] WC }]
foreach entry $entries previous $state target $wanted arrival $arrivals {
  lassign $entry inst iterms sta_pins talking insertion
  lassign $previous chain net bias best_error best_net
  set error [expr {$arrival - $target}]
  if {$best_net ne "" && $best_net ne $net && abs($error) > abs($best_error) + 5} {
    set candidate [lsearch -inline -index 0 $candidates $best_net]
    hang_macro $index $iterms $best_net [lindex $candidate 2] [lindex $candidate 3] $chain
    incr moved
  }
  incr index
}
if {$moved} {
  estimate_parasitics -placement
}
foreach entry $entries target $wanted {
  lassign $entry inst iterms sta_pins talking insertion
  set arrival [mean_arrival $sta_pins WC]
  utl::info FLW 958 [format "%s at %.1f ps, %+.1f ps from the %d registers that it talks to" [$inst getName] \
    $arrival [expr {$arrival - $target}] [llength $talking]]
}

# core_clk's port registers near their mean arrival (port_clocks.tcl)
source $::env(SRQ_TOP_FLOW)/port_clocks.tcl
balance_port_registers core_clk WC
global_connect

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SRQ_TOP_FLOW)/scan_enable.tcl
estimate_parasitics -placement

# registers moved to another leaf of their own tree where the skew fails
# setup (skew.tcl)
source $::env(SRQ_TOP_FLOW)/skew.tcl
balance_setup_skew WC 25 20 1000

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
