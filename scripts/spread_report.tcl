source scripts/timing_session.tcl

# Registers in the fan-in of a pin, found through the netlist so that a bit that mixes two
# launch flops shows.
proc fanin_registers {pin} {
  set found {}
  set pending [list $pin]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending load]
    foreach candidate [get_pins -of_objects [get_nets -of_objects $load]] {
      if {![$candidate is_leaf] || ![$candidate is_driver]} {
        continue
      }
      set instance [$candidate instance]
      set name [get_full_name $instance]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set inputs {}
      set register 0
      foreach other [get_pins -of_objects $instance] {
        if {[get_property $other is_register_clock]} {
          set register 1
        } elseif {[get_property $other direction] eq "input"} {
          lappend inputs $other
        }
      }
      if {$register} {
        lappend found $name
      } else {
        lappend pending {*}$inputs
      }
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $load]] {
      if {[get_property $port direction] eq "input"} {
        lappend found [get_full_name $port]
      }
    }
  }
  return [lsort -unique $found]
}

proc bit_index {pin} {
  if {![regexp {stage1\[(\d+)\]} [get_full_name $pin] -> index]} {
    error "no bit index in [get_full_name $pin]"
  }
  return $index
}

# Earliest arrival at a data pin from one launch clock.
proc earliest_data {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set earliest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> name] || $name ne $clock} {
        continue
      }
      if {$earliest eq "" || [$path arrival] < $earliest} {
        set earliest [$path arrival]
      }
    }
    $paths finish
  }
  if {$earliest eq ""} {
    error "no arrival from $clock at [get_full_name $pin]"
  }
  return $earliest
}

# PLACEMENTS
set placements [lane_instances]
if {![llength $placements]} {
  set placements [list lane]
}
record placements {*}$placements

foreach placement $placements {
  set prefix [expr {$placement eq "lane" ? "" : "$placement/"}]

  # Every Gray synchronizer in the copy, so that one missing from the list shows
  set found {}
  foreach cell [get_cells -quiet $prefix*.u_sync_*gray*.stage1*] {
    set name [string range [get_full_name $cell] [string length $prefix] end]
    if {![regexp {^(.*)\.stage1\[} $name -> bus]} {
      error "no bus name in [get_full_name $cell]"
    }
    lappend found $bus
  }
  record gray_buses $placement {*}[lsort -unique $found]

  foreach bus $::env(CHECK_BUSES) {
    set captures [get_pins -quiet $prefix$bus.stage1*/D]
    record bus $placement $bus [llength $captures]
    foreach capture $captures {
      set index [bit_index $capture]
      set registers [fanin_registers $capture]
      if {[llength $registers] != 1} {
        record mixed $placement $bus $index {*}$registers
        continue
      }
      set path_end [lindex [find_timing_paths -to $capture -path_delay max] 0]
      if {$path_end eq "" || ![$path_end is_path_delay]} {
        record unbounded $placement $bus $index
        continue
      }
      set launch [clock_pin [[get_property $path_end startpoint] instance]]
      set launch_clock [clock_arrival $launch]
      set capture_clock [clock_arrival [clock_pin [$capture instance]]]
      if {![llength $launch_clock] || ![llength $capture_clock]} {
        record unclocked $placement $bus $index
        continue
      }
      lassign $launch_clock launch_name launch_late launch_early
      lassign $capture_clock capture_name capture_late capture_early

      # The bound ignores clock latency, so the path end's arrival is the data path alone.
      set data_late [$path_end data_arrival_time]
      set data_early [expr {[earliest_data $capture $launch_name] - $launch_early}]
      record bit $placement $bus $index [get_full_name [$launch instance]] $launch_name $capture_name \
        [ps $data_late] [ps $data_early] [ps $launch_late] [ps $launch_early] [ps $capture_late] [ps $capture_early]
    }
  }
}
record end
