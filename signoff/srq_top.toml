include = "signoff/srq_top.limits.toml"
design = "designs/srq_top.json"
patience = 3

# The tile's views come from its own build. For an early run before the tile
# is hardened, point these at the top's provisional abstract with -D.
[vars]
tile_views = "build/srq_tile/results/asap7/srq_tile/base"
tile_slow = "srq_tile_WC.lib"
tile_typical = "srq_tile_TC.lib"
tile_fast = "srq_tile_BC.lib"

# The GDS holds the tiles' own layout, merged from the tile's build. Sign-off
# writes the final netlist and extracts the parasitics itself; the flow's
# 6_final.v and 6_final.spef beside the database go to the chip with the views.
[files]
synth = "build/srq_top/results/asap7/srq_top/base/1_2_yosys.v"
odb = "build/srq_top/results/asap7/srq_top/base/6_final.odb"
gds = "build/srq_top/results/asap7/srq_top/base/6_final.gds"

# The scan ports carry data only in shift. In func the chain inputs get a
# tenth of their chain's period outside, the chain outputs none, since nothing
# reads them in func, and scan_en half of the period, as the constraints give
# them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/srq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srq_top.shift.sdc"]

[[macro]]
name = "srq_tile"
lef = "$tile_views/srq_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/$tile_slow", typical = "$tile_views/$tile_typical", fast = "$tile_views/$tile_fast" }

# The kit ships no usable model of either SRAM, so the project's own models
# stand in for them.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Feed points at the bumps, one every other M9 strap of each rail (the straps
# stand every 21.6 um from x = 2.0 for VDD and 5.2 for VSS, on the 253.8 x
# 818.6 um die) and every 50 um up the die. The chip's bump map replaces
# them when it is known.
[power]
mode = "func"
sources.VDD = [
  ["M9", 2.0, 25.0], ["M9", 2.0, 75.0], ["M9", 2.0, 125.0], ["M9", 2.0, 175.0], ["M9", 2.0, 225.0],
  ["M9", 2.0, 275.0], ["M9", 2.0, 325.0], ["M9", 2.0, 375.0], ["M9", 2.0, 425.0], ["M9", 2.0, 475.0],
  ["M9", 2.0, 525.0], ["M9", 2.0, 575.0], ["M9", 2.0, 625.0], ["M9", 2.0, 675.0], ["M9", 2.0, 725.0],
  ["M9", 2.0, 775.0], ["M9", 45.2, 25.0], ["M9", 45.2, 75.0], ["M9", 45.2, 125.0], ["M9", 45.2, 175.0],
  ["M9", 45.2, 225.0], ["M9", 45.2, 275.0], ["M9", 45.2, 325.0], ["M9", 45.2, 375.0], ["M9", 45.2, 425.0],
  ["M9", 45.2, 475.0], ["M9", 45.2, 525.0], ["M9", 45.2, 575.0], ["M9", 45.2, 625.0], ["M9", 45.2, 675.0],
  ["M9", 45.2, 725.0], ["M9", 45.2, 775.0], ["M9", 88.4, 25.0], ["M9", 88.4, 75.0], ["M9", 88.4, 125.0],
  ["M9", 88.4, 175.0], ["M9", 88.4, 225.0], ["M9", 88.4, 275.0], ["M9", 88.4, 325.0], ["M9", 88.4, 375.0],
  ["M9", 88.4, 425.0], ["M9", 88.4, 475.0], ["M9", 88.4, 525.0], ["M9", 88.4, 575.0], ["M9", 88.4, 625.0],
  ["M9", 88.4, 675.0], ["M9", 88.4, 725.0], ["M9", 88.4, 775.0], ["M9", 131.6, 25.0], ["M9", 131.6, 75.0],
  ["M9", 131.6, 125.0], ["M9", 131.6, 175.0], ["M9", 131.6, 225.0], ["M9", 131.6, 275.0], ["M9", 131.6, 325.0],
  ["M9", 131.6, 375.0], ["M9", 131.6, 425.0], ["M9", 131.6, 475.0], ["M9", 131.6, 525.0], ["M9", 131.6, 575.0],
  ["M9", 131.6, 625.0], ["M9", 131.6, 675.0], ["M9", 131.6, 725.0], ["M9", 131.6, 775.0], ["M9", 174.8, 25.0],
  ["M9", 174.8, 75.0], ["M9", 174.8, 125.0], ["M9", 174.8, 175.0], ["M9", 174.8, 225.0], ["M9", 174.8, 275.0],
  ["M9", 174.8, 325.0], ["M9", 174.8, 375.0], ["M9", 174.8, 425.0], ["M9", 174.8, 475.0], ["M9", 174.8, 525.0],
  ["M9", 174.8, 575.0], ["M9", 174.8, 625.0], ["M9", 174.8, 675.0], ["M9", 174.8, 725.0], ["M9", 174.8, 775.0],
  ["M9", 218.0, 25.0], ["M9", 218.0, 75.0], ["M9", 218.0, 125.0], ["M9", 218.0, 175.0], ["M9", 218.0, 225.0],
  ["M9", 218.0, 275.0], ["M9", 218.0, 325.0], ["M9", 218.0, 375.0], ["M9", 218.0, 425.0], ["M9", 218.0, 475.0],
  ["M9", 218.0, 525.0], ["M9", 218.0, 575.0], ["M9", 218.0, 625.0], ["M9", 218.0, 675.0], ["M9", 218.0, 725.0],
  ["M9", 218.0, 775.0],
]
sources.VSS = [
  ["M9", 26.8, 25.0], ["M9", 26.8, 75.0], ["M9", 26.8, 125.0], ["M9", 26.8, 175.0], ["M9", 26.8, 225.0],
  ["M9", 26.8, 275.0], ["M9", 26.8, 325.0], ["M9", 26.8, 375.0], ["M9", 26.8, 425.0], ["M9", 26.8, 475.0],
  ["M9", 26.8, 525.0], ["M9", 26.8, 575.0], ["M9", 26.8, 625.0], ["M9", 26.8, 675.0], ["M9", 26.8, 725.0],
  ["M9", 26.8, 775.0], ["M9", 70.0, 25.0], ["M9", 70.0, 75.0], ["M9", 70.0, 125.0], ["M9", 70.0, 175.0],
  ["M9", 70.0, 225.0], ["M9", 70.0, 275.0], ["M9", 70.0, 325.0], ["M9", 70.0, 375.0], ["M9", 70.0, 425.0],
  ["M9", 70.0, 475.0], ["M9", 70.0, 525.0], ["M9", 70.0, 575.0], ["M9", 70.0, 625.0], ["M9", 70.0, 675.0],
  ["M9", 70.0, 725.0], ["M9", 70.0, 775.0], ["M9", 113.2, 25.0], ["M9", 113.2, 75.0], ["M9", 113.2, 125.0],
  ["M9", 113.2, 175.0], ["M9", 113.2, 225.0], ["M9", 113.2, 275.0], ["M9", 113.2, 325.0], ["M9", 113.2, 375.0],
  ["M9", 113.2, 425.0], ["M9", 113.2, 475.0], ["M9", 113.2, 525.0], ["M9", 113.2, 575.0], ["M9", 113.2, 625.0],
  ["M9", 113.2, 675.0], ["M9", 113.2, 725.0], ["M9", 113.2, 775.0], ["M9", 156.4, 25.0], ["M9", 156.4, 75.0],
  ["M9", 156.4, 125.0], ["M9", 156.4, 175.0], ["M9", 156.4, 225.0], ["M9", 156.4, 275.0], ["M9", 156.4, 325.0],
  ["M9", 156.4, 375.0], ["M9", 156.4, 425.0], ["M9", 156.4, 475.0], ["M9", 156.4, 525.0], ["M9", 156.4, 575.0],
  ["M9", 156.4, 625.0], ["M9", 156.4, 675.0], ["M9", 156.4, 725.0], ["M9", 156.4, 775.0], ["M9", 199.6, 25.0],
  ["M9", 199.6, 75.0], ["M9", 199.6, 125.0], ["M9", 199.6, 175.0], ["M9", 199.6, 225.0], ["M9", 199.6, 275.0],
  ["M9", 199.6, 325.0], ["M9", 199.6, 375.0], ["M9", 199.6, 425.0], ["M9", 199.6, 475.0], ["M9", 199.6, 525.0],
  ["M9", 199.6, 575.0], ["M9", 199.6, 625.0], ["M9", 199.6, 675.0], ["M9", 199.6, 725.0], ["M9", 199.6, 775.0],
  ["M9", 242.8, 25.0], ["M9", 242.8, 75.0], ["M9", 242.8, 125.0], ["M9", 242.8, 175.0], ["M9", 242.8, 225.0],
  ["M9", 242.8, 275.0], ["M9", 242.8, 325.0], ["M9", 242.8, 375.0], ["M9", 242.8, 425.0], ["M9", 242.8, 475.0],
  ["M9", 242.8, 525.0], ["M9", 242.8, 575.0], ["M9", 242.8, 625.0], ["M9", 242.8, 675.0], ["M9", 242.8, 725.0],
  ["M9", 242.8, 775.0],
]

