source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]

# Only the nets whose pins the patch changed have lost their wires. A router
# stop with DRT-1231 names pins of nets that it was not given, which the
# retry routes again as well (ECO_RETRY_LOG holds the lines of earlier tries).
# With ECO_ROUTE_ALL set, every signal net is routed again along its global
# route, as the 1.0 ECO did.
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    incr destroyed [destroy_wire $net]
  }
  utl::info FLW 967 "ECO route: every signal net, wires of $destroyed nets taken out"
} elseif {[info exists ::env(ECO_RETRY_LOG)] && [file exists $::env(ECO_RETRY_LOG)]} {
  set nets [dict create]
  set log [open $::env(ECO_RETRY_LOG)]
  foreach line [split [read $log] "\n"] {
    foreach word [regexp -all -inline {[^\s,;()']+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
  }
  close $log
  if {![dict size $nets]} {
    utl::error FLW 968 "ECO route: the router's stop names no net or pin of this database"
  }
  global_route -start_incremental
  set destroyed 0
  dict for {name net} $nets {
    incr destroyed [destroy_wire $net]
    puts "eco route: $name again"
  }
  global_route -end_incremental
  utl::info FLW 969 "ECO route: [dict size $nets] nets named by the router's stops, wires of $destroyed destroyed"
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# parasitics for the swaps, in a session that ends here, because the
# extraction rewrites the session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
