# the config's libraries, which add the tile's views and the SRAMs
set ::env(VIEW_LIBRARY_LIST) LIB_FILES
source $::env(SRQ_TOP_FLOW)/../lib/write_views.tcl
if {$corner ne "WC"} exit

# abstract
# Every occupied layer is obstructed whole, M7 too, where the chip needs the
# syndrome bands free. Its obstruction is written again as the spans between
# the bands, which are the M7 routing obstructions of the floorplan.
set lef_file $::env(VIEW_DIR)/$design.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [list [$box xMin] [$box xMax]] }
}
if {[llength $bands] == 0} {
  utl::error FLW 960 "no M7 band in [file tail $::env(VIEW_ODB)]"
}
set spans {}
set left [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_left band_right
  if {$band_left > $left} { lappend spans [list $left $band_left] }
  set left [expr {max($left, $band_right)}]
}
if {$left < [$die xMax]} { lappend spans [list $left [$die xMax]] }

set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obstruction 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M7"} {
      incr replaced
      lappend output $line
      foreach span $spans {
        lassign $span x0 x1
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
          [expr {double([$die yMin]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      continue
    }
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set layer ""
  }
  if {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} continue
  lappend output $line
}
if {$replaced != 1} {
  utl::error FLW 962 "[file tail $lef_file] has $replaced M7 obstructions where one was expected"
}
set file [open $lef_file w]
puts -nonewline $file [join $output "\n"]
close $file
utl::info FLW 961 "[llength $bands] M7 bands left open in [file tail $lef_file], [llength $spans] spans obstructed"
