source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults {}

# constraints of the mode, as sign-off reads them
unset -nocomplain ::env(SRQ_SCAN_EN_FREE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched no|no matching|STA-0(336|337|339|340|343|344|345|346|347|350|351|352|366)} $line]} {
    lappend faults "sdc: $line"
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift mode. There the check holds
# the scan flops' SE pins at 1 in place of the enable port.
if {[info exists ::env(CHECK_SHIFT_ENABLE)]} {
  unset_case_analysis [get_ports $::env(CHECK_SHIFT_ENABLE)]
  set scan_flops [get_cells -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# unconstrained endpoints and other holes
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend faults "check_setup:\n$setup_log"
}

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend faults "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins on supply nets, and supply nets with pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "supply net [$net getName] has no pin"
  }
  if {[llength [$net getSWires]] == 0} {
    lappend faults "supply net [$net getName] has no grid"
  }
}

# errors and unmatched names in the flow's logs
foreach log [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[1-6]_*.log}]] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\[ERROR|not found\.|STA-0366|PDN-0(110|179|185|189|232)} $line]} {
      lappend faults "[file tail $log]: $line"
    }
  }
  close $file
}

utl::report "[llength $macros] macros, [llength $faults] faults, [file tail $::env(CHECK_SDC)]"
if {[llength $faults]} {
  foreach fault $faults { utl::report $fault }
  utl::error FLW 920 "[llength $faults] flow checks failed"
}
