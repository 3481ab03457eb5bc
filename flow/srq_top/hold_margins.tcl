# Hold margins of the flow alone, on top of the constraints' 8 ps
# Flat timing of top_route_1 (make flat-timing, both levels' netlists and
# parasitics) read hold at FF worse than the top did through the tile's
# views: -21.9 ps from the tiles' shot outputs into the spine stages' shot
# registers, and -7.5 ps from the IQ ports into the tiles' sample registers.
# Where the top times against the tile's view, the flow repairs hold to these
# wider margins. Pin uncertainty replaces the clock's for these pins; the
# constraints that sign-off reads are unchanged.
set shot_clocks [get_pins -quiet {*stage.shot_data_out*/CLK *stage.shot_valid_out*/CLK}]
set tile_clocks [get_pins -quiet {*.tile/core_clk}]
if {[llength $shot_clocks] == 0 || [llength $tile_clocks] == 0} {
  utl::error FLW 965 "hold margins: no spine shot register or tile clock pin found"
}
set_clock_uncertainty -hold 33 $shot_clocks
set_clock_uncertainty -hold 18 $tile_clocks
utl::info FLW 966 "hold margins on [llength $shot_clocks] shot register and [llength $tile_clocks] tile clock pins"
