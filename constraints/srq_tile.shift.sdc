set clk_period 5000
set scan_en_value 1
source constraints/srq_tile.common.sdc

# every port at half the shift period
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
