# Swap every flop for its scan twin in place, with SE on the enable port.
# ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to, so the
# swap keeps D, CLK and QN as they are. Macros are left alone, and any other
# sequential cell stops the flow, because it would be left out of the chains.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $block [$block findBTerm $enable_port]]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set inst_name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $twin $inst_name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
      }
      [$scan findITerm SE] connect $enable_net
      incr count
    } elseif {[$master isSequential] && ![string match ICG* $name] && ![string match SDF* $name]} {
      utl::error FLW 901 "$name at [$inst getName] has no scan twin"
    }
  }
  utl::info FLW 902 "swapped $count flops for scan flops"
  return $count
}

# Stitch the scan flops into chains by location. The core is cut into one
# horizontal band a chain, each with the same number of flops, and each band
# is walked in an even number of rows, so that a chain starts and ends at the
# east edge next to its ports. A flop matching avoid_end is never left last.
proc stitch_scan_chains {scan_in scan_out {avoid_end {}}} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach term [$block getBTerms] {
    if {[string match "${scan_in}\\\[*" [$term getName]]} { lappend inputs $term }
    if {[string match "${scan_out}\\\[*" [$term getName]]} { lappend outputs $term }
  }
  set inputs [lsort -command compare_terms $inputs]
  set outputs [lsort -command compare_terms $outputs]
  set chains [llength $inputs]
  if {$chains == 0 || $chains != [llength $outputs]} {
    utl::error FLW 903 "scan ports $scan_in and $scan_out do not pair up"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$total * $chain / $chains}]
    set last [expr {$total * ($chain + 1) / $chains - 1}]
    set band [lrange $flops $first $last]
    set order [snake_order $band]
    set order [keep_off_end $order $avoid_end]

    set net [scan_port_net $block [lindex $inputs $chain]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }
    connect_scan_out $block [lindex $outputs $chain] $net
    lappend report [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  return $report
}

proc compare_terms {a b} {
  regexp {\[(\d+)\]} [$a getName] -> index_a
  regexp {\[(\d+)\]} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

# Rows of about the band's aspect, an even number of them, walked west from
# the east edge and back.
proc snake_order {band} {
  set count [llength $band]
  set ys [lmap flop $band { lindex $flop 2 }]
  set xs [lmap flop $band { lindex $flop 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {max(2, 2 * round(sqrt($count * double($height) / $width) / 2.0))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set part [lrange $band [expr {$count * $row / $rows}] [expr {$count * ($row + 1) / $rows - 1}]]
    set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

proc keep_off_end {order patterns} {
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [matches_any [[lindex $order $position] getName] $patterns]} {
    incr position -1
  }
  if {$position == [llength $order] - 1} { return $order }
  set tail [lrange $order $position+1 end]
  return [concat [lrange $order 0 $position-1] $tail [list [lindex $order $position]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_port_net {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$term getName]]
    $term connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. Move the port onto the chain's last net
# and drop the tie cell once it drives nothing else.
proc connect_scan_out {block term net} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} { return }
  set iterms [$old getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
}

proc write_scan_report {file chains} {
  set out [open $file w]
  puts $out [format "%-6s %6s  %-40s %s" chain flops first last]
  foreach chain $chains {
    puts $out [format "%-6s %6d  %-40s %s" {*}$chain]
  }
  close $out
}
