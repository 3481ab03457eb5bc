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
# drives more than eight buffers becomes a BUFx16f.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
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
  if {$buffers > 8} {
    $inst swapMaster $strong_buffer
  }
}
estimate_parasitics -placement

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
