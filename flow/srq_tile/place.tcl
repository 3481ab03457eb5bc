# buffers from placement and repair join the supply nets
global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
