source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SRQ_TOP_FLOW)/scan.tcl
load_design 1_synth.odb 1_synth.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc round_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc round_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# scan flops
# The swap destroys the flops that the crossing exceptions name, and OpenSTA
# then widens those exceptions to every path, so the SDC is read again.
swap_top_scan_flops scan_en
sta::clear_sta
read_sdc $::env(SRQ_FLOW_SDC)

source $::env(SRQ_TOP_FLOW)/scan_enable.tcl

# macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "srq_tile"} {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}
set tile_rows [expr {[llength $tiles] / 2}]
utl::info FLW 920 "[llength $tiles] tiles in $tile_rows rows, [llength $srams] SRAMs"

# grids
# Tiles and SRAMs stand on the rows and keep their M4 pins on the top's
# tracks, so their y is a multiple of both pitches.
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set divisor $row_height
set rest $m4_pitch
while {$rest > 0} { lassign [list $rest [expr {$divisor % $rest}]] divisor rest }
set y_grid [expr {$row_height * $m4_pitch / $divisor}]

# die from the tile's size and the top's own cell area
# The die height follows from the tile rows and channels. The spine holds
# the channel in front of the west tiles' pins, the SRAM column and the logic
# column, which is widened until the top's cells fit at SRQ_SPINE_UTILIZATION.
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set strip [round_up [to_dbu $::env(SRQ_STRIP_WIDTH)] $site_width]
set channel [to_dbu $::env(SRQ_CHANNEL_WIDTH)]
set sram_halo [to_dbu $::env(SRQ_SRAM_HALO)]
set tile_halo [to_dbu $::env(SRQ_TILE_HALO)]
set row_pitch [round_up [expr {$tile_height + $channel}] $y_grid]
set tile_bottom [round_up $channel $y_grid]
set die_height [round_up [expr {2 * $tile_bottom + ($tile_rows - 1) * $row_pitch + $tile_height}] $y_grid]

set sram_width 0
set sram_area 0.0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_width [expr {max($sram_width, [$master getWidth])}]
  set sram_area [expr {$sram_area + double([$master getWidth] + 2 * $sram_halo) * ([$master getHeight] + 2 * $sram_halo)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set needed [expr {($cell_area * 100.0 / $::env(SRQ_SPINE_UTILIZATION) + $sram_area) / $die_height}]
set spine [expr {max(round($needed), $channel + $sram_width + $sram_halo + [to_dbu $::env(SRQ_LOGIC_COLUMN)])}]
set die_width [round_up [expr {2 * ($strip + $tile_width) + $spine}] $site_width]
utl::info FLW 925 [format "cell area %.1f um2, spine %.3f um wide" [expr {$cell_area / $dbu / $dbu}] \
  [expr {double($spine) / $dbu}]]
set die [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set core [list 0 [expr {double($row_height) / $dbu}] [lindex $die 2] [expr {double($die_height - $row_height) / $dbu}]]
utl::info FLW 921 [format "die %.3f x %.3f um, tile rows every %.3f um, channels %.3f um" \
  [lindex $die 2] [lindex $die 3] [expr {double($row_pitch) / $dbu}] \
  [expr {double($row_pitch - $tile_height) / $dbu}]]

# The core stands one row in from the south and north edges, so that no rail
# lies on the die edge.
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core

# tracks and routing layers
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# tiles
# Tile t serves slice t of the IQ and LLR buses, so its index is read from the
# port on its iq_valid pin. It stands in row t mod 8, in the west column (R0)
# for t < 8 and in the east column (MY), so that its IQ and LLR pins face the
# die edge and all its other pins face the spine.
set west_x $strip
set east_x [round_down [expr {$die_width - $strip - $tile_width}] $site_width]
foreach tile $tiles {
  set index ""
  foreach term [[[$tile findITerm iq_valid] getNet] getBTerms] {
    regexp {^iq_valid\[(\d+)\]$} [$term getName] -> index
  }
  if {$index eq ""} {
    utl::error FLW 922 "[$tile getName] has no iq_valid port on its iq_valid pin"
  }
  set row [expr {$index % $tile_rows}]
  set y [expr {$tile_bottom + $row * $row_pitch}]
  if {$index < $tile_rows} {
    $tile setOrient R0
    $tile setLocation $west_x $y
  } else {
    $tile setOrient MY
    $tile setLocation $east_x $y
  }
  $tile setPlacementStatus FIRM
  odb::dbBox_create $tile $tile_halo $tile_halo $tile_halo $tile_halo
}

# SRAMs
# They stand in one column on the spine's west side, one every SRQ_SRAM_PITCH
# about the die's middle. Their pins are all on the west edge of the master,
# so each is mirrored (MY) to face the spine's logic column, and their pin
# edges are aligned.
set pin_edge [expr {$west_x + $tile_width + $channel + $sram_width}]
set sram_pitch [to_dbu $::env(SRQ_SRAM_PITCH)]
set count [llength $srams]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
for {set i 0} {$i < $count} {incr i} {
  set sram [lindex $srams $i]
  set master [$sram getMaster]
  set centre [expr {$die_height / 2 + ($i - ($count - 1) / 2.0) * $sram_pitch}]
  set y [round_down [expr {round($centre - [$master getHeight] / 2.0)}] $y_grid]
  set x [round_down [expr {$pin_edge - [$master getWidth]}] $site_width]
  $sram setOrient MY
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
  odb::dbBox_create $sram $sram_halo $sram_halo $sram_halo $sram_halo
}

# port-buffer strips
# Soft blockages keep the placer's logic out of the strips between the tile
# columns and the die edges. The IQ and LLR port buffers are put there after
# global placement.
foreach x [list 0 [expr {$die_width - $strip}]] {
  set strip_blockage [odb::dbBlockage_create $block $x 0 [expr {$x + $strip}] $die_height]
  $strip_blockage setSoft
}

# tile-side pins
# Each IQ and LLR port stands on the die edge straight across from the tile
# pin that it feeds, on M4.
set m4 [$tech findLayer M4]
set side_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(iq|llr)_} $name]} continue
  set net [$term getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "srq_tile"} { set target $iterm }
  }
  if {$target eq ""} {
    utl::error FLW 923 "port $name reaches no tile pin"
  }
  set box [$target getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {[[$target getInst] getOrient] eq "R0" ? 0 : $die_width}]
  place_pin -pin_name $name -layer M4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  lappend side_pins $name
}

