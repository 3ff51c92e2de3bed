# PORT REGISTER SKEW
# Sign-off holds the clock arrival at each register on a port path to within 50 ps of the
# mean arrival of those registers, for each clock and at each corner (5% of the 1000 ps
# period). Run T9 missed it by 13.6 ps on one register that the first ECO round had hung on
# a leaf buffer of its own. These procedures find the port registers of a clock in the func
# mode, read their arrivals from the session's parasitics and move the clock pin of a
# register that lies too far from the mean onto a nearby leaf net of the same gate or
# ungated root whose registers arrive close to the mean.

namespace eval mpa {}

# Register clock pins (pin objects) with a timed path from an input or to an output
# of the given clock, in the func mode: the flow's constraints leave scan_en free, so it is
# held at 0 while the paths are listed and released after. Holding it a second time in one
# session crashed OpenROAD, so a session lists the registers once.
proc mpa::port_registers {clock} {
  return [dict get [mpa::port_register_groups [list $clock]] $clock]
}

# The same for several clocks with one case analysis, as {clock pins ...}.
proc mpa::port_register_groups {clocks} {
  set groups [dict create]
  foreach clock $clocks {
    dict set groups $clock [dict create]
  }
  set_case_analysis 0 [get_ports scan_en]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  # A search frees the path ends of the one before, so each list is read at once.
  set found {}
  # A path bounded by set_max_delay alone (the raw resets) has no port budget and does not
  # count: in run T10 the two core_clk reset synchronizer flops were the only difference
  # between this list and sign-off's 8 port registers.
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} {
      lappend found [$path_end pin]
    }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} {
      lappend found [get_property $path_end startpoint]
    }
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set instance [$pin instance]
    if {![regexp {_ASAP7_75t_} [get_property $instance ref_name]]} continue
    set clock_pin [mpa::clock_pin_of $instance]
    if {$clock_pin eq ""} continue
    set clock [lindex [mpa::port_arrival $clock_pin max] 0]
    if {![dict exists $groups $clock]} continue
    dict set groups $clock [get_full_name $clock_pin] $clock_pin
  }
  unset_case_analysis [get_ports scan_en]
  set result {}
  dict for {clock pins} $groups {
    lappend result $clock [dict values $pins]
  }
  return $result
}

# The register clock pin of an instance, or "" for a cell that is no register.
proc mpa::clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# {clock arrival} of a rising clock edge at a register clock pin: the latest over the
# session's corners (side max) or the earliest (side min), in ps.
proc mpa::port_arrival {pin side} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "port_skew: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "port_skew: no clock arrives at [get_full_name $pin]"
  }
  return [list [get_name [lindex $clocks 0]] $arrival]
}

# The clock gate above a net, or the clock port at its root, so that two registers with
# the same answer see the same clock and the same enable.
proc mpa::clock_source {net} {
  set seen 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      error "port_skew: clock net [$net getName] has no driver"
    }
    if {[mpa::gate_clock_input $driver] ne ""} {
      return "gate [$driver getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "port_skew: clock driver [$driver getName] has [llength $inputs] inputs"
    }
    set net [lindex $inputs 0]
    if {[incr seen] > 64} {
      error "port_skew: no clock source within 64 levels above [$net getName]"
    }
  }
}

# Spread of the port registers' arrivals about their mean at each side, as
# {count worst_ps worst_pin mean_max mean_min}.
proc mpa::port_skew {clock pins} {
  set worst 0
  set worst_pin ""
  set means {}
  foreach side {max min} {
    set arrivals [dict create]
    foreach pin $pins {
      dict set arrivals [get_full_name $pin] [lindex [mpa::port_arrival $pin $side] 1]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    lappend means $mean
    dict for {pin arrival} $arrivals {
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin $pin
      }
    }
  }
  puts [format "port skew: %s, %d port registers, worst %.1f ps (%s), mean %.1f ps late, %.1f ps early" \
    $clock [llength $pins] $worst $worst_pin {*}$means]
  foreach pin $pins {
    puts [format "port skew:   %s %.1f ps late, %.1f ps early" [get_full_name $pin] \
      [lindex [mpa::port_arrival $pin max] 1] [lindex [mpa::port_arrival $pin min] 1]]
  }
  return [list [llength $pins] $worst $worst_pin {*}$means]
}

