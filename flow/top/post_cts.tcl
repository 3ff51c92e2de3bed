set block [ord::get_db_block]
source flow/top/port_skew.tcl
source flow/top/partition_hold.tcl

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
# Each gate's registers are cut into clusters of at most 30 um and 20 registers by halving
# across the longer side. A gate with more than one cluster gets a copy with the same enable
# and test enable for each further cluster. Every gate or copy stands at its cluster's
# centre and drives it through one BUFx12 leaf, and is fed from the least loaded net above
# the tree leaves that took its registers. In run T11 single leaves over 40 um of registers
# left 71 clock pins over the slew limit after routing.
set ::mpa::leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set cluster_span [ord::microns_to_dbu 30.0]
set cluster_size 20
set ::mpa::cluster_feeds {}
set ::mpa::top_clusters {}

proc cluster_sinks {sinks span size} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= $span} {
    return [list $sinks]
  }
  lassign [mpa::split_sinks $sinks 2] first second
  return [concat [cluster_sinks $first $span $size] [cluster_sinks $second $span $size]]
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# A copy of a gate with its enable and test enable, clocked from nothing yet.
proc gate_copy {gate} {
  set block [ord::get_db_block]
  set index [llength $::mpa::top_clusters]
  while {[$block findInst clkgate_cluster_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$gate getMaster] clkgate_cluster_$index]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block clknet_cluster_$index]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

