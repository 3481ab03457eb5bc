set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps between the syndrome bands
# A pair of straps every eight band periods, VDD and VSS each centred in its
# own span, so that no strap enters a band. pdngen's offset is to the centre
# of the first strap.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$grid getGridPatternX 0] m7_origin m7_count m7_step
set band [expr {double($::env(SRQ_M7_BAND_TRACKS) * $m7_step) / $dbu}]
set period [expr {double($::env(SRQ_M7_PERIOD_TRACKS) * $m7_step) / $dbu}]
set span_left [expr {double($m7_origin) / $dbu - double($m7_step) / $dbu / 2 + $band}]
set m7_width 0.544
set m7_offset [expr {$span_left + ($period - $band) / 2}]
set m7_spacing [expr {$period - $m7_width}]
set m7_pitch [expr {8 * $period}]

# core grid
# Rails on M1 and M2, straps on M5 and M6 where there is no macro, and the
# M8 and M9 mesh, whose M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
# M8 and M9 carry no signals (routing ends on M7), so their pairs stand every
# 10.8 um: at 21.6 um the drop was 3.0% at the tiles' supply pins and 3.6% at
# a statistics SRAM, against 2.5% (top_route_1).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -starts_with POWER

# Vias from M6 to M7 at the default pitch stand 34 nm apart, under the 45 nm
# that the DRC deck wants, and pdngen's M8 to M9 arrays fail the GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 supply straps meet the M7 straps above them
define_pdn_grid -name tile -voltage_domains CORE -macro -cells srq_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 supply pins meet M5 straps across them, which the core
# grid's M6 straps cross. With M6 straps of the SRAM grid's own, the core's
# M6 straps stopped at the SRAMs' halos, and no M7 VDD strap crosses a
# register file (8.36 um wide, against M7 pairs every 12.3 um), so their VDD
# pins were left unconnected (make signoff of commit 58f98bc, PSM-0069 in the
# final report).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# pdngen also pins the rails and straps where they meet the die edge, all
# in one pin. Only the M9 straps are the top's supply pins.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set straps {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M9"} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $term]
      foreach strap $straps { odb::dbBox_create $pin {*}$strap }
      $pin setPlacementStatus FIRM
    }
  }
}