# south pins
# AHB, clocks, resets, the round strobe and scan enter below the spine, where
# the AHB slave stands.
set south_order {scan_in ahb_haddr ahb_htrans ahb_hsize ahb_hburst ahb_hprot ahb_hwrite ahb_hsel ahb_hready
                 ahb_hwdata fabric_clk fabric_rst_n core_clk core_rst_n round_end scan_en ahb_hreadyout
                 ahb_hresp ahb_hrdata scan_out}
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in $side_pins || [$term getSigType] in {POWER GROUND}} continue
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base index
  if {$index eq ""} { set index 0 }
  set rank [lsearch -exact $south_order $base]
  if {$rank < 0} {
    utl::error FLW 924 "port $name has no side"
  }
  lappend south [list $rank $index $name]
}
set south [lsort -integer -index 0 [lsort -integer -index 1 $south]]
set spine_left [expr {$west_x + $tile_width}]
set spine_right $east_x
set step [expr {double($spine_right - $spine_left) / ([llength $south] + 1)}]
set position 1
foreach pin $south {
  set x [expr {($spine_left + $position * $step) / $dbu}]
  place_pin -pin_name [lindex $pin 2] -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  incr position
}

# M7 bands
# The chip reserves 8 tracks in every 24 of M7 for the syndrome bus. Each band
# is an M7 routing blockage over the whole height.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set m7_origin [lindex [$grid getGridPatternX 0] 0]
set m7_step [lindex [$grid getGridPatternX 0] 2]
set band [expr {$::env(SRQ_M7_BAND_TRACKS) * $m7_step}]
set period [expr {$::env(SRQ_M7_PERIOD_TRACKS) * $m7_step}]
for {set left [expr {$m7_origin - $m7_step / 2}]} {$left < $die_width} {incr left $period} {
  odb::dbObstruction_create $block $m7 [expr {max(0, $left)}] 0 [expr {min($die_width, $left + $band)}] $die_height
}

# rows around the macros
# cut_rows leaves whole rows under an east tile where an SRAM halo has cut
# them first, so the rows are cut here, each macro with its own halo.
set keepouts {}
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq "srq_tile" ? $tile_halo : $sram_halo}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set pieces {}
    foreach piece $free {
      lassign $piece left right
      if {$x0 > $left} { lappend pieces [list $left [expr {min($right, $x0)}]] }
      if {$x1 < $right} { lappend pieces [list [expr {max($left, $x1)}] $right] }
    }
    set free $pieces
  }
  if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $free {
    lassign $piece left right
    set left [round_up $left $site_width]
    set sites [expr {([round_down $right $site_width] - $left) / $site_width}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$part $row_site $left $y $orient HORIZONTAL $sites $site_width
    incr part
  }
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0

# power grid
source $::env(PDN_TCL)

# constant drivers
# No sizing here: until placement buffers scan_en and the other wide nets,
# their wire-load delays of tens of ns swamp every path.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$pin
}
report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