# Hangs {x y iterm} sinks on a new leaf behind the gate, both at the sinks' centre, and feeds
# the gate from the least loaded of the nets above the sinks' present leaves.
proc build_cluster {gate sinks} {
  set block [ord::get_db_block]
  lassign [sink_centre $sinks] x y
  set parents {}
  foreach sink $sinks {
    set leaf_buffer [driver_of [[lindex $sink 2] getNet]]
    if {[$leaf_buffer findITerm A] eq "NULL"} {
      error "post_cts: [[[lindex $sink 2] getInst] getName] has no tree leaf"
    }
    set above [[$leaf_buffer findITerm A] getNet]
    lassign [[$leaf_buffer findITerm A] getAvgXY] found above_x above_y
    set distance [expr {abs($above_x - $x) + abs($above_y - $y)}]
    if {![dict exists $parents [$above getName]] || $distance < [dict get $parents [$above getName]]} {
      dict set parents [$above getName] $distance
    }
  }
  set parent ""
  dict for {name distance} $parents {
    set load [expr {[dict exists $::mpa::cluster_feeds $name] ? [dict get $::mpa::cluster_feeds $name] : 0}]
    if {$parent eq "" || $load < $least || ($load == $least && $distance < $nearest)} {
      set parent $name
      set least $load
      set nearest $distance
    }
  }
  dict incr ::mpa::cluster_feeds $parent

  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set suffix [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  set buffer [odb::dbInst_create $block $::mpa::leaf_master clkbuf_gate_$suffix]
  set net [odb::dbNet_create $block clknet_gate_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect [$block findNet $parent]
  lappend ::mpa::top_clusters [list [$gate getName] [$buffer getName]]
  return [list $parent $nearest]
}

set copies 0
foreach entry $::mpa::top_register_gates {
  lassign $entry gate_name root_name registers
  set gate [$block findInst $gate_name]
  set sinks {}
  foreach {register register_pin} $registers {
    set iterm [[$block findInst $register] findITerm $register_pin]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set clusters [cluster_sinks $sinks $cluster_span $cluster_size]
  set index 0
  foreach members $clusters {
    set target [expr {$index ? [gate_copy $gate] : $gate}]
    lassign [build_cluster $target $members] parent distance
    puts [format "post_cts: %s on %s, %.1f um away, %d registers" [$target getName] $parent \
      [ord::dbu_to_microns $distance] [llength $members]]
    incr index
  }
  incr copies [expr {$index - 1}]
}
puts "post_cts: [llength $::mpa::top_register_gates] register gates in [llength $::mpa::top_clusters] clusters, $copies gate copies"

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
set free_cuts 0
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
  # A tree leaf whose registers spread further than a cluster is cut the same way, each
  # further part on a BUFx12 of its own from the same net. In run T11 a leaf of 6 port
  # registers over 113 um read 90.8 ps of clock-pin slew, and 463 ps of insertion at the
  # tree stage, 101.6 ps after the earliest core_clk register.
  set split_leaves {}
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    set clusters [cluster_sinks $sinks $cluster_span $cluster_size]
    lappend split_leaves $name
    $leaf setLocation {*}[sink_centre [lindex $clusters 0]]
    foreach members [lrange $clusters 1 end] {
      set buffer [odb::dbInst_create $block $::mpa::leaf_master clkbuf_free_$free_cuts]
      set net [odb::dbNet_create $block clknet_free_$free_cuts]
      incr free_cuts
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation {*}[sink_centre $members]
      $buffer setPlacementStatus PLACED
      lappend split_leaves [$buffer getName]
    }
  }
  foreach name $split_leaves {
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
puts "post_cts: $stepped leaves of free registers stepped, $free_cuts of them cut from wider leaves"

# MEMORY CLOCK GATES
# Each memory gate is fed from the net that feeds the gate or leaf step of the nearest
# register that writes the memory, so that the memory is clocked with its writers, and is
# placed at the pin, where it drives the pin through a BUFx12 of its own. Fed from the net
# nearest the pin by its driver, the trace banks of pairs 0 and 3 were clocked 31 and 79 ps
# after their writers in run T11.
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_registers {}
set memory_feeds {}
foreach entry $::mpa::top_memory_gates {
  lassign $entry gate_name name pin registers
  set gate [$block findInst $gate_name]
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set feeds {}
  foreach {register register_pin} $registers {
    set entry_pin [[driver_of [[[$block findInst $register] findITerm $register_pin] getNet]] findITerm A]
    set feeder [driver_of [$entry_pin getNet]]
    if {[string match ICG* [[$feeder getMaster] getName]]} {
      set entry_pin [$feeder findITerm CLK]
    } elseif {[string match clkstep_* [$feeder getName]]} {
      set entry_pin [$feeder findITerm A]
    }
    lassign [$entry_pin getAvgXY] found feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    set feed [[$entry_pin getNet] getName]
    if {![dict exists $feeds $feed] || $distance < [lindex [dict get $feeds $feed] 2]} {
      dict set feeds $feed [list $feed_x $feed_y $distance]
    }
  }
  lassign [nearest $feeds $x $y] parent distance
  beside_pin $gate $iterm
  dict set memory_feeds $gate_name [dict keys $feeds]
  # A pin far from every writer is reached through a BUFx12 at the nearest writer, so that a
  # strong edge drives the long wire, whose delay does not shrink at FF as the cells' does.
  if {$distance > [ord::microns_to_dbu 40.0]} {
    set suffix [string map {. _} $name]_$pin
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkfeed_memory_$suffix]
    set long [odb::dbNet_create $block clknet_feed_memory_$suffix]
    $long setSigType CLOCK
    [$feeder findITerm A] connect [$block findNet $parent]
    [$feeder findITerm Y] connect $long
    [$gate findITerm CLK] connect $long
    $feeder setLocation {*}[lrange [dict get $feeds $parent] 0 1]
    $feeder setPlacementStatus PLACED
  } else {
    [$gate findITerm CLK] connect [$block findNet $parent]
  }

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
  puts [format "post_cts: %s on %s, whose nearest writer's gate or step is %.1f um away" $gate_name $parent \
    [ord::dbu_to_microns $distance]]
}

# CONSTRAINTS AFTER THE TREE
mpa::reload_constraints
estimate_parasitics -placement

# CLUSTER SIZE
# Clusters are held at SS on the placement estimate to 55 ps of clock-pin slew and 65 ps from
# the gate's clock pin to its latest register, below the 60 ps and 72 ps at which the routed
# top's ECO acts. A cluster over either is halved, the second half behind a further copy fed
# from the gate's own net.
proc cluster_figures {gate_name leaf_name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $leaf_name] findITerm Y] getNet]
  set latest 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set start [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  return [list [expr {$latest - $start}] $slew]
}

