set core_period 5000
set fabric_period 5000
set scan_en_value 1
source constraints/srq_top.common.sdc

# With scan_en free (flat timing's shift session), its transition is timed
# into every SE pin against the budget of the clock that takes it. A
# transition launched at the fabric clock and taken at core flops, or the
# reverse, is not one that the budgets allow (common.sdc), so these pairs
# have no setup check either. Without this, the AHB crossing's bound, which
# runs from the fabric clock to every pin of the held request registers,
# held scan_en's 2,500 ps fabric budget into their SE pins to 941 ps.
if {[info exists ::env(SRQ_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -setup -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
}

# core ports at half the shift period
set core_inputs [get_ports {iq_* round_end}]
set core_outputs [get_ports llr_*]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite at half the shift period
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 2500 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2500 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports at half the shift period
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2500 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 2500 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
set_input_delay {*}$core_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2500 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_en] -add_delay
