# Cells of each threshold voltage, from the kit's name suffix. Taps, fill and
# other cells without a Liberty view are not counted.
proc report_vt_mix {} {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} continue
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%-6s %8s %7s %10s" vt cells share area_um2]
  foreach vt {RVT LVT SLVT} {
    puts [format "%-6s %8d %6.1f%% %10.1f" $vt [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / max(1, $total)}] [dict get $areas $vt]]
  }
  puts [format "%-6s %8d" total $total]
  return $counts
}

# Leakage of the whole design at one corner, in the Liberty power unit.
proc report_leakage {corner} {
  set power [sta::design_power [sta::find_scene $corner]]
  set leakage [lindex $power 2]
  puts [format "leakage at %s: %.4g W" $corner $leakage]
  return $leakage
}

# Worst slew at the input pins of clock nets (tree buffers, gates and
# register clock pins), over the corners loaded.
proc report_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  puts [format "clock slew %.1f ps, worst of %d pins, at %s" $worst $count $worst_pin]
  return $worst
}
