namespace eval mpa {
  variable macro_clocks {}
  variable memory_gates {}
  variable register_gates {}
}

proc mpa::lib_pin {iterm} {
  set inst [$iterm getInst]
  return [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
}

proc mpa::is_register_clock {iterm} {
  set pin [mpa::lib_pin $iterm]
  return [expr {$pin ne "" && [get_property $pin is_register_clock]}]
}

proc mpa::is_clock {iterm} {
  set pin [mpa::lib_pin $iterm]
  return [expr {$pin ne "" && [get_property $pin is_clock]}]
}

# The clock input of a clock gate, or "" for any other cell.
proc mpa::gate_clock_input {inst} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [mpa::lib_pin $iterm]
    if {$pin ne "" && [get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      return $iterm
    }
  }
  return ""
}

proc mpa::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each memory clock pin is driven by its wrapper's clock gate. The gate's clock input comes
# off its net before the tree is built, so that the tree builder neither gives the memories a
# macro tree of their own, clocked well ahead of the registers, nor balances the registers
# against a gate. Each gate remembers the registers that shared its input net.
proc mpa::detach_memory_gates {expected} {
  variable memory_gates
  set memory_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![mpa::is_clock $iterm]} continue
      set memory_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set gate [mpa::net_driver $net]
      set clock [expr {$gate eq "" ? "" : [mpa::gate_clock_input $gate]}]
      if {$clock eq ""} {
        error "detach_memory_gates: $memory_pin is not driven by a clock gate"
      }
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "detach_memory_gates: [$gate getName] drives more than $memory_pin"
      }
      set registers {}
      foreach sink [[$clock getNet] getITerms] {
        if {[$sink isInputSignal] && [mpa::is_register_clock $sink]} {
          lappend registers [[$sink getInst] getName] [[$sink getMTerm] getName]
        }
      }
      if {![llength $registers]} {
        error "detach_memory_gates: [$gate getName] shares its clock net with no register"
      }
      lappend memory_gates [list [$gate getName] [[$clock getMTerm] getName] $registers \
        [$inst getName] [[$iterm getMTerm] getName]]
      $clock disconnect
    }
  }
  puts "detach_memory_gates: [llength $memory_gates] memory clock gates taken off the tree"
  if {[llength $memory_gates] != $expected} {
    error "detach_memory_gates: expected $expected memory clock gates, found [llength $memory_gates]"
  }
}

# Feeds each memory gate, as gate_master, from the net above the leaf buffer of the register
# nearest its memory pin, and places it beside that pin. The gate drives the pin through a
# strong buffer at the pin, since the macro pin loads 25 fF, which the gate alone drives too
# slowly.
proc mpa::attach_memory_gates {gate_master buffer_master} {
  variable memory_gates
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach entry $memory_gates {
    lassign $entry gate_name clock_pin registers memory_name memory_pin
    set gate [$block findInst $gate_name]
    set pin [[$block findInst $memory_name] findITerm $memory_pin]
    lassign [$pin getAvgXY] found x y

    set best ""
    foreach {register register_pin} $registers {
      set sink [[$block findInst $register] findITerm $register_pin]
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf [$sink getNet]
      }
    }
    set leaf_buffer [mpa::net_driver $leaf]
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      error "attach_memory_gates: leaf net [$leaf getName] of $memory_name/$memory_pin has no buffer"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    [$gate findITerm $clock_pin] connect $parent

    set gated [$pin getNet]
    $pin disconnect
    set suffix "[string map {. _} $memory_name]_$memory_pin"
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$suffix"]
    set net [odb::dbNet_create $block "clknet_memory_$suffix"]
    $net setSigType CLOCK
    $gated setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # The pins are on the memory's west edge, so buffer and gate stand west of the pin.
    set buffer_x [expr {round($x) - [$master getWidth] - 540}]
    $buffer setLocation $buffer_x [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$buffer_x - [[$gate getMaster] getWidth] - 540}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    puts "attach_memory_gates: $gate_name on [$parent getName] above [$leaf_buffer getName], $memory_name/$memory_pin through [$buffer getName]"
  }
}

# Each register gate's flops move onto the gate's input net before the tree is built, and the
# gate comes off it, so that the tree builder builds one tree over all flops of a clock. Left
# on, the gates got a tree of their own from the root and one below each gate, whose subtrees
# took up to 88 ps at SS.
proc mpa::detach_register_gates {} {
  variable register_gates
  set register_gates {}
  set flop_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [mpa::gate_clock_input $inst]
    if {$clock eq "" || [$clock getNet] eq "NULL"} continue
    set input [$clock getNet]
    set output [[$inst getFirstOutput] getNet]
    set flops {}
    foreach sink [$output getITerms] {
      if {![$sink isInputSignal]} continue
      if {![mpa::is_register_clock $sink]} {
        error "detach_register_gates: [$inst getName] drives [[$sink getInst] getName], which is not a register"
      }
      lappend flops [[$sink getInst] getName] [[$sink getMTerm] getName]
    }
    if {![llength $flops]} {
      error "detach_register_gates: [$inst getName] drives no register"
    }
    foreach {flop pin} $flops {
      set iterm [[[ord::get_db_block] findInst $flop] findITerm $pin]
      $iterm disconnect
      $iterm connect $input
    }
    $clock disconnect
    lappend register_gates [list [$inst getName] [[$clock getMTerm] getName] [$output getName] $flops]
    incr flop_count [expr {[llength $flops] / 2}]
  }
  puts "detach_register_gates: [llength $register_gates] register clock gates with $flop_count flops taken off the tree"
}

