create_clock -name core_clk -period $clk_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {![info exists ::env(SRQ_SCAN_EN_FREE)]} {
  # scan_en is 0 in func and 1 in shift. After the clock tree the flow sets
  # SRQ_SCAN_EN_FREE and leaves it free, so that hold repair sees the shift paths.
  set_case_analysis $scan_en_value [get_ports scan_en]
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
set outside [at_mean_arrival core_clk]
