set block [ord::get_db_block]

# Cells added here beside a macro pin sit on the side of the macro that the pin faces.
proc beside_pin {inst iterm} {
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - $width - 540}]
  } else {
    set x [expr {[$macro xMax] + 540}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "post_cts: net [$net getName] has no driver"
}

proc nearest {candidates x y} {
  set best ""
  dict for {name location} $candidates {
    lassign $location candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $name
    }
  }
  return [list $found $best]
}

# REGISTER CLOCK GATES
# Each gate's registers go back behind it. The gate is placed among them, fed from the nearest
# of the nets above the leaf buffers that took them, and drives them through one leaf buffer
# of its own, so that the gate and its leaf take the place of those leaves. Two leaves for
# registers that spread over 40 um took 80 to 124 ps at SS, one leaf 62 to 86 ps.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::mpa::top_register_gates {
  lassign $entry gate_name root_name registers
  set gate [$block findInst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set votes {}
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach {register register_pin} $registers {
    set iterm [[$block findInst $register] findITerm $register_pin]
    set above [[[driver_of [$iterm getNet]] findITerm A] getNet]
    lassign [[[driver_of $above] getFirstOutput] getAvgXY] found above_x above_y
    dict set votes [$above getName] [list $above_x $above_y]
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  lassign [nearest $votes $x $y] parent distance

  set suffix [string map {. _ \\ {} [ _ ] _} $gate_name]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_gate_$suffix]
  set net [odb::dbNet_create $block clknet_gate_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x $y
  [$gate findITerm CLK] connect [$block findNet $parent]
  puts [format "post_cts: %s on %s, %.1f um away, %d registers" $gate_name $parent \
    [ord::dbu_to_microns $distance] [llength $sinks]]
}

# Tree buffers left without a load go, with the balancing loads that the tree builder hung
# on their nets.
set removed 0
set changed 1
while {$changed} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] ne "NULL"} {
        set loads {}
        break
      }
      lappend loads [[$iterm getInst] getName]
    }
    if {[llength $loads] || [llength [$net getITerms]] == 1} {
      lappend dead [$inst getName] [$net getName] $loads
    }
  }
  set changed [llength $dead]
  foreach {name net_name loads} $dead {
    foreach load $loads {
      odb::dbInst_destroy [$block findInst $load]
    }
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet $net_name]
    incr removed
  }
}
puts "post_cts: $removed tree buffers without registers removed"

# FREE REGISTERS
# Each leaf buffer of free registers gets a BUFx4 in front of it, which takes about as long
# as a gate, so that free and gated registers are clocked together. Without it, free
# registers came 25 ps ahead of gated ones on average, and hold repair added 1,900 buffers on
# scan links between them.
set step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set roots {}
foreach entry $::mpa::top_register_gates {
  dict set roots [lindex $entry 1] 1
}
set stepped 0
foreach root [dict keys $roots] {
  set nets [list [$block findNet $root]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock]} continue
      if {[register_clock $iterm]} {
        dict set leaves [[driver_of $net] getName] 1
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set step [odb::dbInst_create $block $step_master clkstep_$stepped]
    set net [odb::dbNet_create $block clknet_step_$stepped]
    $net setSigType CLOCK
    $input disconnect
    [$step findITerm A] connect $parent
    [$step findITerm Y] connect $net
    $input connect $net
    lassign [$leaf getLocation] x y
    $step setLocation $x $y
    $step setPlacementStatus PLACED
    incr stepped
  }
}
puts "post_cts: $stepped leaves of free registers stepped"

# MEMORY CLOCK GATES
# Each memory gate is fed from the net that feeds the gate or the leaf step of the memory's
# own registers, the one whose driver stands nearest the memory's clock pin, so that the gate
# adds little wire to that net. The gate is placed at the pin and drives it through a BUFx12
# of its own, so that the gate and that buffer match a register gate and its leaf. Driven by
# the gate alone, the 25 fF pin took about 80 ps at SS.
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_registers {}
foreach entry $::mpa::top_memory_gates {
  lassign $entry gate_name name pin registers
  set gate [$block findInst $gate_name]
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set feeds {}
  foreach {register register_pin} $registers {
    set above [[[driver_of [[[$block findInst $register] findITerm $register_pin] getNet]] findITerm A] getNet]
    set feeder [driver_of $above]
    if {[string match ICG* [[$feeder getMaster] getName]]} {
      set above [[$feeder findITerm CLK] getNet]
      set feeder [driver_of $above]
    } elseif {[string match clkstep_* [$feeder getName]]} {
      set above [[$feeder findITerm A] getNet]
      set feeder [driver_of $above]
    }
    lassign [[$feeder getFirstOutput] getAvgXY] found feed_x feed_y
    dict set feeds [$above getName] [list $feed_x $feed_y]
  }
  lassign [nearest $feeds $x $y] parent distance
  [$gate findITerm CLK] connect [$block findNet $parent]
  beside_pin $gate $iterm

  set gated [$iterm getNet]
  $gated setSigType CLOCK
  set suffix [string map {. _} $name]_$pin
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$suffix]
  set net [odb::dbNet_create $block clknet_memory_$suffix]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  beside_pin $buffer $iterm
  lappend memory_registers $name/$pin $registers
  puts [format "post_cts: %s on %s, %.1f um away" $gate_name $parent [ord::dbu_to_microns $distance]]
}

