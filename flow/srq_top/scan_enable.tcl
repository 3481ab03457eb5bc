# Exceptions of the flow's own sessions, which leave scan_en free. Sign-off
# reads the committed constraints, which hold it by case analysis.

# scan_en changes only in shift, where it has half of the 5 ns shift period.
# Its setup paths are left out of the functional timing, so that placement
# and repair do not size the enable tree for 941 ps. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]

# scan_en has an input delay on each clock that it reaches, and the tester
# changes it in step with each. An enable launched by one clock and taken by
# the other's flops is no real path: with the tree built, its hold check
# compared the fabric tree with the core tree, 800 ps apart.
set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
