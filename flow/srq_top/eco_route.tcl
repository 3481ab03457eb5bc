source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]

# every signal wire out, the guides kept
# Routed incrementally, the changed nets stopped the router three times with
# DRT-1231, each time on the scan-enable pin of a flop whose net it had not
# been given and had ripped up beside the new wires. All signal nets are
# routed again along their global routes.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 978 "ECO route: wires of $destroyed nets taken out"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# parasitics for the swaps
# The extraction rewrites the session's wires (26,392 M2 min-area misses at
# sign-off on top_route_4, whose database was written after it), so the
# routed database is written first and this session ends here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
