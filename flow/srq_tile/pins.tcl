source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Every bus runs north from bit 0, a pin on every second M4 track of the west
# edge and every tenth of the east.
set pitch {west 2 east 10}
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin track_count track_step

# track of a y, rounded by ceil, floor or round
proc track {y rounding} {
  global origin track_step
  return [expr {int([tcl::mathfunc::$rounding [expr {double($y - $origin) / $track_step}]])}]
}

# the bits of a bus in order, or the port itself
proc bus_pins {bus} {
  set block [ord::get_db_block]
  if {[$block findBTerm $bus] ne "NULL"} { return [list $bus] }
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> base bit] && $base eq $bus} { lappend bits $bit }
  }
  set bits [lsort -integer $bits]
  if {$bits eq ""} { utl::error FLW 930 "no port $bus" }
  if {[lindex $bits end] != [llength $bits] - 1} { utl::error FLW 931 "$bus has bits missing" }
  return [lmap bit $bits { string cat $bus "\[$bit\]" }]
}

proc span {edge buses} {
  global pitch
  set count 0
  foreach bus $buses { incr count [llength [bus_pins $bus]] }
  return [expr {($count - 1) * [dict get $pitch $edge]}]
}

# Buses one after another from the first track north, at the edge's pitch.
# Each pin is given on the die edge, and place_pin notes that it moves the pin
# in to its centre; the note is silenced.
suppress_message PPL 70
set taken {}
proc place_buses {edge first buses} {
  global die dbu origin track_step track_count pitch taken
  set step [dict get $pitch $edge]
  set x [expr {double($edge eq "west" ? [$die xMin] : [$die xMax]) / $dbu}]
  set track $first
  foreach bus $buses {
    foreach pin [bus_pins $bus] {
      for {set near [expr {$track - $step + 1}]} {$near < $track + $step} {incr near} {
        if {[dict exists $taken $edge $near]} {
          utl::error FLW 932 "$pin on $edge track $track is too near [dict get $taken $edge $near]"
        }
      }
      if {$track < 0 || $track >= $track_count} { utl::error FLW 933 "$pin falls off the $edge edge" }
      dict set taken $edge $track $pin
      set y [expr {double($origin + $track * $track_step) / $dbu}]
      place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
      incr track $step
    }
  }
  return $track
}

# west edge: IQ below the middle, LLR above
set middle [track [expr {([$die yMin] + [$die yMax]) / 2 - 1}] floor]
set iq {iq_i iq_q iq_qubit iq_valid}
place_buses west [expr {$middle - [span west $iq]}] $iq
place_buses west [expr {$middle + [dict get $pitch west]}] {llr_leakage llr_excited llr_qubit llr_valid}

# east edge
# core_clk keeps the place it had, so that the tile's tree and insertion delay
# stay those the top is balanced to. The spine buses run north from it.
set clock [track [expr {26.316 * $dbu}] round]
set next [place_buses east $clock core_clk]
place_buses east $next {
  upd_data upd_scale upd_last upd_class upd_qubit upd_valid
  core_rst_n round_end round_end_discard
  shot_req shot_valid shot_data
}

# scan_in at the south end and scan_out at the north, so that each tile's
# scan_out meets the scan_in of the row above across the channel between them
place_buses east [track [$core yMin] ceil] {scan_en scan_in}
place_buses east [expr {[track [$core yMax] floor] - [span east scan_out]}] scan_out

# every pin placed and fixed
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} { utl::error FLW 934 "[$term getName] has no pin" }
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ni {FIRM LOCKED}} { utl::error FLW 935 "[$term getName] is not fixed" }
  }
}

orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