# SCAN ORDER
# The top's chains were stitched by place before the tree was built. Within each chain the
# flops of one clock leaf now follow one another, leaves in the order in which the chain
# first reached them, so that most scan links join two flops clocked together. In the order
# of placement, links between gated and free leaves took about 3,700 hold buffers.
foreach index {16 17 18 19} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set links {}
  while {1} {
    set next NULL
    set frontier [list $net]
    while {$next eq "NULL" && [llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          lappend links [$current getName]
          break
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} break
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  set head [$block findNet [lindex $links 0]]
  set scan_out [$block findInst "scan_out_buffer_$index"]
  if {![llength $members] || $scan_out eq "NULL"} {
    error "post_cts: chain $index not found"
  }

  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $leaves]]
  set last [lindex $ordered end]
  if {[mpa::is_sync_first_stage $last]} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  set previous $head
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$scan_out findITerm A] disconnect
  [$scan_out findITerm A] connect $previous

  # Repair buffers that served only the old links go.
  set unloaded 0
  while {[llength $links]} {
    set net [$block findNet [lindex $links 0]]
    set links [lrange $links 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend links [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr unloaded
  }
  puts "post_cts: chain $index of [llength $ordered] flops in [dict size $leaves] leaf groups, $unloaded buffers removed"
}

detailed_placement

# CONSTRAINTS AFTER THE TREE
mpa::reload_constraints
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder drives the partitions in pairs from a buffer beside one pin of each pair,
# which leaves the other pin 130 um of wire and about 55 ps later. Each such buffer moves to
# the middle of its pins, so that both get the same wire.
set partition_pins [get_pins u_lane*/core_clk]
set drivers {}
foreach pin $partition_pins {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend drivers [[$iterm getInst] getName] $pin
    }
  }
}
dict for {name pins} $drivers {
  set driver [$block findInst $name]
  set net [[$driver findITerm Y] getNet]
  if {[llength $pins] < 2 || [llength [$net getITerms]] != [llength $pins] + 1} continue
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[$block findInst [lindex [split [get_full_name $pin] /] 0]] findITerm core_clk] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $driver setLocation [expr {$x / [llength $pins] + 1350}] [expr {$y / [llength $pins]}]
  puts "post_cts: $name moved between its [llength $pins] partition clock pins"
}

# Every partition clock pin is driven by a BUFx12 beside it, so that its edge is sharp
# whatever wire lies behind. The partition's tree starts at that buffer.
set pin_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pin_buffers {}
foreach partition {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $partition]
  foreach pin {core_clk ring_clk rx_clk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $pin_buffer clkbuf_${partition}_$pin]
    set feed [odb::dbNet_create $block clknet_${partition}_$pin]
    $feed setSigType CLOCK
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $iterm connect $feed
    beside_pin $buffer $iterm
    dict set pin_buffers $partition/$pin $buffer
  }
}
detailed_placement
dict for {pin buffer} $pin_buffers {
  lassign [[$block findITerm $pin] getAvgXY] found x y
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set distance [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
  if {$distance > 5.0} {
    error "post_cts: [$buffer getName] placed $distance um from $pin"
  }
}
estimate_parasitics -placement

# Delay buffers then go in front of the pin buffer of any partition whose core_clk pin still
# arrives more than 10 ps before the latest, so that every partition's registers are clocked
# together.
set latest 0.0
foreach pin $partition_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set added 0
foreach pin $partition_pins {
  set buffer [dict get $pin_buffers [get_full_name $pin]]
  lassign [[$buffer findITerm A] getAvgXY] found x y
  while {[get_property $pin arrival_max_rise] < $latest - 10.0 && $added < 16} {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$buffer getName]/A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdelay]
    [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setSigType CLOCK
    incr added
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
foreach pin [get_pins {u_lane*/core_clk u_lane*/ring_clk u_lane*/rx_clk}] {
  puts [format "post_cts: %s at %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Each memory clock pin against the mean of its own registers
foreach {pin registers} $memory_registers {
  set sum 0.0
  foreach {register register_pin} $registers {
    set sum [expr {$sum + [get_property [get_pins $register/$register_pin] arrival_max_rise]}]
  }
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set count [expr {[llength $registers] / 2}]
  puts [format "post_cts: %s at %.1f ps, %+.1f ps from its %d registers" $pin $arrival [expr {$arrival - $sum / $count}] $count]
}

# Each register gate and its leaf, from the gate's clock pin to its latest register
set slowest 0.0
set over 0
foreach entry $::mpa::top_register_gates {
  lassign $entry gate_name root_name registers
  set latest 0.0
  foreach {register register_pin} $registers {
    set latest [expr {max($latest, [get_property [get_pins $register/$register_pin] arrival_max_rise])}]
  }
  set delay [expr {$latest - [get_property [get_pins $gate_name/CLK] arrival_max_rise]}]
  if {$delay > 75.0} {
    incr over
    puts [format "post_cts: %s and its leaf take %.1f ps" $gate_name $delay]
  }
  set slowest [expr {max($slowest, $delay)}]
}
puts [format "post_cts: %d register gates, %d over 75 ps, slowest %.1f ps" [llength $::mpa::top_register_gates] $over $slowest]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
