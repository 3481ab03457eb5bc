source $::env(SRQ_TOP_FLOW)/scan.tcl

# ORFS skips this placement when every pin is placed, as here. A quick one
# without timing gives the flops the places that the chains follow, so that
# the timing-driven placement and its repair see the stitched chains. With
# -skip_io it diverged (GPL-0305), so the placed pins are kept in.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)

# scan chains
# The top's core flops form chains 16 to 18 and its fabric flops chain 19. A
# synchronizer's first stage never ends a chain.
set chains [stitch_domain_chains {{core_clk {16 17 18}} {fabric_clk {19}}} {*.meta\$*}]
write_scan_report $::env(REPORTS_DIR)/3_scan_chains.txt $chains
