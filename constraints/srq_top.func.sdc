set core_period 941
set fabric_period 4000
set scan_en_value 0
source constraints/srq_top.common.sdc

# iq inputs from the matched-filter bank, which abuts
set_input_delay {*}$core_outside -max 350 [get_ports iq_*]
set_input_delay {*}$core_outside -min 0 [get_ports iq_*]

# llr outputs to the decoder, one block away
set_output_delay {*}$core_outside -max 470 [get_ports llr_*]
set_output_delay {*}$core_outside -min 0 [get_ports llr_*]

# round strobe, also from one block away
set_input_delay {*}$core_outside -max 470 [get_ports round_end]
set_input_delay {*}$core_outside -min 0 [get_ports round_end]

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 2000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 2000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports
# They carry data only in shift. In func the chain inputs get a tenth of
# their chain's period outside and the outputs a fiftieth, since nothing
# reads them. An upper half-column's chain starts at row 7, about 800 um
# from its input pin on the south edge, and every tile chain ends at row 3
# or 4, up to 500 um from its output pin, after the tile has used half the
# period inside.
set core_tenth [expr {0.1 * $core_period}]
set fabric_tenth [expr {0.1 * $fabric_period}]
set core_fiftieth [expr {0.02 * $core_period}]
set fabric_fiftieth [expr {0.02 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_tenth $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_fiftieth $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_tenth $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_fiftieth $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# scan_en at half the period of each clock that it reaches
set core_half [expr {0.5 * $core_period}]
set fabric_half [expr {0.5 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_half [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $fabric_half [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_en] -add_delay