proc split_cluster {gate_name leaf_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set leaf [$block findInst $leaf_name]
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  lassign [mpa::split_sinks $sinks 2] kept moved
  lassign [sink_centre $kept] x y
  $gate setLocation $x $y
  $leaf setLocation $x $y

  set copy [gate_copy $gate]
  [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
  set suffix [string map {. _} [$copy getName]]
  set buffer [odb::dbInst_create $block $::mpa::leaf_master clkbuf_gate_$suffix]
  set net [odb::dbNet_create $block clknet_gate_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$copy findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [sink_centre $moved] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::mpa::top_clusters [list [$copy getName] [$buffer getName]]
  return [$copy getName]
}

for {set round 1} {$round <= 3} {incr round} {
  set split 0
  foreach cluster $::mpa::top_clusters {
    lassign $cluster gate_name leaf_name
    lassign [cluster_figures $gate_name $leaf_name] subtree slew
    if {$subtree <= 65.0 && $slew <= 55.0} continue
    set copy [split_cluster $gate_name $leaf_name]
    puts [format "post_cts: %s took %.1f ps at %.1f ps slew, halved with %s" $gate_name $subtree $slew $copy]
    incr split
  }
  puts "post_cts: cluster round $round, $split clusters halved"
  if {!$split} break
  estimate_parasitics -placement
}

# LEAF BALANCE
# A gate or step fed high in the tree, or beside a short branch, clocks its leaf well ahead
# of the clock's other registers. Each leaf of core_clk or ring_clk more than 25 ps ahead of
# its clock's mean at SS gets a BUFx4 ahead of its gate or step, up to two, and a leaf more
# than 25 ps behind gets the stronger gate or step. In run T12 before this step, the gated
# read_data registers of the trace read-out were clocked 80 ps before the free bank select
# that launches into them, with the derates, and the read-out missed setup by 3.2 ps once
# routed.
proc leaf_table {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_gate_* $name] && ![string match clkstep_* $name]} continue
    set entry [expr {[string match clkstep_* $name] ? [$inst findITerm A] : ""}]
    set leaf $inst
    if {$entry eq ""} {
      set gate [driver_of [[$inst findITerm A] getNet]]
      set entry [$gate findITerm CLK]
    } else {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set leaf [$iterm getInst]
        }
      }
    }
    set sum 0.0
    set count 0
    set clock ""
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![register_clock $iterm]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      incr count
    }
    if {!$count || $clock ni {core_clk ring_clk}} continue
    lappend leaves [list $entry $clock [expr {$sum / $count}] $count [expr {[string match clkstep_* $name] ? "free" : "gated"}]]
  }
  return $leaves
}

proc leaf_means {leaves} {
  set means {}
  foreach clock {core_clk ring_clk} {
    foreach kind {all free gated} {
      set sum 0.0
      set count 0
      foreach leaf $leaves {
        lassign $leaf entry leaf_clock mean registers leaf_kind
        if {$leaf_clock ne $clock || ($kind ne "all" && $kind ne $leaf_kind)} continue
        set sum [expr {$sum + $mean * $registers}]
        incr count $registers
      }
      dict set means $clock $kind [expr {$count ? $sum / $count : 0.0}]
    }
  }
  return $means
}

estimate_parasitics -placement
set balance_delays 0
set balance_upsized 0
for {set round 1} {$round <= 2} {incr round} {
  set leaves [leaf_table]
  set means [leaf_means $leaves]
  dict for {clock kinds} $means {
    puts [format "post_cts: %s leaves at %.1f ps on average, free %.1f ps, gated %.1f ps (SS)" $clock \
      [dict get $kinds all] [dict get $kinds free] [dict get $kinds gated]]
  }
  set changed 0
  foreach leaf $leaves {
    lassign $leaf entry clock mean registers kind
    set offset [expr {$mean - [dict get $means $clock all]}]
    set inst [$entry getInst]
    if {$offset < -25.0} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkdelay_leaf_$balance_delays]
      set net [odb::dbNet_create $block clknet_delay_leaf_$balance_delays]
      $net setSigType CLOCK
      set feed [$entry getNet]
      $entry disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $entry connect $net
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr balance_delays
      incr changed
    } elseif {$offset > 25.0 && $round == 1} {
      set master [[$inst getMaster] getName]
      set stronger [string map {ICGx1_ ICGx3_ ICGx2_ ICGx3_ BUFx4_ BUFx12_} $master]
      if {$stronger ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        incr balance_upsized
        incr changed
      }
    }
  }
  puts "post_cts: leaf balance round $round, $changed leaves changed"
  if {!$changed} break
  estimate_parasitics -placement
}
set means [leaf_means [leaf_table]]
dict for {clock kinds} $means {
  puts [format "post_cts: %s leaves at %.1f ps on average, free %.1f ps, gated %.1f ps (SS), after %d delay cells and %d stronger gates or steps" \
    $clock [dict get $kinds all] [dict get $kinds free] [dict get $kinds gated] $balance_delays $balance_upsized]
}

