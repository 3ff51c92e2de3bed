namespace eval mpa {
  variable macro_clocks {}
  variable memory_gates {}
  variable memory_leaves {}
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

# Feeds each memory gate from the net above the leaf buffer of the register nearest its
# memory pin, and places it beside that pin. The gate drives the pin through a strong buffer
# at the pin, since the macro pin loads 25 fF, which the gate alone drives too slowly.
proc mpa::attach_memory_gates {buffer_master} {
  variable memory_gates
  variable memory_leaves
  set memory_leaves {}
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
    [$gate findITerm $clock_pin] connect $parent
    dict set memory_leaves $gate_name [$leaf getName]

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
# on, each gate got a macro tree of its own on the root and a child tree of its own below it.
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

# Puts each register gate back among its flops as gate_master, fed from the net above the leaf
# buffers that the tree gave most of them. A gate drives up to direct_limit flops itself.
# Above that it drives leaf buffers of its own, each for up to direct_limit flops, since an
# ICGx3 at 34 flops reached 90 ps of slew at SS. Leaf buffers left without a register are
# removed, with the tree's dummy loads on their nets.
proc mpa::attach_register_gates {gate_master direct_limit buffer_master} {
  variable register_gates
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set left {}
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
    set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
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

# Mean and range of the late clock arrivals at the registers of one net.
proc mpa::register_arrivals {net} {
  set arrivals {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [mpa::is_register_clock $sink]} {
      lappend arrivals [mpa::arrival $sink]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}

proc mpa::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [mpa::arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Moves a gate's clock input up the tree one level at a time while the mean arrival at the
# pins behind it lies more than limit_ps after the target, as long as each move brings them
# closer. Returns the final offset.
proc mpa::raise_gate {input sinks target limit_ps} {
  set offset [expr {[mpa::mean_arrival $sinks] - $target}]
  while {$offset > $limit_ps} {
    set net [$input getNet]
    set driver [mpa::net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set moved [expr {[mpa::mean_arrival $sinks] - $target}]
    if {abs($moved) >= abs($offset)} {
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set offset $moved
    puts "raise_gate: [[$input getInst] getName] moved up to [[$input getNet] getName]"
  }
  return $offset
}

# A memory gate and its buffer take longer than a leaf buffer (at SS about 61 ps against 34),
# so each is raised until its pin lands within limit_ps of the registers of its leaf.
proc mpa::balance_memory_gates {limit_ps} {
  variable memory_gates
  variable memory_leaves
  set block [ord::get_db_block]
  foreach entry $memory_gates {
    lassign $entry gate_name clock_pin registers memory_name memory_pin
    set input [[$block findInst $gate_name] findITerm $clock_pin]
    set pin [[$block findInst $memory_name] findITerm $memory_pin]
    set target [lindex [mpa::register_arrivals [$block findNet [dict get $memory_leaves $gate_name]]] 0]
    mpa::raise_gate $input [list $pin] $target $limit_ps
  }
}

# The clock net at the root of a tree net, and whether a clock gate lies on the way.
proc mpa::tree_root {net} {
  set gated 0
  while {1} {
    set driver [mpa::net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $gated]
    }
    set input [mpa::gate_clock_input $driver]
    if {$input ne ""} {
      set gated 1
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [$net getName] $gated]
    }
    set net [$input getNet]
  }
}

# Each register gate is raised until the mean arrival at its flops lies within limit_ps of
# the mean over the ungated flops of its clock.
proc mpa::balance_register_gates {limit_ps} {
  variable register_gates
  set block [ord::get_db_block]
  set sums {}
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![mpa::is_register_clock $iterm]} continue
      lassign [mpa::tree_root [$iterm getNet]] root gated
      if {$gated} continue
      if {![dict exists $sums $root]} {
        dict set sums $root 0.0
      }
      dict set sums $root [expr {[dict get $sums $root] + [mpa::arrival $iterm]}]
      dict incr counts $root
    }
  }
  set worst 0.0
  foreach entry $register_gates {
    lassign $entry gate_name clock_pin output_name flops
    set input [[$block findInst $gate_name] findITerm $clock_pin]
    set root [lindex [mpa::tree_root [$input getNet]] 0]
    set target [expr {[dict get $sums $root] / [dict get $counts $root]}]
    set sinks {}
    foreach {flop pin} $flops {
      lappend sinks [[$block findInst $flop] findITerm $pin]
    }
    set offset [mpa::raise_gate $input $sinks $target $limit_ps]
    set worst [expr {max($worst, abs($offset))}]
  }
  puts [format "balance_register_gates: gated flops within %.1f ps of their clock's ungated mean" $worst]
}

# Compares each memory pin's clock arrival with those of the registers of its leaf.
proc mpa::report_memory_clocks {} {
  variable memory_gates
  variable memory_leaves
  set block [ord::get_db_block]
  foreach entry $memory_gates {
    lassign $entry gate_name clock_pin registers memory_name memory_pin
    set leaf [$block findNet [dict get $memory_leaves $gate_name]]
    lassign [mpa::register_arrivals $leaf] mean first last
    set arrival [mpa::arrival [[$block findInst $memory_name] findITerm $memory_pin]]
    puts [format "memory clock: %s/%s at %.1f ps, %+.1f ps from the mean of its leaf's registers (%.1f to %.1f ps)" \
      $memory_name $memory_pin $arrival [expr {$arrival - $mean}] $first $last]
  }
}

# Reads the mode's constraints again once the tree is built, so that port budgets count
# from the registers' mean clock arrival.
proc mpa::reload_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(MPA_SDC)
}
