# MEMORY CLOCK TRIM
# The own clock report holds each top memory clock pin within -20 to +5 ps of the mean
# arrival of the registers that write its memory, at SS and at FF, and a clock gate with its
# subtree to 75 ps at SS. The tree stage places each memory clock on placement estimates, and
# routing moves the far trace banks by up to 20 ps against their writers (run T12).
#
# Both ECO rounds trim the memory clocks here. Each memory clock is measured as the clock
# report measures it: the late arrival of the rising edge at the memory's clock pin less the
# mean late arrival at its writers' clock pins, in each corner's own scene, and the gate's
# subtree as the late arrival at the memory pin less that at the gate's clock input, at SS.
# The cells between the clock's feed and the memory pin (the feed buffer, a buffer in front
# of the gate, the gate and the memory buffer) then take the set of flavours (LVT, RVT or
# SLVT of the same footprint and pins) that best meets the window and the subtree limit,
# from every such set.
#
# A flavour swap keeps the cell's footprint and pins, so the nets keep their wires, and the
# swapped cell is recorded as unchanged: the ECO reroutes no net for it. In release 1.4 the
# trim's swaps counted as changes, so their nets were routed again, and in run T20 the new
# feed wire of trace pair 0's west bank gave the gate a clock input slew of 85 ps in place of
# 165 ps: the gate got 27 ps faster, and the clock report read that memory clock -53.5 ps from
# its writers where the trim had left it at -27.8 ps.
#
# In the second round, a memory clock that its flavours leave outside the window or over the
# subtree limit, and whose gate's clock input slew exceeds 60 ps at SS, gets a buffer beside
# the gate, so that the long feed wire ends on a buffer instead of the gate: the gate's delay
# then depends less on that wire, and the buffer's own flavour is one more step for the trim.
# The buffer is routed, and the next pass trims again on the new wires. Given to every such
# gate in the first round (run T21), the buffers made the memory clocks 15 to 120 ps late
# once routed, beyond what their flavours could take back. A late clock whose best flavours still miss has its BUFx12 memory and feed
# buffers sized up to BUFx16f of their flavour (first round only), which the legalizer places
# and the ECO routes again; the second round trims by flavour alone on the routed wires.

namespace eval mpa {}

proc mpa::memory_writers {instance} {
  set checked [dict create]
  foreach path_end [find_timing_paths -to [get_pins -of_objects $instance -filter "direction == input"] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay]} {
      dict lappend checked [get_full_name [[$path_end target_clk_path] pin]] [$path_end pin]
    }
  }
  set writers [dict create]
  dict for {clock_pin pins} $checked {
    set registers [dict create]
    foreach startpoint [get_fanin -to $pins -startpoints_only -flat] {
      if {[get_property $startpoint is_port]} continue
      set register [mpa::clock_pin_of [$startpoint instance]]
      if {$register ne ""} {
        dict set registers [get_full_name $register] $register
      }
    }
    dict set writers $clock_pin [dict values $registers]
  }
  return $writers
}

# Late arrival in ps of the rising clock edge at a pin in one scene (slow or fast) of the
# session, read from the clock's own paths at the pin, as the clock report reads it in a
# session with that corner alone. A pin without such a path stops the ECO.
proc mpa::scene_arrival {pin scene} {
  # The property starts the arrival search that the path iterator reads.
  get_property $pin arrival_max_rise
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $scene || [string first "(clock prop)" $tag] < 0} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "memory_trim: no clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $latest
}

# {SS FF} offsets in ps of a memory clock pin from the mean of its writers.
proc mpa::memory_offsets {clock_pin registers} {
  set pin [get_pins $clock_pin]
  set offsets {}
  foreach scene {slow fast} {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [mpa::scene_arrival $register $scene]}]
    }
    lappend offsets [expr {[mpa::scene_arrival $pin $scene] - $sum / [llength $registers]}]
  }
  return $offsets
}

# The memory buffer, gate, gate buffer, delay cells and feed buffer ahead of a memory clock
# pin, from the pin up.
proc mpa::memory_clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [mpa::driver_inst $net]
    if {$driver eq ""} break
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {![string match clkbuf_memory_* $name] && ![string match clkdelay_memory* $name] &&
        ![string match clkfeed_memory_* $name] && ![string match ICG* $master]} break
    lappend cells $driver
    set input [expr {[string match ICG* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
    set net [$input getNet]
  }
  return $cells
}

proc mpa::memory_gate {cells} {
  foreach cell $cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
  }
  return ""
}

# The gate's subtree in ps at SS: from its clock input to the memory pin.
proc mpa::memory_subtree {gate clock_pin} {
  set input [get_pins "[$gate getName]/CLK"]
  return [expr {[mpa::scene_arrival [get_pins $clock_pin] slow] - [mpa::scene_arrival $input slow]}]
}

