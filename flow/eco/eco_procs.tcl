# patch primitives
# The patch that make_patch.py writes calls these. Every net whose pins they
# change is recorded, so that only those nets are routed again.
set ::eco_added {}
set ::eco_removed {}
set ::eco_released {}
set ::eco_touched [dict create]
set ::eco_ties 0

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "ECO patch: no instance $name in the database"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 991 "ECO patch: no net $name in the database"
  }
  return $net
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 992 "ECO patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_add_cell {name master source} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 993 "ECO patch: no master $master"
  }
  odb::dbInst_create [eco_block] $cell $name
  lappend ::eco_added $name
  puts "eco: $name $master for $source"
}

proc eco_add_net {name} {
  set net [odb::dbNet_create [eco_block] $name]
  $net setSigType SIGNAL
  eco_touch $net
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# the net on a kept cell's output, made if the output was open
proc eco_pin_net {inst_name pin} {
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] "eco_open_[llength $::eco_added]_$pin"]
    $iterm connect $net
  }
  eco_touch $net
  return [$net getName]
}

# An input port's signal is taken behind its port buffer, which stays the
# port's only load.
proc eco_port_net {port} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 994 "ECO patch: no port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          eco_touch [$iterm getNet]
          return [[$iterm getNet] getName]
        }
      }
    }
  }
  eco_touch $net
  return [$net getName]
}

proc eco_constant {value} {
  incr ::eco_ties
  set name "eco_tie_$::eco_ties"
  if {$value} {
    eco_add_cell $name TIEHIx1_ASAP7_75t_R constant
    set pin H
  } else {
    eco_add_cell $name TIELOx1_ASAP7_75t_R constant
    set pin L
  }
  eco_add_net ${name}_net
  eco_connect $name $pin ${name}_net
  return ${name}_net
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
    lappend ::eco_released [$old getName]
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
  puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# An output port keeps its port buffer, whose input takes the new signal.
proc eco_rewire_port {port net_name} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 994 "ECO patch: no port $port"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 995 "ECO patch: port $port has no driver"
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    utl::error FLW 995 "ECO patch: port $port is driven by [$inst getName], not by a port buffer"
  }
  eco_rewire [$inst getName] [[[lindex $inputs 0] getMTerm] getName] $net_name
}

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# dead cells
# A gate whose outputs drive nothing once the patch is in goes, and so do
# the gates before it that then drive nothing. Flops, clock gates, macros and
# port buffers are never taken.
proc eco_sweep {} {
  set work $::eco_released
  while {[llength $work]} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set net [[eco_block] findNet $name]
    if {$net eq "NULL" || [eco_loads $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE" || [string match "ICG*" [$master getName]]} continue
      set used 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [eco_loads [$output getNet]]} { set used 1 }
      }
      if {$used} continue
      set inputs {}
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && [$input isInputSignal]} { lappend inputs [$input_net getName] }
      }
      lappend ::eco_removed [$inst getName]
      puts "eco: removed [$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
      foreach input $inputs {
        eco_touch [eco_find_net $input]
        lappend work $input
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched $name
      odb::dbNet_destroy $net
    }
  }
}

# New cells start at the mean of the pins that they connect to, in patch
# order, which runs from the kept cells toward the endpoints.
proc eco_place_new {} {
  foreach name $::eco_added {
    set inst [eco_find_inst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      set core [[eco_block] getCoreArea]
      lappend xs [expr {([$core xMin] + [$core xMax]) / 2}]
      lappend ys [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# added, removed, resized and moved cells against the start, for the
# sign-off configuration's frozen exceptions
proc eco_write_changes {before file} {
  set now [eco_cell_state]
  set out [open $file w]
  dict for {name state} $now {
    if {![dict exists $before $name]} {
      puts $out "added $name [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      puts $out "resized $name [lindex [dict get $before $name] 0] [lindex $state 0]"
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
      puts $out "moved $name [lrange [dict get $before $name] 1 2] [lrange $state 1 2]"
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      puts $out "removed $name [lindex $state 0]"
    }
  }
  close $out
}
