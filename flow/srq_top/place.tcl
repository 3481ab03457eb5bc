set block [ord::get_db_block]

# port buffers into the strips
# Each IQ and LLR port buffer moves beside its pin, in the strip between the
# tile column and the die edge.
set strip [expr {round($::env(SRQ_STRIP_WIDTH) * [$block getDbUnitsPerMicron])}]
set die_width [[$block getDieArea] xMax]
set moved 0
foreach term [$block getBTerms] {
  if {![regexp {^(iq|llr)_} [$term getName]]} continue
  set box [$term getBBox]
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCoreAutoPlaceable] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] == 0 ? $strip / 2 - $width / 2 : $die_width - $strip / 2 - $width / 2}]
    $inst setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
}
utl::info FLW 940 "$moved port buffers moved into the strips"

# supplies of the buffers that placement added
global_connect

# scan enable tree (enable_tree.tcl): leaves of at most 32 pins, then
# groups of at most 8 buffers
source $::env(SRQ_TOP_FLOW)/enable_tree.tcl
build_enable_tree scan_en BUFx12f_ASAP7_75t_R 32 8

# repair with ideal clocks
# Slews, capacitances and setup are repaired on the global placement, before
# the tree, as the stock flow leaves to the stage after it. The placed worst
# slack was -103.5 ps without this (top_place_2), with the worst paths in
# the register file's decay field, the AHB read data and the M-step, all
# inside the spine's logic column. Hold waits for the tree. Legalization
# follows in the next stage. Slews get the later stages' margin here too:
# a buffer that this repair put 125 um from its AND2 driver (place13820)
# was the one slew over the limit once routed (323.9 ps, top_route_3).
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
global_connect
