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
odb = "build/srq_top/results/asap7/srq_top/eco/6_final.odb"
gds = "build/srq_top/results/asap7/srq_top/eco/6_final.gds"

# The scan ports carry data only in shift. In func the chain inputs get a
# tenth of their chain's period outside, the chain outputs a fiftieth, since
# nothing reads them in func, and scan_en half of the period, as the
# constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 2]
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

# Feed points at the bumps: one bump every 43.2 um across the die on each
# rail, on every fourth M9 strap of it (the straps stand every 10.8 um from
# x = 2.0 for VDD and 5.2 for VSS on the 253.8 x 818.6 um die), and every
# 50 um up the die. Each bump is taken as a
# 16 um pad over its strap, given as four points 4 um apart along the strap.
# The chip's bump map replaces them when it is known.
[power]
mode = "func"
sources.VDD = [
  ["M9", 2.0, 19.0], ["M9", 2.0, 23.0], ["M9", 2.0, 27.0], ["M9", 2.0, 31.0],
  ["M9", 2.0, 69.0], ["M9", 2.0, 73.0], ["M9", 2.0, 77.0], ["M9", 2.0, 81.0],
  ["M9", 2.0, 119.0], ["M9", 2.0, 123.0], ["M9", 2.0, 127.0], ["M9", 2.0, 131.0],
  ["M9", 2.0, 169.0], ["M9", 2.0, 173.0], ["M9", 2.0, 177.0], ["M9", 2.0, 181.0],
  ["M9", 2.0, 219.0], ["M9", 2.0, 223.0], ["M9", 2.0, 227.0], ["M9", 2.0, 231.0],
  ["M9", 2.0, 269.0], ["M9", 2.0, 273.0], ["M9", 2.0, 277.0], ["M9", 2.0, 281.0],
  ["M9", 2.0, 319.0], ["M9", 2.0, 323.0], ["M9", 2.0, 327.0], ["M9", 2.0, 331.0],
  ["M9", 2.0, 369.0], ["M9", 2.0, 373.0], ["M9", 2.0, 377.0], ["M9", 2.0, 381.0],
  ["M9", 2.0, 419.0], ["M9", 2.0, 423.0], ["M9", 2.0, 427.0], ["M9", 2.0, 431.0],
  ["M9", 2.0, 469.0], ["M9", 2.0, 473.0], ["M9", 2.0, 477.0], ["M9", 2.0, 481.0],
  ["M9", 2.0, 519.0], ["M9", 2.0, 523.0], ["M9", 2.0, 527.0], ["M9", 2.0, 531.0],
  ["M9", 2.0, 569.0], ["M9", 2.0, 573.0], ["M9", 2.0, 577.0], ["M9", 2.0, 581.0],
  ["M9", 2.0, 619.0], ["M9", 2.0, 623.0], ["M9", 2.0, 627.0], ["M9", 2.0, 631.0],
  ["M9", 2.0, 669.0], ["M9", 2.0, 673.0], ["M9", 2.0, 677.0], ["M9", 2.0, 681.0],
  ["M9", 2.0, 719.0], ["M9", 2.0, 723.0], ["M9", 2.0, 727.0], ["M9", 2.0, 731.0],
  ["M9", 2.0, 769.0], ["M9", 2.0, 773.0], ["M9", 2.0, 777.0], ["M9", 2.0, 781.0],
  ["M9", 45.2, 19.0], ["M9", 45.2, 23.0], ["M9", 45.2, 27.0], ["M9", 45.2, 31.0],
  ["M9", 45.2, 69.0], ["M9", 45.2, 73.0], ["M9", 45.2, 77.0], ["M9", 45.2, 81.0],
  ["M9", 45.2, 119.0], ["M9", 45.2, 123.0], ["M9", 45.2, 127.0], ["M9", 45.2, 131.0],
  ["M9", 45.2, 169.0], ["M9", 45.2, 173.0], ["M9", 45.2, 177.0], ["M9", 45.2, 181.0],
  ["M9", 45.2, 219.0], ["M9", 45.2, 223.0], ["M9", 45.2, 227.0], ["M9", 45.2, 231.0],
  ["M9", 45.2, 269.0], ["M9", 45.2, 273.0], ["M9", 45.2, 277.0], ["M9", 45.2, 281.0],
  ["M9", 45.2, 319.0], ["M9", 45.2, 323.0], ["M9", 45.2, 327.0], ["M9", 45.2, 331.0],
  ["M9", 45.2, 369.0], ["M9", 45.2, 373.0], ["M9", 45.2, 377.0], ["M9", 45.2, 381.0],
  ["M9", 45.2, 419.0], ["M9", 45.2, 423.0], ["M9", 45.2, 427.0], ["M9", 45.2, 431.0],
  ["M9", 45.2, 469.0], ["M9", 45.2, 473.0], ["M9", 45.2, 477.0], ["M9", 45.2, 481.0],
  ["M9", 45.2, 519.0], ["M9", 45.2, 523.0], ["M9", 45.2, 527.0], ["M9", 45.2, 531.0],
  ["M9", 45.2, 569.0], ["M9", 45.2, 573.0], ["M9", 45.2, 577.0], ["M9", 45.2, 581.0],
  ["M9", 45.2, 619.0], ["M9", 45.2, 623.0], ["M9", 45.2, 627.0], ["M9", 45.2, 631.0],
  ["M9", 45.2, 669.0], ["M9", 45.2, 673.0], ["M9", 45.2, 677.0], ["M9", 45.2, 681.0],
  ["M9", 45.2, 719.0], ["M9", 45.2, 723.0], ["M9", 45.2, 727.0], ["M9", 45.2, 731.0],
  ["M9", 45.2, 769.0], ["M9", 45.2, 773.0], ["M9", 45.2, 777.0], ["M9", 45.2, 781.0],
  ["M9", 88.4, 19.0], ["M9", 88.4, 23.0], ["M9", 88.4, 27.0], ["M9", 88.4, 31.0],
  ["M9", 88.4, 69.0], ["M9", 88.4, 73.0], ["M9", 88.4, 77.0], ["M9", 88.4, 81.0],
  ["M9", 88.4, 119.0], ["M9", 88.4, 123.0], ["M9", 88.4, 127.0], ["M9", 88.4, 131.0],
  ["M9", 88.4, 169.0], ["M9", 88.4, 173.0], ["M9", 88.4, 177.0], ["M9", 88.4, 181.0],
  ["M9", 88.4, 219.0], ["M9", 88.4, 223.0], ["M9", 88.4, 227.0], ["M9", 88.4, 231.0],
  ["M9", 88.4, 269.0], ["M9", 88.4, 273.0], ["M9", 88.4, 277.0], ["M9", 88.4, 281.0],
  ["M9", 88.4, 319.0], ["M9", 88.4, 323.0], ["M9", 88.4, 327.0], ["M9", 88.4, 331.0],
  ["M9", 88.4, 369.0], ["M9", 88.4, 373.0], ["M9", 88.4, 377.0], ["M9", 88.4, 381.0],
  ["M9", 88.4, 419.0], ["M9", 88.4, 423.0], ["M9", 88.4, 427.0], ["M9", 88.4, 431.0],
  ["M9", 88.4, 469.0], ["M9", 88.4, 473.0], ["M9", 88.4, 477.0], ["M9", 88.4, 481.0],
  ["M9", 88.4, 519.0], ["M9", 88.4, 523.0], ["M9", 88.4, 527.0], ["M9", 88.4, 531.0],
  ["M9", 88.4, 569.0], ["M9", 88.4, 573.0], ["M9", 88.4, 577.0], ["M9", 88.4, 581.0],
  ["M9", 88.4, 619.0], ["M9", 88.4, 623.0], ["M9", 88.4, 627.0], ["M9", 88.4, 631.0],
  ["M9", 88.4, 669.0], ["M9", 88.4, 673.0], ["M9", 88.4, 677.0], ["M9", 88.4, 681.0],
  ["M9", 88.4, 719.0], ["M9", 88.4, 723.0], ["M9", 88.4, 727.0], ["M9", 88.4, 731.0],
  ["M9", 88.4, 769.0], ["M9", 88.4, 773.0], ["M9", 88.4, 777.0], ["M9", 88.4, 781.0],
  ["M9", 131.6, 19.0], ["M9", 131.6, 23.0], ["M9", 131.6, 27.0], ["M9", 131.6, 31.0],
  ["M9", 131.6, 69.0], ["M9", 131.6, 73.0], ["M9", 131.6, 77.0], ["M9", 131.6, 81.0],
  ["M9", 131.6, 119.0], ["M9", 131.6, 123.0], ["M9", 131.6, 127.0], ["M9", 131.6, 131.0],
  ["M9", 131.6, 169.0], ["M9", 131.6, 173.0], ["M9", 131.6, 177.0], ["M9", 131.6, 181.0],
  ["M9", 131.6, 219.0], ["M9", 131.6, 223.0], ["M9", 131.6, 227.0], ["M9", 131.6, 231.0],
  ["M9", 131.6, 269.0], ["M9", 131.6, 273.0], ["M9", 131.6, 277.0], ["M9", 131.6, 281.0],
  ["M9", 131.6, 319.0], ["M9", 131.6, 323.0], ["M9", 131.6, 327.0], ["M9", 131.6, 331.0],
  ["M9", 131.6, 369.0], ["M9", 131.6, 373.0], ["M9", 131.6, 377.0], ["M9", 131.6, 381.0],
  ["M9", 131.6, 419.0], ["M9", 131.6, 423.0], ["M9", 131.6, 427.0], ["M9", 131.6, 431.0],
  ["M9", 131.6, 469.0], ["M9", 131.6, 473.0], ["M9", 131.6, 477.0], ["M9", 131.6, 481.0],
  ["M9", 131.6, 519.0], ["M9", 131.6, 523.0], ["M9", 131.6, 527.0], ["M9", 131.6, 531.0],
  ["M9", 131.6, 569.0], ["M9", 131.6, 573.0], ["M9", 131.6, 577.0], ["M9", 131.6, 581.0],
  ["M9", 131.6, 619.0], ["M9", 131.6, 623.0], ["M9", 131.6, 627.0], ["M9", 131.6, 631.0],
  ["M9", 131.6, 669.0], ["M9", 131.6, 673.0], ["M9", 131.6, 677.0], ["M9", 131.6, 681.0],
  ["M9", 131.6, 719.0], ["M9", 131.6, 723.0], ["M9", 131.6, 727.0], ["M9", 131.6, 731.0],
  ["M9", 131.6, 769.0], ["M9", 131.6, 773.0], ["M9", 131.6, 777.0], ["M9", 131.6, 781.0],
  ["M9", 174.8, 19.0], ["M9", 174.8, 23.0], ["M9", 174.8, 27.0], ["M9", 174.8, 31.0],
  ["M9", 174.8, 69.0], ["M9", 174.8, 73.0], ["M9", 174.8, 77.0], ["M9", 174.8, 81.0],
  ["M9", 174.8, 119.0], ["M9", 174.8, 123.0], ["M9", 174.8, 127.0], ["M9", 174.8, 131.0],
  ["M9", 174.8, 169.0], ["M9", 174.8, 173.0], ["M9", 174.8, 177.0], ["M9", 174.8, 181.0],
  ["M9", 174.8, 219.0], ["M9", 174.8, 223.0], ["M9", 174.8, 227.0], ["M9", 174.8, 231.0],
  ["M9", 174.8, 269.0], ["M9", 174.8, 273.0], ["M9", 174.8, 277.0], ["M9", 174.8, 281.0],
  ["M9", 174.8, 319.0], ["M9", 174.8, 323.0], ["M9", 174.8, 327.0], ["M9", 174.8, 331.0],
  ["M9", 174.8, 369.0], ["M9", 174.8, 373.0], ["M9", 174.8, 377.0], ["M9", 174.8, 381.0],
  ["M9", 174.8, 419.0], ["M9", 174.8, 423.0], ["M9", 174.8, 427.0], ["M9", 174.8, 431.0],
  ["M9", 174.8, 469.0], ["M9", 174.8, 473.0], ["M9", 174.8, 477.0], ["M9", 174.8, 481.0],
  ["M9", 174.8, 519.0], ["M9", 174.8, 523.0], ["M9", 174.8, 527.0], ["M9", 174.8, 531.0],
  ["M9", 174.8, 569.0], ["M9", 174.8, 573.0], ["M9", 174.8, 577.0], ["M9", 174.8, 581.0],
  ["M9", 174.8, 619.0], ["M9", 174.8, 623.0], ["M9", 174.8, 627.0], ["M9", 174.8, 631.0],
  ["M9", 174.8, 669.0], ["M9", 174.8, 673.0], ["M9", 174.8, 677.0], ["M9", 174.8, 681.0],
  ["M9", 174.8, 719.0], ["M9", 174.8, 723.0], ["M9", 174.8, 727.0], ["M9", 174.8, 731.0],
  ["M9", 174.8, 769.0], ["M9", 174.8, 773.0], ["M9", 174.8, 777.0], ["M9", 174.8, 781.0],
  ["M9", 218.0, 19.0], ["M9", 218.0, 23.0], ["M9", 218.0, 27.0], ["M9", 218.0, 31.0],
  ["M9", 218.0, 69.0], ["M9", 218.0, 73.0], ["M9", 218.0, 77.0], ["M9", 218.0, 81.0],
  ["M9", 218.0, 119.0], ["M9", 218.0, 123.0], ["M9", 218.0, 127.0], ["M9", 218.0, 131.0],
  ["M9", 218.0, 169.0], ["M9", 218.0, 173.0], ["M9", 218.0, 177.0], ["M9", 218.0, 181.0],
  ["M9", 218.0, 219.0], ["M9", 218.0, 223.0], ["M9", 218.0, 227.0], ["M9", 218.0, 231.0],
  ["M9", 218.0, 269.0], ["M9", 218.0, 273.0], ["M9", 218.0, 277.0], ["M9", 218.0, 281.0],
  ["M9", 218.0, 319.0], ["M9", 218.0, 323.0], ["M9", 218.0, 327.0], ["M9", 218.0, 331.0],
  ["M9", 218.0, 369.0], ["M9", 218.0, 373.0], ["M9", 218.0, 377.0], ["M9", 218.0, 381.0],
  ["M9", 218.0, 419.0], ["M9", 218.0, 423.0], ["M9", 218.0, 427.0], ["M9", 218.0, 431.0],
  ["M9", 218.0, 469.0], ["M9", 218.0, 473.0], ["M9", 218.0, 477.0], ["M9", 218.0, 481.0],
  ["M9", 218.0, 519.0], ["M9", 218.0, 523.0], ["M9", 218.0, 527.0], ["M9", 218.0, 531.0],
  ["M9", 218.0, 569.0], ["M9", 218.0, 573.0], ["M9", 218.0, 577.0], ["M9", 218.0, 581.0],
  ["M9", 218.0, 619.0], ["M9", 218.0, 623.0], ["M9", 218.0, 627.0], ["M9", 218.0, 631.0],
  ["M9", 218.0, 669.0], ["M9", 218.0, 673.0], ["M9", 218.0, 677.0], ["M9", 218.0, 681.0],
  ["M9", 218.0, 719.0], ["M9", 218.0, 723.0], ["M9", 218.0, 727.0], ["M9", 218.0, 731.0],
  ["M9", 218.0, 769.0], ["M9", 218.0, 773.0], ["M9", 218.0, 777.0], ["M9", 218.0, 781.0],
]
sources.VSS = [
  ["M9", 26.8, 19.0], ["M9", 26.8, 23.0], ["M9", 26.8, 27.0], ["M9", 26.8, 31.0],
  ["M9", 26.8, 69.0], ["M9", 26.8, 73.0], ["M9", 26.8, 77.0], ["M9", 26.8, 81.0],
  ["M9", 26.8, 119.0], ["M9", 26.8, 123.0], ["M9", 26.8, 127.0], ["M9", 26.8, 131.0],
  ["M9", 26.8, 169.0], ["M9", 26.8, 173.0], ["M9", 26.8, 177.0], ["M9", 26.8, 181.0],
  ["M9", 26.8, 219.0], ["M9", 26.8, 223.0], ["M9", 26.8, 227.0], ["M9", 26.8, 231.0],
  ["M9", 26.8, 269.0], ["M9", 26.8, 273.0], ["M9", 26.8, 277.0], ["M9", 26.8, 281.0],
  ["M9", 26.8, 319.0], ["M9", 26.8, 323.0], ["M9", 26.8, 327.0], ["M9", 26.8, 331.0],
  ["M9", 26.8, 369.0], ["M9", 26.8, 373.0], ["M9", 26.8, 377.0], ["M9", 26.8, 381.0],
  ["M9", 26.8, 419.0], ["M9", 26.8, 423.0], ["M9", 26.8, 427.0], ["M9", 26.8, 431.0],
  ["M9", 26.8, 469.0], ["M9", 26.8, 473.0], ["M9", 26.8, 477.0], ["M9", 26.8, 481.0],
  ["M9", 26.8, 519.0], ["M9", 26.8, 523.0], ["M9", 26.8, 527.0], ["M9", 26.8, 531.0],
  ["M9", 26.8, 569.0], ["M9", 26.8, 573.0], ["M9", 26.8, 577.0], ["M9", 26.8, 581.0],
  ["M9", 26.8, 619.0], ["M9", 26.8, 623.0], ["M9", 26.8, 627.0], ["M9", 26.8, 631.0],
  ["M9", 26.8, 669.0], ["M9", 26.8, 673.0], ["M9", 26.8, 677.0], ["M9", 26.8, 681.0],
  ["M9", 26.8, 719.0], ["M9", 26.8, 723.0], ["M9", 26.8, 727.0], ["M9", 26.8, 731.0],
  ["M9", 26.8, 769.0], ["M9", 26.8, 773.0], ["M9", 26.8, 777.0], ["M9", 26.8, 781.0],
  ["M9", 70.0, 19.0], ["M9", 70.0, 23.0], ["M9", 70.0, 27.0], ["M9", 70.0, 31.0],
  ["M9", 70.0, 69.0], ["M9", 70.0, 73.0], ["M9", 70.0, 77.0], ["M9", 70.0, 81.0],
  ["M9", 70.0, 119.0], ["M9", 70.0, 123.0], ["M9", 70.0, 127.0], ["M9", 70.0, 131.0],
  ["M9", 70.0, 169.0], ["M9", 70.0, 173.0], ["M9", 70.0, 177.0], ["M9", 70.0, 181.0],
  ["M9", 70.0, 219.0], ["M9", 70.0, 223.0], ["M9", 70.0, 227.0], ["M9", 70.0, 231.0],
  ["M9", 70.0, 269.0], ["M9", 70.0, 273.0], ["M9", 70.0, 277.0], ["M9", 70.0, 281.0],
  ["M9", 70.0, 319.0], ["M9", 70.0, 323.0], ["M9", 70.0, 327.0], ["M9", 70.0, 331.0],
  ["M9", 70.0, 369.0], ["M9", 70.0, 373.0], ["M9", 70.0, 377.0], ["M9", 70.0, 381.0],
  ["M9", 70.0, 419.0], ["M9", 70.0, 423.0], ["M9", 70.0, 427.0], ["M9", 70.0, 431.0],
  ["M9", 70.0, 469.0], ["M9", 70.0, 473.0], ["M9", 70.0, 477.0], ["M9", 70.0, 481.0],
  ["M9", 70.0, 519.0], ["M9", 70.0, 523.0], ["M9", 70.0, 527.0], ["M9", 70.0, 531.0],
  ["M9", 70.0, 569.0], ["M9", 70.0, 573.0], ["M9", 70.0, 577.0], ["M9", 70.0, 581.0],
  ["M9", 70.0, 619.0], ["M9", 70.0, 623.0], ["M9", 70.0, 627.0], ["M9", 70.0, 631.0],
  ["M9", 70.0, 669.0], ["M9", 70.0, 673.0], ["M9", 70.0, 677.0], ["M9", 70.0, 681.0],
  ["M9", 70.0, 719.0], ["M9", 70.0, 723.0], ["M9", 70.0, 727.0], ["M9", 70.0, 731.0],
  ["M9", 70.0, 769.0], ["M9", 70.0, 773.0], ["M9", 70.0, 777.0], ["M9", 70.0, 781.0],
  ["M9", 113.2, 19.0], ["M9", 113.2, 23.0], ["M9", 113.2, 27.0], ["M9", 113.2, 31.0],
  ["M9", 113.2, 69.0], ["M9", 113.2, 73.0], ["M9", 113.2, 77.0], ["M9", 113.2, 81.0],
  ["M9", 113.2, 119.0], ["M9", 113.2, 123.0], ["M9", 113.2, 127.0], ["M9", 113.2, 131.0],
  ["M9", 113.2, 169.0], ["M9", 113.2, 173.0], ["M9", 113.2, 177.0], ["M9", 113.2, 181.0],
  ["M9", 113.2, 219.0], ["M9", 113.2, 223.0], ["M9", 113.2, 227.0], ["M9", 113.2, 231.0],
  ["M9", 113.2, 269.0], ["M9", 113.2, 273.0], ["M9", 113.2, 277.0], ["M9", 113.2, 281.0],
  ["M9", 113.2, 319.0], ["M9", 113.2, 323.0], ["M9", 113.2, 327.0], ["M9", 113.2, 331.0],
  ["M9", 113.2, 369.0], ["M9", 113.2, 373.0], ["M9", 113.2, 377.0], ["M9", 113.2, 381.0],
  ["M9", 113.2, 419.0], ["M9", 113.2, 423.0], ["M9", 113.2, 427.0], ["M9", 113.2, 431.0],
  ["M9", 113.2, 469.0], ["M9", 113.2, 473.0], ["M9", 113.2, 477.0], ["M9", 113.2, 481.0],
  ["M9", 113.2, 519.0], ["M9", 113.2, 523.0], ["M9", 113.2, 527.0], ["M9", 113.2, 531.0],
  ["M9", 113.2, 569.0], ["M9", 113.2, 573.0], ["M9", 113.2, 577.0], ["M9", 113.2, 581.0],
  ["M9", 113.2, 619.0], ["M9", 113.2, 623.0], ["M9", 113.2, 627.0], ["M9", 113.2, 631.0],
  ["M9", 113.2, 669.0], ["M9", 113.2, 673.0], ["M9", 113.2, 677.0], ["M9", 113.2, 681.0],
  ["M9", 113.2, 719.0], ["M9", 113.2, 723.0], ["M9", 113.2, 727.0], ["M9", 113.2, 731.0],
  ["M9", 113.2, 769.0], ["M9", 113.2, 773.0], ["M9", 113.2, 777.0], ["M9", 113.2, 781.0],
  ["M9", 156.4, 19.0], ["M9", 156.4, 23.0], ["M9", 156.4, 27.0], ["M9", 156.4, 31.0],
  ["M9", 156.4, 69.0], ["M9", 156.4, 73.0], ["M9", 156.4, 77.0], ["M9", 156.4, 81.0],
  ["M9", 156.4, 119.0], ["M9", 156.4, 123.0], ["M9", 156.4, 127.0], ["M9", 156.4, 131.0],
  ["M9", 156.4, 169.0], ["M9", 156.4, 173.0], ["M9", 156.4, 177.0], ["M9", 156.4, 181.0],
  ["M9", 156.4, 219.0], ["M9", 156.4, 223.0], ["M9", 156.4, 227.0], ["M9", 156.4, 231.0],
  ["M9", 156.4, 269.0], ["M9", 156.4, 273.0], ["M9", 156.4, 277.0], ["M9", 156.4, 281.0],
  ["M9", 156.4, 319.0], ["M9", 156.4, 323.0], ["M9", 156.4, 327.0], ["M9", 156.4, 331.0],
  ["M9", 156.4, 369.0], ["M9", 156.4, 373.0], ["M9", 156.4, 377.0], ["M9", 156.4, 381.0],
  ["M9", 156.4, 419.0], ["M9", 156.4, 423.0], ["M9", 156.4, 427.0], ["M9", 156.4, 431.0],
  ["M9", 156.4, 469.0], ["M9", 156.4, 473.0], ["M9", 156.4, 477.0], ["M9", 156.4, 481.0],
  ["M9", 156.4, 519.0], ["M9", 156.4, 523.0], ["M9", 156.4, 527.0], ["M9", 156.4, 531.0],
  ["M9", 156.4, 569.0], ["M9", 156.4, 573.0], ["M9", 156.4, 577.0], ["M9", 156.4, 581.0],
  ["M9", 156.4, 619.0], ["M9", 156.4, 623.0], ["M9", 156.4, 627.0], ["M9", 156.4, 631.0],
  ["M9", 156.4, 669.0], ["M9", 156.4, 673.0], ["M9", 156.4, 677.0], ["M9", 156.4, 681.0],
  ["M9", 156.4, 719.0], ["M9", 156.4, 723.0], ["M9", 156.4, 727.0], ["M9", 156.4, 731.0],
  ["M9", 156.4, 769.0], ["M9", 156.4, 773.0], ["M9", 156.4, 777.0], ["M9", 156.4, 781.0],
  ["M9", 199.6, 19.0], ["M9", 199.6, 23.0], ["M9", 199.6, 27.0], ["M9", 199.6, 31.0],
  ["M9", 199.6, 69.0], ["M9", 199.6, 73.0], ["M9", 199.6, 77.0], ["M9", 199.6, 81.0],
  ["M9", 199.6, 119.0], ["M9", 199.6, 123.0], ["M9", 199.6, 127.0], ["M9", 199.6, 131.0],
  ["M9", 199.6, 169.0], ["M9", 199.6, 173.0], ["M9", 199.6, 177.0], ["M9", 199.6, 181.0],
  ["M9", 199.6, 219.0], ["M9", 199.6, 223.0], ["M9", 199.6, 227.0], ["M9", 199.6, 231.0],
  ["M9", 199.6, 269.0], ["M9", 199.6, 273.0], ["M9", 199.6, 277.0], ["M9", 199.6, 281.0],
  ["M9", 199.6, 319.0], ["M9", 199.6, 323.0], ["M9", 199.6, 327.0], ["M9", 199.6, 331.0],
  ["M9", 199.6, 369.0], ["M9", 199.6, 373.0], ["M9", 199.6, 377.0], ["M9", 199.6, 381.0],
  ["M9", 199.6, 419.0], ["M9", 199.6, 423.0], ["M9", 199.6, 427.0], ["M9", 199.6, 431.0],
  ["M9", 199.6, 469.0], ["M9", 199.6, 473.0], ["M9", 199.6, 477.0], ["M9", 199.6, 481.0],
  ["M9", 199.6, 519.0], ["M9", 199.6, 523.0], ["M9", 199.6, 527.0], ["M9", 199.6, 531.0],
  ["M9", 199.6, 569.0], ["M9", 199.6, 573.0], ["M9", 199.6, 577.0], ["M9", 199.6, 581.0],
  ["M9", 199.6, 619.0], ["M9", 199.6, 623.0], ["M9", 199.6, 627.0], ["M9", 199.6, 631.0],
  ["M9", 199.6, 669.0], ["M9", 199.6, 673.0], ["M9", 199.6, 677.0], ["M9", 199.6, 681.0],
  ["M9", 199.6, 719.0], ["M9", 199.6, 723.0], ["M9", 199.6, 727.0], ["M9", 199.6, 731.0],
  ["M9", 199.6, 769.0], ["M9", 199.6, 773.0], ["M9", 199.6, 777.0], ["M9", 199.6, 781.0],
  ["M9", 242.8, 19.0], ["M9", 242.8, 23.0], ["M9", 242.8, 27.0], ["M9", 242.8, 31.0],
  ["M9", 242.8, 69.0], ["M9", 242.8, 73.0], ["M9", 242.8, 77.0], ["M9", 242.8, 81.0],
  ["M9", 242.8, 119.0], ["M9", 242.8, 123.0], ["M9", 242.8, 127.0], ["M9", 242.8, 131.0],
  ["M9", 242.8, 169.0], ["M9", 242.8, 173.0], ["M9", 242.8, 177.0], ["M9", 242.8, 181.0],
  ["M9", 242.8, 219.0], ["M9", 242.8, 223.0], ["M9", 242.8, 227.0], ["M9", 242.8, 231.0],
  ["M9", 242.8, 269.0], ["M9", 242.8, 273.0], ["M9", 242.8, 277.0], ["M9", 242.8, 281.0],
  ["M9", 242.8, 319.0], ["M9", 242.8, 323.0], ["M9", 242.8, 327.0], ["M9", 242.8, 331.0],
  ["M9", 242.8, 369.0], ["M9", 242.8, 373.0], ["M9", 242.8, 377.0], ["M9", 242.8, 381.0],
  ["M9", 242.8, 419.0], ["M9", 242.8, 423.0], ["M9", 242.8, 427.0], ["M9", 242.8, 431.0],
  ["M9", 242.8, 469.0], ["M9", 242.8, 473.0], ["M9", 242.8, 477.0], ["M9", 242.8, 481.0],
  ["M9", 242.8, 519.0], ["M9", 242.8, 523.0], ["M9", 242.8, 527.0], ["M9", 242.8, 531.0],
  ["M9", 242.8, 569.0], ["M9", 242.8, 573.0], ["M9", 242.8, 577.0], ["M9", 242.8, 581.0],
  ["M9", 242.8, 619.0], ["M9", 242.8, 623.0], ["M9", 242.8, 627.0], ["M9", 242.8, 631.0],
  ["M9", 242.8, 669.0], ["M9", 242.8, 673.0], ["M9", 242.8, 677.0], ["M9", 242.8, 681.0],
  ["M9", 242.8, 719.0], ["M9", 242.8, 723.0], ["M9", 242.8, 727.0], ["M9", 242.8, 731.0],
  ["M9", 242.8, 769.0], ["M9", 242.8, 773.0], ["M9", 242.8, 777.0], ["M9", 242.8, 781.0],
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

# Synthesis names the response registers after core_regs' output ports.
# Until commit 3a483cd it also merged the upper request address bits with
# transfer_key, which is loaded from the same word in the same cycle, so that
# the crossing left from transfer_key's names; since synthesis keeps its
# registers apart, transfer_key stays in the fabric domain and is not listed.
[[crossing]]
scheme = "qualified"
from = ["ahb_slave.req_address", "ahb_slave.req_write", "ahb_slave.req_wdata"]
reason = "the request, held stable while req is high and loaded by the core only after req_sync"

[[crossing]]
scheme = "qualified"
from = ["core_regs.resp_rdata", "core_regs.resp_error"]
reason = "the response, held stable while ack is high and taken by the fabric only after ack_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous by the specification, each into a two-flop reset synchronizer"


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