# Puts each register gate back among its flops as gate_master, fed from a net above the leaf
# buffers that the tree gave them. A gate drives up to direct_limit flops itself, and above
# that leaf buffers of its own for up to direct_limit flops each, since an ICGx3 at 34 flops
# reached 90 ps of slew at SS. Leaf buffers left without a register are removed, with the
# tree's dummy loads on their nets.
proc mpa::attach_register_gates {gate_master direct_limit buffer_master} {
  variable register_gates
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set left {}
  set fed {}
  foreach entry $register_gates {
    lassign $entry gate_name clock_pin output_name flops
    set gate [$block findInst $gate_name]
    set output [$block findNet $output_name]
    set sinks {}
    set parents {}
    foreach {flop pin} $flops {
      set sink [[$block findInst $flop] findITerm $pin]
      set leaf [$sink getNet]
      set leaf_buffer [mpa::net_driver $leaf]
      if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
        error "attach_register_gates: $flop of $gate_name has no leaf buffer"
      }
      dict incr parents [[[$leaf_buffer findITerm A] getNet] getName]
      dict set left [$leaf getName] 1
      lassign [$sink getAvgXY] found x y
      lappend sinks [list $x $y $sink]
    }
    # Of the nets above its leaves, a gate takes the one that feeds the fewest gates so far.
    # The elastic FIFO's entries all span the same leaves, and 9 gates on one net slowed it
    # by 15 ps.
    set parent ""
    dict for {name votes} $parents {
      set load [expr {[dict exists $fed $name] ? [dict get $fed $name] : 0}]
      if {$parent eq "" || $load < $least || ($load == $least && $votes > $most)} {
        set parent $name
        set least $load
        set most $votes
      }
    }
    dict incr fed $parent
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    $gate setLocation {*}[mpa::centre $sinks]
    $gate setPlacementStatus PLACED
    [$gate findITerm $clock_pin] connect [$block findNet $parent]
    $output setSigType CLOCK

    set count [llength $sinks]
    if {$count <= $direct_limit} {
      foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $output
      }
      puts "attach_register_gates: $gate_name on $parent, $count flops"
      continue
    }

    set groups [mpa::split_sinks $sinks [expr {($count + $direct_limit - 1) / $direct_limit}]]
    set index 0
    foreach members $groups {
      set suffix "[string map {. _} $gate_name]_$index"
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_$suffix"]
      set net [odb::dbNet_create $block "clknet_gate_$suffix"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation {*}[mpa::centre $members]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "attach_register_gates: $gate_name on $parent, $count flops behind $index leaf buffers"
  }

  set removed 0
  foreach name [dict keys $left] {
    set net [$block findNet $name]
    set loads {}
    set real 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      } else {
        incr real
      }
    }
    if {$real} continue
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy [mpa::net_driver $net]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "attach_register_gates: [llength $register_gates] gates placed, $removed emptied leaf buffers removed"
}

proc mpa::centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Cuts {x y iterm} sinks into the given number of groups of near equal size by halving
# their box across its longer side.
proc mpa::split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double([llength $sinks]) * $first_groups / $groups)}]
  return [concat [mpa::split_sinks [lrange $sinks 0 $first_count-1] $first_groups] \
    [mpa::split_sinks [lrange $sinks $first_count end] [expr {$groups - $first_groups}]]]
}

proc mpa::arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Compares each memory pin's clock arrival with those of the flops on the leaf buffers that
# share its gate's input net.
proc mpa::report_memory_clocks {} {
  variable memory_gates
  set block [ord::get_db_block]
  foreach entry $memory_gates {
    lassign $entry gate_name clock_pin registers memory_name memory_pin
    set gate [$block findInst $gate_name]
    set arrivals {}
    foreach iterm [[[$gate findITerm $clock_pin] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $gate || [mpa::gate_clock_input $inst] ne ""} continue
      set leaf [[$inst getFirstOutput] getNet]
      if {$leaf eq "NULL"} continue
      foreach sink [$leaf getITerms] {
        if {[$sink isInputSignal] && [mpa::is_register_clock $sink]} {
          lappend arrivals [mpa::arrival $sink]
        }
      }
    }
    set arrival [mpa::arrival [[$block findInst $memory_name] findITerm $memory_pin]]
    if {![llength $arrivals]} {
      puts [format "memory clock: %s/%s at %.1f ps, no flop on the leaf level beside its gate" $memory_name $memory_pin $arrival]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "memory clock: %s/%s at %.1f ps, %+.1f ps from the mean of %d flops on its leaf level (%.1f to %.1f ps)" \
      $memory_name $memory_pin $arrival [expr {$arrival - $mean}] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Reads the mode's constraints again once the tree is built, so that port budgets count
# from the registers' mean clock arrival.
proc mpa::reload_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(MPA_SDC)
}