# AHB crossing
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.req"]
to = ["core_regs.req_sync.meta"]
reason = "the four-phase request, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_regs.ack"]
to = ["ahb_slave.ack_sync.meta"]
reason = "the four-phase acknowledge, two flops in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.rst_out_n"]
to = ["ahb_slave.core_reset_view.meta"]
reason = "the core reset as the fabric sees it, two flops in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.req_address", "ahb_slave.req_write", "ahb_slave.req_wdata"]
reason = "the request, held stable while req is high and loaded by the core only after req_sync"

[[crossing]]
scheme = "qualified"
from = ["core_regs.response", "core_regs.response_error"]
reason = "the response, held stable while ack is high and taken by the fabric only after ack_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous by the specification, each into a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are scan flops of their own domain's chain, and the tester holds both resets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops in the floorplan and stitches chains 16 to 19 after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the interface ignores the burst type and protection, and tells IDLE from BUSY by htrans[1] alone"

[[fault]]
name = "sram_facing_away"
build = "printf 'read_db build/srq_top/results/asap7/srq_top/base/3_3_place_gp.odb\\nforeach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq \"fakeram7_128x64\"} { $inst setPlacementStatus PLACED ; $inst setOrient R0 ; break } }\\nwrite_db build/srq_top/results/asap7/srq_top/base/3_3_place_gp.odb\\n' > build/srq_top/fault_sram.tcl && openroad -no_init -exit build/srq_top/fault_sram.tcl"
command = "python3 scripts/check_top_floorplan.py --odb build/srq_top/results/asap7/srq_top/base/3_3_place_gp.odb"
says = "has its pins on its west edge"
needs = ["build/srq_top/results/asap7/srq_top/base/3_3_place_gp.odb"]
