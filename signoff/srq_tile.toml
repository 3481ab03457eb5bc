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

[power]
mode = "func"
workload = "test=workload"
# Feed points where the top's M7 straps cross the tile's M6 straps: one strap
# of each rail every 12.288 um (eight periods of 24 M7 tracks), VSS half a
# pitch after VDD. The tile's place at the top moves them along the straps by
# less than one pitch.
sources.VDD = [
  ["M6", 4.0, 1.977], ["M6", 16.288, 1.977], ["M6", 28.576, 1.977], ["M6", 40.864, 1.977], ["M6", 53.152, 1.977], ["M6", 65.44, 1.977], ["M6", 77.728, 1.977], ["M6", 90.016, 1.977],
  ["M6", 4.0, 7.377], ["M6", 16.288, 7.377], ["M6", 28.576, 7.377], ["M6", 40.864, 7.377], ["M6", 53.152, 7.377], ["M6", 65.44, 7.377], ["M6", 77.728, 7.377], ["M6", 90.016, 7.377],
  ["M6", 4.0, 12.777], ["M6", 16.288, 12.777], ["M6", 28.576, 12.777], ["M6", 40.864, 12.777], ["M6", 53.152, 12.777], ["M6", 65.44, 12.777], ["M6", 77.728, 12.777], ["M6", 90.016, 12.777],
  ["M6", 4.0, 18.177], ["M6", 16.288, 18.177], ["M6", 28.576, 18.177], ["M6", 40.864, 18.177], ["M6", 53.152, 18.177], ["M6", 65.44, 18.177], ["M6", 77.728, 18.177], ["M6", 90.016, 18.177],
  ["M6", 4.0, 23.577], ["M6", 16.288, 23.577], ["M6", 28.576, 23.577], ["M6", 40.864, 23.577], ["M6", 53.152, 23.577], ["M6", 65.44, 23.577], ["M6", 77.728, 23.577], ["M6", 90.016, 23.577],
  ["M6", 4.0, 28.977], ["M6", 16.288, 28.977], ["M6", 28.576, 28.977], ["M6", 40.864, 28.977], ["M6", 53.152, 28.977], ["M6", 65.44, 28.977], ["M6", 77.728, 28.977], ["M6", 90.016, 28.977],
  ["M6", 4.0, 34.377], ["M6", 16.288, 34.377], ["M6", 28.576, 34.377], ["M6", 40.864, 34.377], ["M6", 53.152, 34.377], ["M6", 65.44, 34.377], ["M6", 77.728, 34.377], ["M6", 90.016, 34.377],
  ["M6", 4.0, 39.777], ["M6", 16.288, 39.777], ["M6", 28.576, 39.777], ["M6", 40.864, 39.777], ["M6", 53.152, 39.777], ["M6", 65.44, 39.777], ["M6", 77.728, 39.777], ["M6", 90.016, 39.777],
  ["M6", 4.0, 45.177], ["M6", 16.288, 45.177], ["M6", 28.576, 45.177], ["M6", 40.864, 45.177], ["M6", 53.152, 45.177], ["M6", 65.44, 45.177], ["M6", 77.728, 45.177], ["M6", 90.016, 45.177],
  ["M6", 4.0, 50.577], ["M6", 16.288, 50.577], ["M6", 28.576, 50.577], ["M6", 40.864, 50.577], ["M6", 53.152, 50.577], ["M6", 65.44, 50.577], ["M6", 77.728, 50.577], ["M6", 90.016, 50.577],
  ["M6", 4.0, 55.977], ["M6", 16.288, 55.977], ["M6", 28.576, 55.977], ["M6", 40.864, 55.977], ["M6", 53.152, 55.977], ["M6", 65.44, 55.977], ["M6", 77.728, 55.977], ["M6", 90.016, 55.977],
  ["M6", 4.0, 61.377], ["M6", 16.288, 61.377], ["M6", 28.576, 61.377], ["M6", 40.864, 61.377], ["M6", 53.152, 61.377], ["M6", 65.44, 61.377], ["M6", 77.728, 61.377], ["M6", 90.016, 61.377],
  ["M6", 4.0, 66.777], ["M6", 16.288, 66.777], ["M6", 28.576, 66.777], ["M6", 40.864, 66.777], ["M6", 53.152, 66.777], ["M6", 65.44, 66.777], ["M6", 77.728, 66.777], ["M6", 90.016, 66.777],
  ["M6", 4.0, 72.177], ["M6", 16.288, 72.177], ["M6", 28.576, 72.177], ["M6", 40.864, 72.177], ["M6", 53.152, 72.177], ["M6", 65.44, 72.177], ["M6", 77.728, 72.177], ["M6", 90.016, 72.177],
  ["M6", 4.0, 77.577], ["M6", 16.288, 77.577], ["M6", 28.576, 77.577], ["M6", 40.864, 77.577], ["M6", 53.152, 77.577], ["M6", 65.44, 77.577], ["M6", 77.728, 77.577], ["M6", 90.016, 77.577],
  ["M6", 4.0, 82.977], ["M6", 16.288, 82.977], ["M6", 28.576, 82.977], ["M6", 40.864, 82.977], ["M6", 53.152, 82.977], ["M6", 65.44, 82.977], ["M6", 77.728, 82.977], ["M6", 90.016, 82.977],
  ["M6", 4.0, 88.377], ["M6", 16.288, 88.377], ["M6", 28.576, 88.377], ["M6", 40.864, 88.377], ["M6", 53.152, 88.377], ["M6", 65.44, 88.377], ["M6", 77.728, 88.377], ["M6", 90.016, 88.377],
]
sources.VSS = [
  ["M6", 10.144, 1.593], ["M6", 22.432, 1.593], ["M6", 34.72, 1.593], ["M6", 47.008, 1.593], ["M6", 59.296, 1.593], ["M6", 71.584, 1.593], ["M6", 83.872, 1.593],
  ["M6", 10.144, 6.993], ["M6", 22.432, 6.993], ["M6", 34.72, 6.993], ["M6", 47.008, 6.993], ["M6", 59.296, 6.993], ["M6", 71.584, 6.993], ["M6", 83.872, 6.993],
  ["M6", 10.144, 12.393], ["M6", 22.432, 12.393], ["M6", 34.72, 12.393], ["M6", 47.008, 12.393], ["M6", 59.296, 12.393], ["M6", 71.584, 12.393], ["M6", 83.872, 12.393],
  ["M6", 10.144, 17.793], ["M6", 22.432, 17.793], ["M6", 34.72, 17.793], ["M6", 47.008, 17.793], ["M6", 59.296, 17.793], ["M6", 71.584, 17.793], ["M6", 83.872, 17.793],
  ["M6", 10.144, 23.193], ["M6", 22.432, 23.193], ["M6", 34.72, 23.193], ["M6", 47.008, 23.193], ["M6", 59.296, 23.193], ["M6", 71.584, 23.193], ["M6", 83.872, 23.193],
  ["M6", 10.144, 28.593], ["M6", 22.432, 28.593], ["M6", 34.72, 28.593], ["M6", 47.008, 28.593], ["M6", 59.296, 28.593], ["M6", 71.584, 28.593], ["M6", 83.872, 28.593],
  ["M6", 10.144, 33.993], ["M6", 22.432, 33.993], ["M6", 34.72, 33.993], ["M6", 47.008, 33.993], ["M6", 59.296, 33.993], ["M6", 71.584, 33.993], ["M6", 83.872, 33.993],
  ["M6", 10.144, 39.393], ["M6", 22.432, 39.393], ["M6", 34.72, 39.393], ["M6", 47.008, 39.393], ["M6", 59.296, 39.393], ["M6", 71.584, 39.393], ["M6", 83.872, 39.393],
  ["M6", 10.144, 44.793], ["M6", 22.432, 44.793], ["M6", 34.72, 44.793], ["M6", 47.008, 44.793], ["M6", 59.296, 44.793], ["M6", 71.584, 44.793], ["M6", 83.872, 44.793],
  ["M6", 10.144, 50.193], ["M6", 22.432, 50.193], ["M6", 34.72, 50.193], ["M6", 47.008, 50.193], ["M6", 59.296, 50.193], ["M6", 71.584, 50.193], ["M6", 83.872, 50.193],
  ["M6", 10.144, 55.593], ["M6", 22.432, 55.593], ["M6", 34.72, 55.593], ["M6", 47.008, 55.593], ["M6", 59.296, 55.593], ["M6", 71.584, 55.593], ["M6", 83.872, 55.593],
  ["M6", 10.144, 60.993], ["M6", 22.432, 60.993], ["M6", 34.72, 60.993], ["M6", 47.008, 60.993], ["M6", 59.296, 60.993], ["M6", 71.584, 60.993], ["M6", 83.872, 60.993],
  ["M6", 10.144, 66.393], ["M6", 22.432, 66.393], ["M6", 34.72, 66.393], ["M6", 47.008, 66.393], ["M6", 59.296, 66.393], ["M6", 71.584, 66.393], ["M6", 83.872, 66.393],
  ["M6", 10.144, 71.793], ["M6", 22.432, 71.793], ["M6", 34.72, 71.793], ["M6", 47.008, 71.793], ["M6", 59.296, 71.793], ["M6", 71.584, 71.793], ["M6", 83.872, 71.793],
  ["M6", 10.144, 77.193], ["M6", 22.432, 77.193], ["M6", 34.72, 77.193], ["M6", 47.008, 77.193], ["M6", 59.296, 77.193], ["M6", 71.584, 77.193], ["M6", 83.872, 77.193],
  ["M6", 10.144, 82.593], ["M6", 22.432, 82.593], ["M6", 34.72, 82.593], ["M6", 47.008, 82.593], ["M6", 59.296, 82.593], ["M6", 71.584, 82.593], ["M6", 83.872, 82.593],
  ["M6", 10.144, 87.993], ["M6", 22.432, 87.993], ["M6", 34.72, 87.993], ["M6", 47.008, 87.993], ["M6", 59.296, 87.993], ["M6", 71.584, 87.993], ["M6", 83.872, 87.993],
]

[[fault]]
name = "iq_pin_on_east_edge"
build = "make tile-fault-pin-side"
command = "openroad -exit -no_init -python scripts/check_tile_floorplan.py --placed build/srq_tile/results/asap7/srq_tile/base/3_3_place_gp.def"
says = "iq_i[0] is on the east edge"
needs = ["build/srq_tile/results/asap7/srq_tile/base/3_3_place_gp.def", "build/srq_tile/results/asap7/srq_tile/base/2_floorplan.odb"]

[[fault]]
patch = "tests/faults/tile_valid_reset.patch"
command = "make fourstate-tile"
says = "FOURSTATE FAIL srq_tile"