# Moves each port register of the clock that lies more than target_ps from the late mean
# onto the leaf net, with its driver within reach_um, that has the same clock source and
# whose registers arrive closest to that mean: within window_ps of it, and at most half as
# far from it as the register. A late register with no such leaf goes onto the net above its
# present leaf buffer, if that net arrives nearer the mean. A leaf buffer left without a
# load is removed. Returns the moved registers; the nets that they leave and join lose
# their wires, so that the incremental routing takes them.
proc mpa::repair_port_skew {clock pins target_ps window_ps reach_um} {
  set block [ord::get_db_block]
  if {![llength $pins]} {
    error "port_skew: no port register on $clock"
  }
  lassign [mpa::port_skew $clock $pins] count worst worst_pin mean
  set off {}
  foreach pin $pins {
    set arrival [lindex [mpa::port_arrival $pin max] 1]
    if {abs($arrival - $mean) > $target_ps} {
      lappend off [get_full_name $pin] $arrival [sta::sta_to_db_pin $pin]
    }
  }
  if {![llength $off]} {
    return {}
  }

  # Leaf nets: clock nets driven by a buffer whose loads include register clock pins.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [mpa::is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![llength $registers] || [mpa::gate_clock_input $driver] ne ""} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $net $driver $registers]
  }

  set moved {}
  set reach [$block micronsToDbu $reach_um]
  foreach {pin arrival iterm} $off {
    if {$iterm eq "NULL"} {
      error "port_skew: $pin is not an instance pin"
    }
    set old [$iterm getNet]
    set source [mpa::clock_source $old]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver registers
      if {$net eq $old} continue
      lassign [[$driver getFirstOutput] getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance > $reach} continue
      set times {}
      foreach register $registers {
        lappend times [mpa::arrival $register]
      }
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      # The leaf must arrive within the window and at most half as far from the mean as the
      # register does now; of those, the one closest to the mean wins.
      set offset [expr {abs($leaf_mean - $mean)}]
      if {$offset > $window_ps || $offset > abs($arrival - $mean) / 2.0} continue
      if {$best ne "" && $offset >= abs([lindex $best 2] - $mean)} continue
      if {[mpa::clock_source $net] ne $source} continue
      set best [list $net $distance $leaf_mean $driver]
    }
    if {$best eq "" && $arrival > $mean} {
      # A late register with no such leaf near it goes one level up the tree: onto the
      # net that feeds its present leaf buffer, which is that buffer's delay earlier.
      set leaf_driver ""
      foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
          set leaf_driver [$other getInst]
        }
      }
      if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set input [$leaf_driver findITerm A]
        set net [$input getNet]
        set input_arrival [mpa::arrival $input]
        lassign [$input getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach && abs($input_arrival - $mean) < abs($arrival - $mean)} {
          set best [list $net $distance $input_arrival $leaf_driver]
        }
      }
    }
    if {$best eq ""} {
      puts [format "port skew: %s at %.1f ps (mean %.1f), no leaf of %s within %d um arrives within %.0f ps of the mean and nearer it, nor the net above its leaf" \
        $pin $arrival $mean $source $reach_um $window_ps]
      continue
    }
    lassign $best net distance leaf_mean driver
    $iterm disconnect
    $iterm connect $net
    foreach wired [list $old $net] {
      if {[$wired getWire] ne "NULL"} {
        odb::dbWire_destroy [$wired getWire]
      }
    }
    puts [format "port skew: %s at %.1f ps (mean %.1f) moved from %s to %s (%s, %.1f um away, its registers at %.1f ps)" \
      $pin $arrival $mean [$old getName] [$net getName] [$driver getName] [$block dbuToMicrons $distance] $leaf_mean]
    lappend moved $pin
    # A leaf buffer that drove only this register goes.
    set loads 0
    set old_driver ""
    foreach other [$old getITerms] {
      if {[$other isOutputSignal]} {
        set old_driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $old_driver ne "" && [string match BUF* [[$old_driver getMaster] getName]]} {
      puts "port skew: [$old_driver getName] drives nothing now and is removed"
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old
    }
  }
  return $moved
}