# Masters of the same cell in each flavour whose footprint and pins equal the cell's own, so
# that a swap needs no new routing.
proc mpa::same_pins {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $others]} {
      return 0
    }
  }
  return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}

proc mpa::flavours {master} {
  set found {}
  foreach flavour {L R SL} {
    set name [regsub {_[A-Z]+$} [$master getName] _$flavour]
    set other [[ord::get_db] findMaster $name]
    if {$other ne "NULL" && [mpa::same_pins $master $other]} {
      lappend found $other
    }
  }
  return $found
}

# How far a reading lies outside the window and the subtree limit, and how far from the
# window's middle, in ps.
proc mpa::trim_score {ss ff subtree low high subtree_limit} {
  set miss [expr {max(0.0, $low - $ss, $low - $ff, $ss - $high, $ff - $high) + max(0.0, $subtree - $subtree_limit)}]
  set middle [expr {($low + $high) / 2.0}]
  return [list $miss [expr {max(abs($ss - $middle), abs($ff - $middle))}]]
}

proc mpa::trim_reading {clock_pin registers gate} {
  lassign [mpa::memory_offsets $clock_pin $registers] ss ff
  set subtree [expr {$gate eq "" ? 0.0 : [mpa::memory_subtree $gate $clock_pin]}]
  return [list $ss $ff $subtree]
}

# Tries every set of flavours on the cells and keeps the best: the least miss, then the
# least distance from the middle, then the fewest swaps. Returns the swaps made.
proc mpa::trim_flavours {clock_pin registers cells low high subtree_limit} {
  set gate [mpa::memory_gate $cells]
  set own {}
  set options {}
  foreach cell $cells {
    lappend own [$cell getMaster]
    lappend options [mpa::flavours [$cell getMaster]]
  }
  set sets {{}}
  foreach choices $options {
    set longer {}
    foreach partial $sets {
      foreach master $choices {
        lappend longer [concat $partial [list $master]]
      }
    }
    set sets $longer
  }
  set best ""
  foreach masters $sets {
    set swaps 0
    foreach cell $cells master $masters original $own {
      if {[$cell getMaster] ne $master} {
        $cell swapMaster $master
      }
      if {$master ne $original} {
        incr swaps
      }
    }
    lassign [mpa::trim_reading $clock_pin $registers $gate] ss ff subtree
    set key [concat [mpa::trim_score $ss $ff $subtree $low $high $subtree_limit] $swaps]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] - 0.05 ||
        (abs([lindex $key 0] - [lindex $best 0]) <= 0.05 &&
         ([lindex $key 1] < [lindex $best 1] - 0.05 ||
          (abs([lindex $key 1] - [lindex $best 1]) <= 0.05 && $swaps < [lindex $best 2])))} {
      set best [concat $key [list $masters]]
    }
  }
  set made {}
  foreach cell $cells master [lindex $best 3] original $own {
    if {[$cell getMaster] ne $master} {
      $cell swapMaster $master
    }
    if {$master ne $original} {
      lappend made "[$cell getName] [$master getName]"
      mpa::keep_wires $cell
    }
  }
  return $made
}

# A cell swapped to another flavour of the footprint that the ECO started from keeps its nets'
# wires: it is recorded as unchanged for the ECO's legalization and rerouting. A cell sized
# up in the same round stays a change.
proc mpa::keep_wires {cell} {
  set name [$cell getName]
  if {![info exists ::mpa::eco_start] || ![dict exists $::mpa::eco_start $name]} {
    return
  }
  set recorded [[ord::get_db] findMaster [lindex [dict get $::mpa::eco_start $name] 0]]
  if {$recorded ne "NULL" && [mpa::same_pins $recorded [$cell getMaster]]} {
    dict set ::mpa::eco_start $name [list [[$cell getMaster] getName] {*}[lrange [dict get $::mpa::eco_start $name] 1 end]]
  }
}

