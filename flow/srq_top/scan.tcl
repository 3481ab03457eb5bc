source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# swap_scan_flops in flow/lib stops at the SRAMs, whose Liberty views make them
# sequential. This one swaps the top's own flops and leaves every macro alone.
proc swap_top_scan_flops {enable_port} {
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
      utl::error FLW 931 "$name at [$inst getName] has no scan twin"
    }
  }
  utl::info FLW 932 "swapped $count flops for scan flops"
  return $count
}

# The clock port that reaches a clock pin, through clock gates, buffers and
# inverters; empty if none does.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} { set input $pin }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Stitch the scan flops of each clock into its own chains, so that no chain
# mixes domains. domains is a list of {clock {scan port indices}}. Within a
# domain the flops are cut into horizontal bands of equal count, one a chain,
# and each band is walked as in stitch_scan_chains.
proc stitch_domain_chains {domains avoid_end} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
  }
  set report {}
  foreach domain $domains {
    lassign $domain clock indices
    if {![dict exists $flops $clock]} {
      utl::error FLW 933 "no scan flop is clocked by $clock"
    }
    set members [lsort -integer -index 2 [dict get $flops $clock]]
    set total [llength $members]
    set chains [llength $indices]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set band [lrange $members [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
      set order [keep_off_end [snake_order $band] $avoid_end]
      set index [lindex $indices $chain]
      set net [scan_port_net $block [$block findBTerm "scan_in\[$index\]"]]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm QN] connect $net
        }
      }
      connect_scan_out $block [$block findBTerm "scan_out\[$index\]"] $net
      lappend report [list $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    dict unset flops $clock
  }
  dict for {clock members} $flops {
    utl::error FLW 934 "[llength $members] scan flops on clock '$clock' belong to no chain"
  }
  return $report
}
