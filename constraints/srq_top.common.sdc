# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so their instances take 10%.
set srams [get_cells -hierarchical -filter "ref_name =~ fake*_128x64"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

if {![info exists ::env(SRQ_SCAN_EN_FREE)]} {
  # scan_en is 0 in func and 1 in shift. The flow and flat timing set
  # SRQ_SCAN_EN_FREE and leave it free, so that hold repair and the shift
  # timing see its transition.
  set_case_analysis $scan_en_value [get_ports scan_en]
} else {
  # One scan_en transition lies within both clocks' budgets, no earlier than
  # the core clock's mean arrival, which is the later of the two at every
  # corner. A transition launched at the fabric clock's mean and taken at core
  # flops, 550 ps apart at SS, is therefore not one that the budgets allow.
  # The same-clock checks cover every transition that they do.
  set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
}

# drivers and loads
# The hand-off views are written with SRQ_VIEWS set and no driving cell, since
# write_timing_model would add the driver's delay to every arc of the view.
if {![info exists ::env(SRQ_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# scan ports
# Chains 0 to 18 are core chains (the tiles' and the top's own) and chain 19
# is the fabric chain. scan_en reaches both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set fabric_scan_in [get_ports {scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[19]}]

# AHB crossing
# The core samples the held request only after it sees req through two flops,
# and the fabric samples the held response only after it sees ack, so every
# path across is bounded at one core period and has no hold check.
set crossing_bound 941
set request_sync [get_pins core_regs.req_sync.meta*/D]
set held_request [get_cells {core_regs.held_address* core_regs.held_write* core_regs.held_wdata*}]
set response_syncs [get_pins {ahb_slave.ack_sync.meta*/D ahb_slave.core_reset_view.meta*/D}]
set held_response [get_cells {core_regs.resp_rdata* core_regs.resp_error*}]

# req into its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to $request_sync
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks fabric_clk] -to $request_sync

# address, write flag and data, stable while req is high, into the core's
# request registers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to $held_request
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks fabric_clk] -to $held_request

# ack and the core reset into their synchronizers on the fabric side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $response_syncs
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks core_clk] -to $response_syncs

# read data and error, stable while ack is high
set_max_delay -ignore_clock_latency $crossing_bound -from $held_response -to [get_clocks fabric_clk]
# no hold check across the asynchronous boundary
set_false_path -hold -from $held_response -to [get_clocks fabric_clk]

# resets
# Both reset ports are asynchronous and reach only the first stages of their
# reset synchronizers (the fabric reset has one in each domain).
set core_reset_sync [get_pins core_reset_sync.meta*/D]
set fabric_reset_syncs [get_pins {fabric_reset_sync.meta*/D core_regs.fabric_reset_view.meta*/D}]

# The zero input delays only start the paths that the bounds below hold.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]

# The bounds give each reset one core period from the outside edge to its
# synchronizers. That edge is the registers' mean clock arrival, which the
# input delays above add to the path and -ignore_clock_latency does not take
# off again, so each bound is the period plus that arrival. With several
# corners loaded (the flow), the latest corner's arrival is taken: the bound
# is then exact at the slow corner, where it binds, and looser at the fast
# one. Sign-off loads one corner at a time. Before the tree the arrival is 0.
proc srq_latest_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return 0.0 }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]]
}
set core_reset_bound [expr {$crossing_bound + [srq_latest_mean_arrival core_clk]}]
set fabric_reset_bound [expr {$crossing_bound + [srq_latest_mean_arrival fabric_clk]}]

# core reset into its synchronizer
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports core_rst_n] -to $core_reset_sync
# an asynchronous input has no hold check
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# fabric reset into its synchronizers
set_max_delay -ignore_clock_latency $fabric_reset_bound -from [get_ports fabric_rst_n] -to $fabric_reset_syncs
# an asynchronous input has no hold check
set_false_path -hold -from [get_ports fabric_rst_n] -to $fabric_reset_syncs
