source $::env(PLATFORM_TCL)

# One corner a session. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# constraints without the port drivers, after the tree
# scan_en is left free, as in the flow after the tree, so that the view
# carries its setup and hold at the block's scan_en pin. Without them the top
# buffered the enable by load alone, and flat timing found it reaching the
# tiles' clock gates 5.5 ns after its port in shift, and 148 ps early for
# hold (top_route_1). Sign-off holds scan_en by case analysis in both modes,
# so these arcs time nothing there.
set ::env(SRQ_VIEWS) 1
set ::env(SRQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
