# MEMORY CLOCK TRIM
# The tree stage places each memory clock on placement estimates, and routing moves the
# far trace banks by up to 20 ps against their writers (run T12). On the routed database, a
# memory clock more than 18 ps early or more than 2 ps late against its writers' mean, at SS or
# FF, has the cells between its feed and its pin swapped to a faster or slower flavour of the
# same footprint, one at a time, which needs no new routing; a late clock then has its
# buffers sized up. The session's earliest arrivals
# are FF's with the early derate, so FF's late offset is taken as the early one scaled by the
# two derates. On T12 that reading differed from the clock report's by up to 5 ps.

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

proc mpa::memory_offsets {clock_pin registers} {
  set late 0.0
  set early 0.0
  foreach register $registers {
    set late [expr {$late + [get_property $register arrival_max_rise]}]
    set early [expr {$early + [get_property $register arrival_min_rise]}]
  }
  set count [llength $registers]
  set pin [get_pins $clock_pin]
  return [list [expr {[get_property $pin arrival_max_rise] - $late / $count}] \
    [expr {([get_property $pin arrival_min_rise] - $early / $count) * 1.05 / 0.95}]]
}

# The memory buffer, gate, delay cells and feed buffer ahead of a memory clock pin.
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

# Moves a memory clock toward the middle of low and high: late clocks take faster cells and
# early ones slower cells, the delay cells first and the gate last, and a swap that leaves
# the clock further from the middle is undone.
proc mpa::trim_memory_clocks {low high} {
  set middle [expr {($low + $high) / 2.0}]
  set trimmed 0
  foreach memory [concat [get_cells -filter "ref_name == fakeram_256x128" *] [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
    dict for {clock_pin registers} [mpa::memory_writers $memory] {
      lassign [mpa::memory_offsets $clock_pin $registers] ss ff
      set before [format "%+.1f/%+.1f" $ss $ff]
      if {max($ss, $ff) > $high} {
        set flavour SL
      } elseif {min($ss, $ff) < $low} {
        set flavour R
      } else {
        continue
      }
      set cells [mpa::memory_clock_cells [sta::sta_to_db_pin [get_pins $clock_pin]]]
      set ordered {}
      foreach kind {clkdelay_memory* clkbuf_memory_* clkfeed_memory_*} {
        foreach cell $cells {
          if {[string match $kind [$cell getName]]} {
            lappend ordered $cell
          }
        }
      }
      foreach cell $cells {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          lappend ordered $cell
        }
      }
      # A late clock whose cells are already SLVT then has its BUFx12 buffers sized up to
      # BUFx16f of their flavour, which the legalizer places. On T13's routed top that moved
      # u_hist2's read clock from -3.2/+4.6 to -6.7/+2.4 ps (SS/FF), where its gate and buffer
      # had no faster flavour; sign-off had read +5.4 ps at FF.
      set moves {}
      foreach cell $ordered {
        lappend moves [list $cell [regsub {_[A-Z]+$} [[$cell getMaster] getName] _$flavour]]
      }
      if {$flavour eq "SL"} {
        foreach cell $ordered {
          if {[string match clkbuf_memory_* [$cell getName]] || [string match clkfeed_memory_* [$cell getName]]} {
            lappend moves [list $cell BUFx16f]
          }
        }
      }
      set swaps {}
      foreach move $moves {
        lassign $move cell target
        lassign [mpa::memory_offsets $clock_pin $registers] ss ff
        if {max($ss, $ff) <= $high && min($ss, $ff) >= $low} break
        set distance [expr {max(abs($ss - $middle), abs($ff - $middle))}]
        set master [$cell getMaster]
        if {$target eq "BUFx16f"} {
          if {![regexp {^BUFx12_ASAP7_75t_([A-Z]+)$} [$master getName] -> own]} continue
          set target BUFx16f_ASAP7_75t_$own
        }
        set swapped [[ord::get_db] findMaster $target]
        if {$swapped eq "NULL" || [$swapped getName] eq [$master getName]} continue
        $cell swapMaster $swapped
        lassign [mpa::memory_offsets $clock_pin $registers] ss ff
        if {max(abs($ss - $middle), abs($ff - $middle)) >= $distance} {
          $cell swapMaster $master
          continue
        }
        lappend swaps "[$cell getName] [$swapped getName]"
      }
      if {[llength $swaps]} {
        incr trimmed
      }
      lassign [mpa::memory_offsets $clock_pin $registers] ss ff
      puts [format "memory_trim: %s at %s ps (SS/FF), now %+.1f/%+.1f ps after %s" $clock_pin $before $ss $ff \
        [expr {[llength $swaps] ? [join $swaps {, }] : "no swap that helps"}]]
    }
  }
  return $trimmed
}
