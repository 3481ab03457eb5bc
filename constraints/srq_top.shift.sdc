set core_period 5000
set fabric_period 5000
set scan_en_value 1
source constraints/srq_top.common.sdc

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
