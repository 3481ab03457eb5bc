# Exception of the flow's own sessions, which leave scan_en free. Sign-off
# reads the committed constraints, which hold it by case analysis.

# scan_en changes only in shift, where it has half of the 5 ns shift period.
# Its setup paths are left out of the functional timing, so that placement
# and repair do not size the enable tree for 941 ps. Its hold paths stay in.
set_false_path -setup -from [get_ports scan_en]
