source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(PROJECT_ROOT)/flow/eco/eco_procs.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# timing of the released database
# Its own extraction is read ahead of the constraints, as the 1.0 stages
# read it, so that the port budgets start from the same mean clock arrival.
if {[info exists ::env(ECO_SET_RC)]} {
  source $::env(ECO_SET_RC)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SRQ_FLOW_SDC)
if {[info exists ::env(ECO_SDC_EXTRA)]} {
  source $::env(ECO_SDC_EXTRA)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "released database"
report_worst_slack -max
report_worst_slack -min

set before [eco_cell_state]
set state [open $::env(RESULTS_DIR)/eco_start_cells.txt w]
dict for {name cell} $before {
  puts $state [list $name {*}$cell]
}
close $state
remove_fillers
set start_nets [lmap net [$block getNets] {$net getName}]
global_route -start_incremental

# patch
source $::env(ECO_PATCH)
eco_sweep
eco_place_new
utl::info FLW 965 "ECO patch: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Only the new cells move in legalization, and each keeps a site clear on
# both sides, as in the 1.0 top's ECO, so that the routed pins beside it
# keep their access points.
proc legalize_new {before} {
  set locked {}
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [get_cells [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances $added -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $before

# The released cells and nets are dont_touch during the patch's own repair,
# so that sizing and buffering reach only what the patch made.
proc hold_released {before start_nets value} {
  set block [ord::get_db_block]
  foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch $value }
  }
  foreach name $start_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch $value }
  }
}
hold_released $before $start_nets 1

# slew and hold of the patched paths
# Hold is repaired to a margin above the swaps' 5 ps, since a route takes a
# few ps of hold from the paths that it changes.
repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
hold_released $before $start_nets 0

# Repair cells join the patch's names, which the frozen exceptions list.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![string match "eco_*" $name]} {
    $inst rename "eco_[string map {\\ {}} $name]"
  }
}
legalize_new $before

# spare gates in free sites
if {$::env(ECO_SPARES) ne "none"} {
  source $::env(PROJECT_ROOT)/flow/eco/spares.tcl
  add_spare_cells {*}$::env(ECO_SPARES)
}

# nets whose pins changed
dict for {name state} [eco_cell_state] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { eco_touch $net }
  }
}
set destroyed 0
set touched [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $touched $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $touched
global_route -end_incremental
utl::info FLW 966 "ECO: [dict size $::eco_touched] nets to route, wires of $destroyed destroyed"

puts "after the patch, before its route"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