# TRACE READ-OUT
# One read_data register takes the read-out of all eight banks, selected by the free
# bank_three flops, and that select path is the top's longest (run T12: +12.7 ps at SS in
# sign-off, with read_data clocked 45 ps before the select). The read_data leaves are clocked
# at least 25 ps after core_clk's mean, by BUFx4 delay cells ahead of their gates, so that
# the read-out of each pair has the setup margin of the rest (run T13: +30.4 ps in sign-off).
# The paths out of read_data have over 850 ps of room at SS. At 45 ps (run T14) core_clk's
# skew across the hierarchy read 105.5 ps against 100, and three port inputs missed hold.
set core_mean [dict get $means core_clk all]
set readout_delays 0
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  foreach leaf [leaf_table] {
    lassign $leaf entry clock mean registers kind
    set inst [$entry getInst]
    if {$clock ne "core_clk" || $mean >= $core_mean + 25.0} continue
    set leaf_buffer ""
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set readout 0
    foreach iterm [[[$leaf_buffer getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match {u_trace_write.read_data*} [[$iterm getInst] getName]]} {
        set readout 1
      }
    }
    if {$readout} {
      lappend early $entry
    }
  }
  if {![llength $early]} break
  foreach entry $early {
    set inst [$entry getInst]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkdelay_readout_$readout_delays]
    set net [odb::dbNet_create $block clknet_delay_readout_$readout_delays]
    $net setSigType CLOCK
    set feed [$entry getNet]
    $entry disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $entry connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr readout_delays
  }
  estimate_parasitics -placement
}
puts [format "post_cts: trace read-out leaves delayed by %d cells, core_clk mean %.1f ps" $readout_delays $core_mean]

# MEMORY CLOCK FEEDS
# A memory whose writers stand far from its clock pin gets that much clock wire ahead of its
# gate, and lands late: the writers of every trace pair stand between y = 177 and 396 um,
# and the clock pins of pairs 0 and 3 at y = 494 and 105 um. Such a gate is tried on each
# net that feeds its writers' gates and steps and on the nets up to two levels above those,
# and keeps the one that puts its pin nearest 10 ps before the writers' mean at SS,
# preferring an early one, since a feed's wire does not speed up at FF as its cells do and
# the routed top of run T12 read the memory clocks 4 to 20 ps later against their writers at
# FF than at SS. A pin still more than 16 ps early gets BUFx4 delay cells ahead of its gate.
# An early memory clock costs only setup into the memory, where the paths have room, and
# spares hold buffers at its input pins. Gates share nets, so the memories are read again
# after each round.
# {SS FF} offsets of a memory clock from its writers' mean. The session holds both corners,
# and its earliest arrivals are FF's with the early derate, so FF's late offset is the
# early one scaled by the two derates.
proc memory_offset {pin registers} {
  set late 0.0
  set early 0.0
  foreach {register register_pin} $registers {
    set register_pin [get_pins $register/$register_pin]
    set late [expr {$late + [get_property $register_pin arrival_max_rise]}]
    set early [expr {$early + [get_property $register_pin arrival_min_rise]}]
  }
  set count [expr {[llength $registers] / 2}]
  set pin [get_pins $pin]
  return [list [expr {[get_property $pin arrival_max_rise] - $late / $count}] \
    [expr {([get_property $pin arrival_min_rise] - $early / $count) * 1.05 / 0.95}]]
}

proc offset_cost {offsets} {
  set offset [lindex $offsets 0]
  return [expr {$offset > -4.0 ? abs($offset + 10.0) + 20.0 : abs($offset + 10.0)}]
}

proc within {offsets low high} {
  foreach offset $offsets {
    if {$offset < $low || $offset > $high} {
      return 0
    }
  }
  return 1
}

# Location of the load of a net nearest a point, the given instance aside.
proc nearest_load {net x y skip} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location [list $load_x $load_y]
    }
  }
  return $location
}

