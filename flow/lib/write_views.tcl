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
set ::env(SRQ_VIEWS) 1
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
