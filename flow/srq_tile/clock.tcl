# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists. scan_en is freed here, so that the shift paths
# get hold repair with the functional ones.
set ::clock_tree_built 1
set ::env(SRQ_SCAN_EN_FREE) 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SRQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# gated subtrees
# The builder drives the first level of each gated subtree, up to 16 BUFx12,
# from one BUFx8, whose loads then see 63 ps of slew at TT. A tree buffer that
# drives more than eight buffers becomes a BUFx16f, and one that drives more
# than twelve a BUFx24: a BUFx16f left 60.6 ps at TT on the far loads of a
# record gate's 16 leaf buffers spread over 33 by 30 um (tile_route_10).
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set strongest_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers > 12} {
    $inst swapMaster $strongest_buffer
  } elseif {$buffers > 8} {
    $inst swapMaster $strong_buffer
  }
}
estimate_parasitics -placement

# port registers
# Port budgets count from the mean clock arrival of the registers on port
# paths, and sign-off holds each of them within 5% of the period of it.
# scan_en is free here and would bring in every register.
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} continue
  lappend port_registers {*}[get_fanout -from $port -endpoints_only -only_cells]
}
foreach port [all_outputs] {
  lappend port_registers {*}[get_fanin -to $port -startpoints_only -only_cells]
}
set port_clock_pins {}
foreach cell [lsort -unique $port_registers] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
    lappend port_clock_pins $pin
  }
}

proc report_port_arrival {pins} {
  set total 0.0
  set worst_pin ""
  set worst 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $pins]}]
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 940 [format "port registers: %d, mean clock arrival %.1f ps, worst %+.1f ps at %s" \
    [llength $pins] $mean $worst $worst_pin]
  return $mean
}

# late port registers
# A clock gate with only a few registers still gets a root buffer and a level
# of leaf buffers, and the latency balancing ahead of the gate then leaves them
# up to 50 ps after the mean (the three llr_qubit registers on g_carry[13]).
# Each port register more than 25 ps late on a leaf of four registers at most
# moves up to the net that drives its leaf buffer. Larger groups stay, since
# moved to the root they slow it and delay the rest of their gate's registers.
set mean [report_port_arrival $port_clock_pins]
set block [ord::get_db_block]
set moved 0
foreach pin $port_clock_pins {
  if {[get_property $pin arrival_max_rise] - $mean <= 25} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [llength [$leaf getITerms]] > 5} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  set parent [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  incr moved
}

# Leaf buffers left with no register, and their dummy loads, are removed at
# the end of the stage. Destroyed before repair_design, they crashed it.
set idle {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match clkload* [[$iterm getInst] getName]]} {
      set dummies ""
      break
    }
    lappend dummies [$iterm getInst]
  }
  if {$dummies ne "" || [llength [$net getITerms]] == 1} {
    lappend idle [list $buffer $net $dummies]
  }
}
utl::info FLW 941 "$moved port registers moved up one tree level"
estimate_parasitics -placement
report_port_arrival $port_clock_pins

# scan_en was constant until here, so repair_design left its 4,600 loads on
# the port's one net. It gets its buffer tree now, ahead of timing repair.
repair_design_helper

# scan_en changes only in shift, where it has half of the 5 ns shift period.
# Its setup paths are left out of the flow's functional timing, so that repair
# does not size the enable tree for 941 ps, and its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]

# tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# idle leaf buffers
foreach entry $idle {
  lassign $entry buffer net dummies
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
