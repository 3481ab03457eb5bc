include = "signoff/srq_tile.limits.toml"
design = "designs/srq_tile.json"

[files]
synth = "build/srq_tile/results/asap7/srq_tile/base/1_2_yosys.v"
odb = "build/srq_tile/results/asap7/srq_tile/base/6_final.odb"
gds = "build/srq_tile/results/asap7/srq_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srq_tile.shift.sdc"]

# budgets derived in the specification's timing budgets
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.390]           # 563 ps at the top, less 40 ps of strip buffer and wire
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.510]          # the top's 470 ps plus its strip buffer and wire
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_pct = [0, 50]               # registered on both sides at the spine stage
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "shot_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "round_end*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]               # the neighbouring tile's chain, through the spine stage
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = false

[[timing.port]]
name = "*"                        # the clock port's driver
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches the chains after the first placement"

[[fault]]
name = "iq_pin_on_east_edge"
build = "make tile-fault-pin-side"
command = "openroad -exit -no_init -python scripts/check_tile_floorplan.py --placed build/srq_tile/results/asap7/srq_tile/base/3_3_place_gp.def"
says = "iq_i[0] is on the east edge"
needs = ["build/srq_tile/results/asap7/srq_tile/base/3_3_place_gp.def", "build/srq_tile/results/asap7/srq_tile/base/2_floorplan.odb"]
