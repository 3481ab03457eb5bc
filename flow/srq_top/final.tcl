# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets named like an instance
# The macro clock chains give each buffer and its output net one name, and a
# Verilog module keeps one namespace for both, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 963 "$renamed nets renamed apart from instances of the same name"
