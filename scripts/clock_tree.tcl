# slew, skew and insertion delay of the clock tree at one corner and one mode

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
set design [setting CLOCK_DESIGN]
puts "clock_tree $design corner $corner mode $mode"

foreach lib [setting CLOCK_LIBS] {
  read_liberty $lib
}
read_db [setting CLOCK_ODB]
read_spef [setting CLOCK_SPEF]
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves the gated registers without a clock in shift. The case is
# moved from the port to the scan flops' SE pins, so that the gates stay free.
set scan_enable [setting CLOCK_SCAN_ENABLE none]
if {$scan_enable ne "none"} {
  unset_case_analysis [get_ports $scan_enable]
  set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $enable_pins
  puts "$scan_enable held at [llength $enable_pins] flops"
}

# tree walk
# From each clock port through buffers, inverters and the clock input of
# clock gates. Any other pin that a tree net reaches is a sink.
set tree_masters {^(BUF|HB\d|INV|CKINVDC|ICG)\w*_ASAP7_75t_(R|L|SL)$}
set block [ord::get_db_block]
set tree_pins {}
set tree_nets {}
set flop_pins {}
set macro_pins {}
set other_pins {}
set cell_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_name $source]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "clock $clock_name has no net at [get_name $source]"
    }
    set work [list [$term getNet]]
    while {[llength $work]} {
      set work [lassign $work net]
      if {[dict exists $tree_nets [$net getName]]} continue
      dict set tree_nets [$net getName] $clock_name
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          if {[$iterm isOutputSignal]} { lappend tree_pins [list [$iterm getName] driver $clock_name] }
          continue
        }
        set master [[$iterm getInst] getMaster]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend macro_pins [list [$iterm getName] $clock_name]
          lappend tree_pins [list [$iterm getName] macro $clock_name]
        } elseif {[regexp $tree_masters [$master getName]] && $pin_name in {A CLK}} {
          lappend tree_pins [list [$iterm getName] tree $clock_name]
          incr cell_count
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend work [$output getNet]
            }
          }
        } elseif {[$master isSequential] || [string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
          lappend flop_pins [list [$iterm getName] $clock_name]
          lappend tree_pins [list [$iterm getName] flop $clock_name]
        } else {
          lappend other_pins [$iterm getName]
          lappend tree_pins [list [$iterm getName] other $clock_name]
        }
      }
    }
  }
}
if {[llength $tree_pins] == 0} {
  error "no clock tree found"
}
puts [format "tree: %d pins, %d nets, %d buffers, inverters and gates, %d flop clock pins, %d macro clock pins, %d other sinks" \
  [llength $tree_pins] [dict size $tree_nets] $cell_count [llength $flop_pins] [llength $macro_pins] [llength $other_pins]]
foreach name [lrange $other_pins 0 9] {
  puts "other sink $name"
}

# slew at every tree pin, against the given limit
set limit [setting CLOCK_SLEW_LIMIT none]
set csv [open [setting CLOCK_CSV] w]
puts $csv "pin,kind,clock,slew_ps,arrival_ps"
set worst_slew 0.0
set worst_slew_pin ""
set over {}
set arrivals {}
foreach entry $tree_pins {
  lassign $entry name kind clock_name
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set arrival ""
  if {$kind in {flop macro}} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict lappend arrivals "$clock_name $kind" $arrival
    } else {
      dict lappend arrivals "$clock_name $kind missing" $name
      set arrival ""
    }
  }
  puts $csv "$name,$kind,$clock_name,[format %.2f $slew],$arrival"
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$limit ne "none" && $slew > $limit} {
    lappend over [list $name $slew]
  }
}
close $csv
puts [format "slew: worst %.1f ps at %s%s" $worst_slew $worst_slew_pin \
  [expr {$limit eq "none" ? "" : [format ", limit %.1f ps, %d pins over" $limit [llength $over]]}]]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "slew over limit %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}

# slew against the library's and the SDC's max transition, net by net
set limit_failures 0
set limit_worst ""
dict for {net_name clock_name} $tree_nets {
  sta::redirect_string_begin
  report_check_types -max_slew -net [get_nets $net_name] -verbose
  set text [sta::redirect_string_end]
  if {![regexp {Pin (\S+)[^\n]*\n\s*max slew\s+(\S+)\n\s*slew\s+(\S+)\n-+\nSlack\s+(\S+)} $text -> pin max slew slack]} continue
  if {$limit_worst eq "" || $slack < [lindex $limit_worst 3]} {
    set limit_worst [list $pin $max $slew $slack]
  }
  if {$slack < 0} {
    incr limit_failures
    puts [format "slew over max transition %.1f ps (limit %.1f ps) at %s" $slew $max $pin]
  }
}
if {$limit_worst ne ""} {
  lassign $limit_worst pin max slew slack
  puts [format "max transition: worst slack %.1f ps at %s (slew %.1f, limit %.1f ps), %d nets over" \
    $slack $pin $slew $max $limit_failures]
}

# insertion delay and skew, flops and macros apart
set missing 0
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  if {[llength $key] == 3} {
    incr missing [llength $values]
    puts "[lindex $key 0] [lindex $key 1] pins with no clock arrival: [llength $values], first [lindex $values 0]"
    continue
  }
  lassign $key clock_name kind
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "insertion %s %s pins: %d, min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock_name $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}

set failed [expr {[llength $over] > 0 || $limit_failures > 0 || $missing > 0 || $limit_worst eq ""}]
puts "CLOCK TREE [expr {$failed ? "FAIL" : "PASS"}] $design $corner $mode"
exit $failed
