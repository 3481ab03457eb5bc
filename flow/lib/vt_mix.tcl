source $::env(PLATFORM_TCL)

# typical corner, with the views of any macros and blocks
define_corners TC
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty -corner TC $lib
}
if {[info exists ::env(VT_MIX_MACRO_LIBS)]} {
  foreach lib $::env(VT_MIX_MACRO_LIBS) {
    read_liberty -corner TC $lib
  }
}

# An old report is removed first, so that a session that stops early leaves
# nothing for scripts/vt_mix.py to read.
set report $::env(VT_MIX_REPORT)
file delete -force $report
read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]

# cells by flavour
# Taps, fill, decap, tie cells, macros and hardened blocks are left out, by
# name and by LEF class. Every other standard cell is counted, and one of no
# known flavour counts as other.
set counts [dict create rvt 0 lvt 0 slvt 0 other 0 tap 0 fill 0 decap 0 tie 0 macro 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^TIE(HI|LO)} $name] || $type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type ne "CORE"} {
    set kind physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    set kind [dict get {R rvt L lvt SL slvt} $tag]
  } else {
    set kind other
  }
  dict incr counts $kind
}

set total 0
foreach kind {rvt lvt slvt other} {
  incr total [dict get $counts $kind]
}
puts [format "%-6s %8s %7s" vt cells share]
foreach kind {rvt lvt slvt other} {
  puts [format "%-6s %8d %6.1f%%" [string toupper $kind] [dict get $counts $kind] \
    [expr {100.0 * [dict get $counts $kind] / max(1, $total)}]]
}
puts [format "%-6s %8d" total $total]
puts "left out: [join [lmap kind {tap fill decap tie macro physical} {format {%s %d} $kind [dict get $counts $kind]}] {, }]"

# leakage at TT
sta::redirect_string_begin
report_power -scene TC -digits 4
set power [sta::redirect_string_end]
puts $power
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $power -> leakage]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s} $power -> macro_leakage]} {
  utl::error FLW 985 "no leakage found in the power report"
}

set out [open $report w]
puts $out "design=[$block getName]"
puts $out "database=$::env(VT_MIX_ODB)"
foreach kind {rvt lvt slvt other} {
  puts $out "cells_$kind=[dict get $counts $kind]"
}
foreach kind {tap fill decap tie macro physical} {
  puts $out "excluded_$kind=[dict get $counts $kind]"
}
puts $out "leakage_corner=TC"
puts $out "leakage_total_w=$leakage"
puts $out "leakage_macro_w=$macro_leakage"
close $out
utl::info FLW 986 "Vt mix and leakage written to $report"