set memory_delays 0
for {set round 1} {$round <= 2} {incr round} {
  set tuned 0
  foreach entry $::mpa::top_memory_gates {
    lassign $entry gate_name name pin registers
    set offset [memory_offset $name/$pin $registers]
    if {[within [lindex $offset 0] -15.0 -5.0]} continue
    incr tuned
    set gate [$block findInst $gate_name]
    set clock [$gate findITerm CLK]
    # Delay cells from an earlier round and the feed buffer stay, and the input net of the
    # first is the feed. The feed buffer moves with the feed to its load nearest the pin.
    set entry_pin $clock
    set feed [$clock getNet]
    set feeder [driver_of $feed]
    set feed_buffer ""
    while {[string match clkdelay_memory* [$feeder getName]] || [string match clkfeed_memory* [$feeder getName]]} {
      if {[string match clkfeed_memory* [$feeder getName]]} {
        set feed_buffer $feeder
      }
      set entry_pin [$feeder findITerm A]
      set feed [$entry_pin getNet]
      set feeder [driver_of $feed]
    }
    lassign [[[$block findInst $name] findITerm $pin] getAvgXY] found pin_x pin_y
    set candidates [dict get $memory_feeds $gate_name]
    set level $candidates
    foreach step {1 2} {
      set above {}
      foreach net_name $level {
        if {[catch {driver_of [$block findNet $net_name]} upper]} continue
        set input [$upper findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set net [[$input getNet] getName]
        if {$net ni $candidates && $net ni $above} {
          lappend above $net
        }
      }
      lappend candidates {*}$above
      set level $above
    }
    set best [$feed getName]
    set best_offset $offset
    foreach candidate $candidates {
      if {$candidate eq [$feed getName]} continue
      $entry_pin disconnect
      $entry_pin connect [$block findNet $candidate]
      if {$feed_buffer ne ""} {
        $feed_buffer setLocation {*}[nearest_load [$block findNet $candidate] $pin_x $pin_y $feed_buffer]
      }
      estimate_parasitics -placement
      set trial [memory_offset $name/$pin $registers]
      if {[offset_cost $trial] < [offset_cost $best_offset]} {
        set best $candidate
        set best_offset $trial
      }
    }
    $entry_pin disconnect
    $entry_pin connect [$block findNet $best]
    if {$feed_buffer ne ""} {
      $feed_buffer setLocation {*}[nearest_load [$block findNet $best] $pin_x $pin_y $feed_buffer]
    }
    estimate_parasitics -placement
    set added 0
    while {[lindex [memory_offset $name/$pin $registers] 0] < -16.0 && $added < 4} {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins $gate_name/CLK]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkdelay_memory_$memory_delays -net_name clknet_delay_memory_$memory_delays]
      [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr memory_delays
      incr added
    }
    puts [format "post_cts: %s/%s at %+.1f/%+.1f ps (SS/FF) from its writers, on %s at %+.1f/%+.1f ps of %d nets tried, %d delay cells, now %+.1f/%+.1f ps" \
      $name $pin {*}$offset $best {*}$best_offset [llength $candidates] $added {*}[memory_offset $name/$pin $registers]]
  }
  puts "post_cts: memory clock round $round, $tuned memory clocks outside -15 to -5 ps at SS"
}

# A memory clock still later than 6 ps before its writers at SS gets ICGx3 for its gate,
# then the SLVT gate and buffer.
foreach entry $::mpa::top_memory_gates {
  lassign $entry gate_name name pin registers
  set offset [memory_offset $name/$pin $registers]
  set gate [$block findInst $gate_name]
  set buffer [driver_of [[[$block findInst $name] findITerm $pin] getNet]]
  foreach step {size flavour} {
    if {[lindex [memory_offset $name/$pin $registers] 0] <= -6.0} break
    if {$step eq "size"} {
      $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    } else {
      $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
      $buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    }
    estimate_parasitics -placement
  }
  if {[[$gate getMaster] getName] ne "ICGx2_ASAP7_75t_L"} {
    puts [format "post_cts: %s/%s at %+.1f/%+.1f ps (SS/FF), with %s and %s %+.1f/%+.1f ps" $name $pin {*}$offset \
      [[$gate getMaster] getName] [[$buffer getMaster] getName] {*}[memory_offset $name/$pin $registers]]
  }
}

# SCAN ORDER
# The top's chains were stitched by place before the tree was built. Each chain now starts
# and ends on free flops of the leaves nearest its clock's scan ports, since those flops are
# port registers in the func mode and must be clocked with the trigger and ring registers.
# Between its ends a chain takes its flops cluster by cluster, in the order in which it first
# reached each cluster, so that a scan link crosses between clusters only at a cluster's end.
# In the order of placement, links between gated and free leaves took about 3,700 hold
# buffers, and with chain ends where the clusters fell, a gated tail flop lay 54.7 ps from
# its port group's mean in run T10.
proc free_flop {inst} {
  set leaf_buffer [driver_of [[$inst findITerm CLK] getNet]]
  set input [$leaf_buffer findITerm A]
  return [expr {$input ne "NULL" && [string match clkstep_* [[driver_of [$input getNet]] getName]]}]
}

set chains {}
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
  if {![llength $members] || [$block findInst "scan_out_buffer_$index"] eq "NULL"} {
    error "post_cts: chain $index not found"
  }
  dict set chains $index [list [lindex $links 0] $members $links]
}

