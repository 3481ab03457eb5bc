set clk_period 941
set scan_en_value 0
source constraints/srq_tile.common.sdc

# iq inputs from the matched-filter strip
set_input_delay {*}$outside -max 390 [get_ports iq_*]
set_input_delay {*}$outside -min 0 [get_ports iq_*]

# llr outputs to the decoder strip
set_output_delay {*}$outside -max 510 [get_ports llr_*]
set_output_delay {*}$outside -min 0 [get_ports llr_*]

# spine stage, registered on both sides
set spine_inputs [get_ports {core_rst_n round_end round_end_discard upd_* shot_req}]
set spine_outputs [get_ports {shot_valid shot_data*}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan ports, which join the neighbouring tile through the spine stage
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
