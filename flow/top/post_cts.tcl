# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own, driven from the net that feeds the leaf buffer of
# its nearest register, so that it is clocked with that leaf. Its clock pins load 25 fF, and
# hung on a leaf net they slowed that leaf's registers by about 100 ps.
set block [ord::get_db_block]
set sram_nets {}
foreach entry $::mpa::macro_clocks {
  lassign $entry name pin registers
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {![dict exists $sram_nets $name]} {
    lassign [$iterm getAvgXY] found x y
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
    set leaf_buffer ""
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_buffer [$candidate getInst]
      }
    }
    if {$leaf_buffer eq ""} {
      error "post_cts: leaf net [$leaf getName] of $name has no driver"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_[string map {. _} $name]"]
    set net [odb::dbNet_create $block "clknet_sram_[string map {. _} $name]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_nets $name $net
    puts "post_cts: $name clocked from [$parent getName] beside [$leaf_buffer getName]"
  }
  $iterm connect [dict get $sram_nets $name]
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
detailed_placement
estimate_parasitics -placement

# Delay buffers then go in front of any pin that still arrives more than 10 ps before the
# latest, so that every partition's registers are clocked together.
set latest 0.0
foreach pin $partition_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set added 0
foreach pin $partition_pins {
  set inst [$block findInst [lindex [split [get_full_name $pin] /] 0]]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  while {[get_property $pin arrival_max_rise] < $latest - 10.0 && $added < 16} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [expr {$x + 1350}]] [ord::dbu_to_microns $y]] \
      -buffer_name clkdelay]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    incr added
    estimate_parasitics -placement
  }
  puts "post_cts: [get_full_name $pin] at [format %.1f [get_property $pin arrival_max_rise]] ps"
}
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