set ends {}
foreach {clock indices} {core_clk {16 17 18} ring_clk {19}} {
  set port_x 0
  set port_y 0
  set pool {}
  foreach index $indices {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      lassign [mpa::port_location [$block findBTerm $name]] x y
      incr port_x $x
      incr port_y $y
    }
    lappend pool {*}[lindex [dict get $chains $index] 1]
  }
  set port_x [expr {$port_x / (2 * [llength $indices])}]
  set port_y [expr {$port_y / (2 * [llength $indices])}]
  set keyed {}
  foreach inst $pool {
    if {![free_flop $inst] || [mpa::is_sync_first_stage $inst]} continue
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $inst]
  }
  set chosen [lmap item [lrange [lsort -integer -index 0 $keyed] 0 [expr {2 * [llength $indices] - 1}]] {lindex $item 1}]
  if {[llength $chosen] < 2 * [llength $indices]} {
    error "post_cts: $clock has [llength $chosen] free flops for its chain ends"
  }
  foreach index $indices {
    dict set ends $index [lrange $chosen 0 1]
    set chosen [lrange $chosen 2 end]
  }
}
set end_flops [concat {*}[dict values $ends]]

set unloaded 0
dict for {index chain} $chains {
  lassign $chain head_name members links
  lassign [dict get $ends $index] first last
  set clusters {}
  foreach inst $members {
    if {$inst in $end_flops} continue
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat [list $first] {*}[dict values $clusters] [list $last]]

  set previous [$block findNet $head_name]
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findInst "scan_out_buffer_$index"]
  [$scan_out findITerm A] disconnect
  [$scan_out findITerm A] connect $previous
  dict set chains $index [list $head_name $ordered $links]
  lassign [$first getLocation] first_x first_y
  lassign [$last getLocation] last_x last_y
  puts [format "post_cts: chain %d of %d flops in %d clusters, from %s (%.1f, %.1f) to %s (%.1f, %.1f)" \
    $index [llength $ordered] [expr {[dict size $clusters] + 2}] [$first getName] \
    [ord::dbu_to_microns $first_x] [ord::dbu_to_microns $first_y] [$last getName] \
    [ord::dbu_to_microns $last_x] [ord::dbu_to_microns $last_y]]
}

# Repair buffers that served only the old links go.
dict for {index chain} $chains {
  set links [lindex $chain 2]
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
}
puts "post_cts: $unloaded scan link buffers removed"

detailed_placement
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

# MEMORY CLOCK OFFSETS
foreach {pin registers} $memory_registers {
  set offset [memory_offset $pin $registers]
  puts [format "post_cts: %s %+.1f/%+.1f ps (SS/FF) from the %d registers that write it%s" $pin {*}$offset \
    [expr {[llength $registers] / 2}] [expr {[within $offset -20.0 5.0] ? "" : " (outside -20 to +5 ps)"}]]
}

# CLUSTERS
set slowest 0.0
set slew_worst 0.0
set over 0
foreach cluster $::mpa::top_clusters {
  lassign $cluster gate_name leaf_name
  lassign [cluster_figures $gate_name $leaf_name] subtree slew
  if {$subtree > 65.0 || $slew > 55.0} {
    incr over
    puts [format "post_cts: %s and its leaf take %.1f ps, clock pins at %.1f ps slew" $gate_name $subtree $slew]
  }
  set slowest [expr {max($slowest, $subtree)}]
  set slew_worst [expr {max($slew_worst, $slew)}]
}
puts [format "post_cts: %d clusters, %d over 65 ps or 55 ps slew, slowest %.1f ps, worst slew %.1f ps" \
  [llength $::mpa::top_clusters] $over $slowest $slew_worst]

# PORT REGISTERS
# Sign-off's port registers of each clock, found from the constraints now that the chains
# end where they will stay, are held to 30 ps of their mean, well inside sign-off's 50 ps.
set port_groups [mpa::port_register_groups {core_clk ring_clk}]
dict for {clock pins} $port_groups {
  if {[llength [mpa::repair_port_skew $clock $pins 30 12 40]]} {
    estimate_parasitics -placement
  }
  lassign [mpa::port_skew $clock $pins] count worst
  if {$worst > 30.0} {
    puts [format "post_cts: %s port register %.1f ps from the mean of %d, over 30 ps" $clock $worst $count]
  }
}

# HOLD MARGIN
mpa::hold_partition_captures 20

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
