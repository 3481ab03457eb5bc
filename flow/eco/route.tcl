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

# The router reroutes every regular net that has a global route, and 1.0's
# final database keeps the guides of all of them: on 1.0's unchanged tile its
# first pass then read 431 spacing violations in released wires
# (runs/tile_eco_1.rst). Outside the route of every net, each net that still
# has its wires is held: its shapes become special wiring, which the router
# takes as fixed, its wire is set aside, and after the route the wire is put
# back and the special wiring removed. Only the nets without wires are routed
# (in the route of every signal net, the clock nets are held).
set held {}
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set shapes 0
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire]
}
# The router writes its access points back at the end, and a preferred
# access point that 1.0's route stored on a held pin made it crash there
# (dbITerm::setAccessPoint, probe tile_eco_2): every stored preferred
# access point is cleared first, and the router's new ones replace them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[llength [$iterm getPrefAccessPoints]]} { $iterm clearPrefAccessPoints }
  }
}
foreach name $routed { puts "eco route: $name" }
utl::info FLW 973 "ECO route: [llength $routed] nets to route; [llength $held] routed nets held\
 as fixed special wiring ($shapes shapes)"

# With the released wires held, what the router cannot mend in its first
# passes stays (probe tile_eco_2: 17 violations from the third iteration on;
# on the tile, 55, 7, 3, 3, 2, 2 and 2 in iterations 0 to 6, the later ones
# 1 to 2 minutes each), so a try ends after iteration 3 and hands the held
# nets beside what is left to the next. The route of every signal net runs
# the flow's full count.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
} else {
  set end_iteration 3
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration -verbose 1

# Violations that the route leaves against held nets end the try: the next
# try destroys those nets' wires as well and routes them with the rest.
set held_names [dict create]
foreach entry $held { dict set held_names [[lindex $entry 0] getName] 1 }
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set named [dict create]
foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $report]] {
  if {[dict exists $held_names $name]} { dict set named $name 1 }
}
close $report
if {[dict size $named]} {
  foreach name [dict keys $named] { puts "ECO-RETRY $name" }
  utl::error FLW 975 "ECO route: violations left beside [dict size $named] held nets, which the next try routes"
}

# the held nets get their own wires back
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
}
if {[llength $held]} {
  utl::info FLW 974 "ECO route: [llength $held] held nets given back their 1.0 wires"
}

write_db $::env(RESULTS_DIR)/6_eco_routed.odb

# parasitics for the swaps, in a session that ends here, because the
# extraction rewrites the session's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