# Every memory clock pin of the top with its writers and cells, as {clock_pin registers cells}.
proc mpa::memory_clocks {} {
  set clocks {}
  foreach memory [concat [get_cells -filter "ref_name == fakeram_256x128" *] [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
    dict for {clock_pin registers} [mpa::memory_writers $memory] {
      lappend clocks [list $clock_pin $registers [mpa::memory_clock_cells [sta::sta_to_db_pin [get_pins $clock_pin]]]]
    }
  }
  return $clocks
}

# Memory clocks outside the window or over the subtree limit, each printed; returns the count.
proc mpa::memory_clock_misses {low high subtree_limit} {
  set misses 0
  foreach entry [mpa::memory_clocks] {
    lassign $entry clock_pin registers cells
    lassign [mpa::trim_reading $clock_pin $registers [mpa::memory_gate $cells]] ss ff subtree
    if {[lindex [mpa::trim_score $ss $ff $subtree $low $high $subtree_limit] 0] > 0} {
      puts [format "memory_trim: %s at %+.1f/%+.1f ps (SS/FF), gate subtree %.1f ps" $clock_pin $ss $ff $subtree]
      incr misses
    }
  }
  return $misses
}

# Memory gates whose clock input slew at SS exceeds limit_ps and that have no buffer in
# front yet, as {gate clock_pin slew}. With a window {low high subtree_limit}, only gates of
# memory clocks that miss it.
proc mpa::memory_gates_to_buffer {limit_ps {window {}}} {
  set due {}
  foreach entry [mpa::memory_clocks] {
    lassign $entry clock_pin registers cells
    set gate [mpa::memory_gate $cells]
    if {$gate eq ""} continue
    set upstream [mpa::driver_inst [[$gate findITerm CLK] getNet]]
    if {$upstream ne "" && [string match clkfeed_memory_gate_* [$upstream getName]]} continue
    set slew [get_property [get_pins "[$gate getName]/CLK"] slew_max]
    if {$slew <= $limit_ps} continue
    if {[llength $window]} {
      lassign [mpa::trim_reading $clock_pin $registers $gate] ss ff subtree
      if {[lindex [mpa::trim_score $ss $ff $subtree {*}$window] 0] == 0} continue
    }
    lappend due [list $gate $clock_pin $slew]
  }
  return $due
}

# A buffer in front of each such gate, placed beside it. Returns the number added.
proc mpa::buffer_memory_gates {limit_ps master_name {window {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "memory_trim: no master $master_name"
  }
  set added 0
  foreach entry [mpa::memory_gates_to_buffer $limit_ps $window] {
    lassign $entry gate clock_pin slew
    set input [$gate findITerm CLK]
    set feed [$input getNet]
    set name clkfeed_memory_gate_[regsub -all {[^A-Za-z0-9]} $clock_pin _]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    # The feed net keeps its wire until the ECO releases the new buffer's nets: destroyed
    # inside the incremental global route, it left no routes to estimate from (EST-0005).
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {max(0, $x - [$master getWidth])}] $y
    $buffer setPlacementStatus PLACED
    puts [format "memory_trim: %s added in front of %s, whose clock input slew read %.1f ps at SS" $name [$gate getName] $slew]
    incr added
  }
  return $added
}

# Trims every memory clock that misses low..high at SS or FF or whose gate subtree exceeds
# subtree_limit at SS. With upsize set, a clock still late after the flavours has its BUFx12
# memory and feed buffers sized to BUFx16f, and its flavours are tried again. Returns the
# number of clocks changed.
proc mpa::trim_memory_clocks {low high subtree_limit upsize} {
  set trimmed 0
  foreach entry [mpa::memory_clocks] {
    lassign $entry clock_pin registers cells
    set gate [mpa::memory_gate $cells]
    lassign [mpa::trim_reading $clock_pin $registers $gate] ss ff subtree
    set before [format "%+.1f/%+.1f ps (SS/FF), subtree %.1f ps" $ss $ff $subtree]
    if {[lindex [mpa::trim_score $ss $ff $subtree $low $high $subtree_limit] 0] == 0} {
      continue
    }
    set swaps [mpa::trim_flavours $clock_pin $registers $cells $low $high $subtree_limit]
    lassign [mpa::trim_reading $clock_pin $registers $gate] ss ff
    if {$upsize && max($ss, $ff) > $high} {
      # On T13's routed top this moved u_hist2's read clock from -3.2/+4.6 to -6.7/+2.4 ps
      # (SS/FF), where its gate and buffer had no faster flavour; sign-off had read +5.4 ps
      # at FF.
      foreach cell $cells {
        set name [$cell getName]
        if {![string match clkbuf_memory_* $name] && ![string match clkfeed_memory_* $name]} continue
        if {![regexp {^BUFx12_ASAP7_75t_([A-Z]+)$} [[$cell getMaster] getName] -> own]} continue
        $cell swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$own]
        lappend swaps "$name BUFx16f_ASAP7_75t_$own"
      }
      lappend swaps {*}[mpa::trim_flavours $clock_pin $registers $cells $low $high $subtree_limit]
    }
    if {[llength $swaps]} {
      incr trimmed
    }
    lassign [mpa::trim_reading $clock_pin $registers $gate] ss ff subtree
    puts [format "memory_trim: %s at %s, now %+.1f/%+.1f ps, subtree %.1f ps, after %s" $clock_pin $before $ss $ff $subtree \
      [expr {[llength $swaps] ? [join $swaps {, }] : "no swap that helps"}]]
  }
  return $trimmed
}
