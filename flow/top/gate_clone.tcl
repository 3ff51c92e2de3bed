# FAR GATED SINKS
# The first ECO round gives registers whose clock pins miss the slew limit a leaf buffer of
# their own, fed from the net above their leaf. Behind a register gate that net is the gate's
# output, so the gate's cell (ICGx2 or ICGx3) then drives the whole way to the far registers.
# In run T10 two deskew registers lay 112 um from their gate: the gate and its subtree took
# 168.8 ps at SS against the 75 ps budget, and core_clk skew across the hierarchy read
# 117.4 ps against 100 ps. Such a leaf buffer gets a copy of its gate instead, placed beside
# it, with the same enable and test enable, and clocked from the nearest net of the same
# clock source at the level of the gates' clock inputs, as every gate is after the tree. The registers stay
# gated by the same enable, so the function does not change.

namespace eval mpa {}

proc mpa::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock nets at the level of the gates' clock inputs: those that feed leaf buffers (buffers
# whose outputs reach register clock pins), and the nets one buffer above them, since the
# top puts a buffer in front of each leaf of free registers to match a gate's delay. Each as
# {net x y arrival} at one buffer input on it.
proc mpa::leaf_feed_pins {} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set leaf [$output getNet]
    set feed [$input getNet]
    if {$leaf eq "NULL" || $feed eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
    set registers 0
    foreach sink [$leaf getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && [mpa::is_register_clock $sink]} {
        incr registers
      }
    }
    if {!$registers} continue
    set upper [mpa::driver_inst $feed]
    if {$upper eq "" || [mpa::gate_clock_input $upper] ne ""} continue
    lassign [$input getAvgXY] found x y
    lappend feeds [list $feed $x $y [mpa::arrival $input]]
    if {[string match BUF* [[$upper getMaster] getName]]} {
      set upper_input [$upper findITerm A]
      lassign [$upper_input getAvgXY] found x y
      lappend feeds [list [$upper_input getNet] $x $y [mpa::arrival $upper_input]]
    }
  }
  return $feeds
}

# A leaf buffer more than reach_um from its gate gets a copy of the gate, clocked from the
# nearest net whose arrival lies within window_ps of the gate's clock input. Returns the
# number of gates copied.
# The ECO's leaf buffers that hang on a gate's output more than reach_um from it, as
# {buffer gate x y distance} for each.
proc mpa::far_gated_buffers {reach_um} {
  set block [ord::get_db_block]
  set reach [$block micronsToDbu $reach_um]
  set far {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sink_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set gated [$input getNet]
    set gate [mpa::driver_inst $gated]
    if {$gate eq "" || [mpa::gate_clock_input $gate] eq ""} continue
    lassign [$input getAvgXY] found x y
    lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance <= $reach} continue
    lappend far $inst $gate $x $y $distance
  }
  return $far
}

proc mpa::clone_far_gates {reach_um window_ps} {
  set block [ord::get_db_block]
  set far [mpa::far_gated_buffers $reach_um]
  if {![llength $far]} {
    return 0
  }
  set feeds [mpa::leaf_feed_pins]
  set count 0
  foreach {buffer gate x y distance} $far {
    set gate_clock [$gate findITerm CLK]
    set source [mpa::clock_source [$gate_clock getNet]]
    set gate_arrival [mpa::arrival $gate_clock]
    set best ""
    foreach feed $feeds {
      lassign $feed net fx fy arrival
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best ne "" && $d >= [lindex $best 1]} continue
      if {abs($arrival - $gate_arrival) > $window_ps} continue
      if {[mpa::clock_source $net] ne $source} continue
      set best [list $net $d $arrival]
    }
    if {$best eq ""} {
      error "gate_clone: no net of $source feeds a leaf buffer near [$buffer getName]"
    }
    lassign $best feed feed_distance feed_arrival
    while {[$block findInst clkgate_clone_$count] ne "NULL"} {
      incr count
    }
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$count]
    set net [odb::dbNet_create $block clknet_clone_$count]
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $feed
    [$clone findITerm GCLK] connect $net
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts [format "gate_clone: %s copies %s for %s, %.1f um from the gate, clocked from %s %.1f um away at %.1f ps (the gate at %.1f ps)" \
      [$clone getName] [$gate getName] [$buffer getName] [$block dbuToMicrons $distance] \
      [$feed getName] [$block dbuToMicrons $feed_distance] $feed_arrival $gate_arrival]
    incr count
  }
  return [expr {[llength $far] / 5}]
}

# SLOW GATE SUBTREES
# The specification budgets 75 ps at SS for a gate and its subtree. In run T10 nine gates of
# the skid buffer entries and the deskew read 75.4 to 77.8 ps in the own clock report (each
# an ICG and one BUFx12 leaf for 32 to 34 flops). A gate whose subtree reads more than
# limit_ps here, at the session's slow corner, gets the SLVT variant of itself and of the
# buffers that it drives directly; the cells keep their footprint. Returns the gates sped up.
proc mpa::gate_subtree {gate} {
  set clock_input [mpa::gate_clock_input $gate]
  set start [mpa::arrival $clock_input]
  set latest $start
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock] && [mpa::is_register_clock $iterm]} {
        set latest [expr {max($latest, [mpa::arrival $iterm])}]
      }
    }
  }
  return [expr {$latest - $start}]
}

# A gate that clocks a memory is left to the memory clock trim (flow/top/memory_trim.tcl),
# which weighs its subtree against the memory clock's window: the subtree here counts
# register clock pins only, and a faster gate moves the memory clock earlier.
proc mpa::drives_memory {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc mpa::slow_gates {limit_ps} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[mpa::drives_memory $inst]} continue
    set subtree [mpa::gate_subtree $inst]
    if {$subtree > $limit_ps} {
      lappend slow $inst $subtree
    }
  }
  return $slow
}

proc mpa::slvt_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} {
    return ""
  }
  set slvt [[ord::get_db] findMaster $slvt_name]
  if {$slvt eq "NULL" || [$slvt getWidth] != [$master getWidth] || [$slvt getHeight] != [$master getHeight]} {
    return ""
  }
  return $slvt
}

proc mpa::speed_slow_gates {limit_ps} {
  set count 0
  foreach {gate subtree} [mpa::slow_gates $limit_ps] {
    set swapped {}
    set cells [list $gate]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend cells [$iterm getInst]
      }
    }
    foreach inst $cells {
      set slvt [mpa::slvt_master [$inst getMaster]]
      if {$slvt ne ""} {
        lappend swapped "[$inst getName] [[$inst getMaster] getName] to [$slvt getName]"
        $inst swapMaster $slvt
      }
    }
    puts [format "gate_clone: %s subtree %.1f ps; %s" [$gate getName] $subtree \
      [expr {[llength $swapped] ? [join $swapped {, }] : "no cell to swap"}]]
    incr count
  }
  return $count
}
