namespace eval mpa {}

proc mpa::is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc mpa::clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [mpa::is_register_clock $iterm]} {
      return $iterm
    }
  }
  return ""
}

# The one flop that samples each given port, through any buffers in front of it, in the
# order of the ports.
proc mpa::port_flops {ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port_flops: no net on port $port"
    }
    set nets [list [$bterm getNet]]
    set found {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[mpa::is_buffer $inst]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } else {
          lappend found $inst
        }
      }
    }
    if {[llength $found] != 1 || [mpa::clock_iterm [lindex $found 0]] eq ""} {
      error "port_flops: $port reaches [llength $found] cells ([lmap inst $found {$inst getName}]), not one flop"
    }
    lappend flops [lindex $found 0]
  }
  return $flops
}

# Places the flops in a block of the given number of columns, its west side the given
# distance (um) inside the core's west edge and its middle at y (um). They fill the block
# row by row from the north in the order given, which keeps each flop near its port.
# Detailed placement then puts them on legal sites.
proc mpa::place_west_block {flops columns inset y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width 0
  foreach flop $flops {
    set width [expr {max($width, [[$flop getMaster] getWidth])}]
  }
  set height [[[lindex $flops 0] getMaster] getHeight]
  set rows [expr {([llength $flops] + $columns - 1) / $columns}]
  set west [expr {[$core xMin] + [ord::microns_to_dbu $inset]}]
  set north [expr {[ord::microns_to_dbu $y] + $rows * $height / 2}]
  set index 0
  foreach flop $flops {
    $flop setLocation [expr {$west + ($index % $columns) * $width}] [expr {$north - ($index / $columns + 1) * $height}]
    $flop setPlacementStatus PLACED
    incr index
  }
  puts "place_west_block: [llength $flops] flops in $rows rows of $columns from [ord::dbu_to_microns $west] um, centred at $y um"
}

# Gives the flops a leaf buffer of their own unless one leaf drives them all already. The
# buffer copies the master of the leaf buffer that drives most of them, takes that leaf's
# input net and stands at the flops' centre. Leaf buffers left without a register are removed
# with the tree's dummy loads on their nets.
proc mpa::share_leaf {flops name} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set sinks {}
  foreach flop $flops {
    set iterm [mpa::clock_iterm $flop]
    dict incr leaves [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {round($x)}] [expr {round($y)}] $iterm]
  }
  if {[dict size $leaves] == 1} {
    puts "share_leaf: [llength $flops] flops already on one leaf, [dict keys $leaves]"
    return
  }

  set most 0
  dict for {leaf count} $leaves {
    if {$count > $most} {
      set most $count
      set widest $leaf
    }
  }
  set leaf_buffer [mpa::net_driver [$block findNet $widest]]
  if {$leaf_buffer eq "" || ![mpa::is_buffer $leaf_buffer]} {
    error "share_leaf: leaf net $widest is not driven by a buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[mpa::centre $sinks]
  $buffer setPlacementStatus PLACED
  puts "share_leaf: [llength $flops] flops from [dict size $leaves] leaves ([join [dict keys $leaves] {, }]) onto [$buffer getName] ([[$leaf_buffer getMaster] getName]) on [$parent getName]"

  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findNet $leaf_name]
    set loads {}
    set real 0
    foreach iterm [$leaf getITerms] {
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
    odb::dbInst_destroy [mpa::net_driver $leaf]
    odb::dbNet_destroy $leaf
    puts "share_leaf: emptied leaf $leaf_name removed"
  }
}
