# Nets under a clock net that it reaches through tree buffers alone, never
# through a clock gate, each with the number of flops on it.
proc tree_nets {net} {
  set nets {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets {*}[tree_nets $output] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  lappend nets [list $net $flops]
  return $nets
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output pin that drives a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Insertion delay of a hardened block from its Liberty view: the mean of the
# rising min_clock_tree_path and max_clock_tree_path on its clock pin, in ps.
proc block_insertion {lib_file pin_name} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp -start $start $pattern $text -> value]} {
      error "$lib_file has no $kind on $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock arrival of the rising edge at a pin at one corner, midway between the
# early and the late path, in ps; empty where no clock arrives.
# The search is brought up to date first, since the path iterator only reads it.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]] && [lsearch -exact [$path tag] $corner] >= 0} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# The clock pins of the top's own core_clk registers.
proc core_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
      lappend pins $pin
    }
  }
  return $pins
}
