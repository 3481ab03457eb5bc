# Synthesis of srq_top: the stock script, then ABC's fanout buffers out.
#
# The stock ABC script ends with 'buffer -c', which puts about 4,600 BUFx2 to
# BUFx12f cells on the fanout of the mapped logic. They carry no logic, and
# placement's repair_design buffers every net again from the placed wires, so
# the netlist is written without them. The stock flow's REMOVE_ABC_BUFFERS
# does the same at the floorplan; here it is done before the netlist is
# written, so that the synthesized netlist, its cell count and the equivalence
# to the final netlist all see the same logic. Ports joined straight to a
# port or a constant get a buffer again from insbuf.
source $::env(SCRIPTS_DIR)/synth.tcl

techmap -map $::env(SRQ_TOP_FLOW)/unbuffer.v
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
log "srq_top: removed ABC's fanout buffers"
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
