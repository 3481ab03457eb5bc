source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)

procs
flatten

# unpacked arrays
# The arrays are mapped to one register a word before the memory pass, which
# would join the two words of a carry-save pair into one register named after
# word 0.
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS>0 %i

# A net is named after the alias with the most attributes, so the flops' own
# wires are marked: otherwise the square pairs in stats_update take the name
# of the rows array that reads them, one bit off.
setattr -set register_name 1 {t:$*dff*} {t:$_*DFF*} %u {%x:+[Q]} w:* %i

# synth's coarse and fine passes, keeping don't-care bits
# The stock passes tie off every register that loads a constant, such as the
# M-step's carry-save low bits. The RTL holds an X there until the first
# load, so 171 next states downstream could not be paired with the RTL.
procs
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
stat
check
chformal -remove
delete {t:$print}

# register names
splitnets
renames -wire
setattr -unset register_name
opt -purge -keepdc

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# ABC's fanout buffers
# The stock ABC script ends with 'buffer -c', which puts about 4,600 BUFx2 to
# BUFx12f cells on the fanout of the mapped logic. They carry no logic, and
# placement's repair_design buffers every net again from the placed wires, so
# the netlist is written without them. The stock flow's REMOVE_ABC_BUFFERS
# does the same at the floorplan; here it is done before the netlist is
# written, so that the synthesized netlist, its cell count and the equivalence
# to the final netlist all see the same logic. Ports joined straight to a
# port or a constant get a buffer again from insbuf.
techmap -map $::env(SRQ_TOP_FLOW)/unbuffer.v
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
