proc record {args} {
  puts "RECORD [join $args { }]"
}

proc standard_cell {instance} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $instance ref_name]
}

proc register_clock_pin {instance} {
  if {![standard_cell $instance]} {
    return ""
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# PORT REGISTERS
# A port register has a timed path from an input port or to an output port. A path bounded
# by set_max_delay alone (the raw resets) has no port budget and does not count. Each
# register is recorded with the late and early arrival of its clock.
proc port_registers {group} {
  # The func constraints hold scan_en at 0, so the scan ports reach the chain ends alone. It
  # is held here only where the constraints leave it free, because holding it a second time
  # in one session has crashed OpenROAD.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] && [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] ne "0"} {
    set_case_analysis 0 $scan_enable
  }

  # A search frees the path ends of the one before, so each list is read at once.
  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} {
      lappend found [$path_end pin]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} {
      lappend found [get_property $path_end startpoint]
    }
  }

  set registers [dict create]
  foreach pin $found {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [register_clock_pin [$pin instance]]
    if {$clock_pin ne ""} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  dict for {name pin} $registers {
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
      record port $group - $name - -
      continue
    }
    record port $group [get_name [lindex $clocks 0]] $name \
      [format %.2f [expr {[sta::time_ui_sta $late] * 1e12}]] [format %.2f [expr {[sta::time_ui_sta $early] * 1e12}]]
  }
  record ports [dict size $registers]
}

# PARTITION CLOCK PINS
# The top is read with the partitions as macros from their timing view, as its own flow and
# sign-off see them, so that each partition clock pin is a cell pin with a slew of its own.
# The view's pin capacitance holds the partition's own wire and first cell.
if {$::env(CHECK_DESIGN) eq "top"} {
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design mpa_top
  read_spef $::env(CHECK_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # A load set by the SDC after the parasitics is timed wrongly until they are read again.
  read_spef $::env(CHECK_TOP_SPEF)

  set count 0
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ne "mpa_lane"} {
      continue
    }
    foreach port {rx_clk core_clk ring_clk} {
      set pin [get_pins [get_full_name $instance]/$port]
      set wire [[get_nets -of_objects $pin] wire_capacitance [sta::cmd_scene] max]
      set slew [sta::time_ui_sta [get_property $pin slew_max]]
      record pin [get_full_name $pin] [format %.2f [expr {$slew * 1e12}]] [format %.2f [expr {$wire * 1e15}]]
      incr count
    }
  }
  record pins $count
  port_registers top
  record end
  exit
}

source scripts/timing_session.tcl

proc output_pins {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins are found from their instance, because generated names hold brackets that a pattern
# would take as a character class.
proc instance_pin {instance port} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no pin $port"
}

# Leaf input pins on the net of a pin, across the partition boundary in the flat design
proc net_loads {pin} {
  set loads {}
  set net [get_nets -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_leaf] && [get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  $pins finish
  return $loads
}

proc passes_clock {instance} {
  expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}

# GATES AND MEMORIES
set gates {}
set memory_pins {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[regexp {^ICGx\d+_ASAP7_75t_(L|R|SL)$} [get_property $instance ref_name]]} {
    lappend gates $instance
  } elseif {![standard_cell $instance]} {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        dict set memory_pins [get_full_name $pin] $pin
      }
    }
  }
}

# GATE SUBTREES
# A subtree runs from the gate's clock input through its buffers and inverters to every
# other load. Its delay is the latest late arrival there less the late arrival at the gate.
set gated {}
set gate_of {}
foreach gate $gates {
  set name [get_full_name $gate]
  set input [instance_pin $gate CLK]
  set flops 0
  set memories 0
  set others 0
  set buffers 0
  set unclocked_loads 0
  set latest ""
  set latest_pin -
  set drivers [output_pins $gate]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach load [net_loads $driver] {
      set instance [$load instance]
      if {[passes_clock $instance]} {
        incr buffers
        lappend drivers {*}[output_pins $instance]
        continue
      }
      set load_name [get_full_name $load]
      if {[get_property $load is_register_clock] && [standard_cell $instance]} {
        incr flops
        dict set gated $load_name 1
      } elseif {[dict exists $memory_pins $load_name]} {
        incr memories
        dict set gate_of $load_name $input
      } else {
        incr others
      }
      set arrival [clock_arrival $load]
      if {![llength $arrival]} {
        incr unclocked_loads
      } elseif {$latest eq "" || [lindex $arrival 1] > $latest} {
        set latest [lindex $arrival 1]
        set latest_pin $load_name
      }
    }
  }
  set arrival [clock_arrival $input]
  set clock [expr {[llength $arrival] ? [lindex $arrival 0] : "-"}]
  set input_time [expr {[llength $arrival] ? [ps [lindex $arrival 1]] : "-"}]
  set latest_time [expr {$latest eq "" ? "-" : [ps $latest]}]
  set group [expr {[llength [lane_instances]] ? [instance_group $name] : "lane"}]
  record gate $group $clock $name [get_property $gate ref_name] $input_time $latest_time $latest_pin \
    $flops $memories $others $buffers $unclocked_loads
}
record gates [llength $gates]

# MEMORY CLOCK PINS
# A memory clock pin is measured against the registers that write its memory: those in the
# fan-in of every input pin whose setup and hold are checked against that clock pin, on the
# pin's own clock. The fan-in is traced because a list of paths per input pin stops short of
# the histogram's write data. The registers that the memory exchanges data with (those that
# start a timed path into any of its inputs or end one out of any of its outputs) give a
# second figure.
proc data_pins {instance direction} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {![get_property $pin is_clock] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc memory_writers {instance} {
  set checked [dict create]
  set inputs [data_pins $instance input]
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$path_end is_check] && ![$path_end is_path_delay]} {
        dict lappend checked [get_full_name [[$path_end target_clk_path] pin]] [$path_end pin]
      }
    }
  }
  set writers [dict create]
  dict for {clock_pin pins} $checked {
    set registers [dict create]
    foreach startpoint [get_fanin -to $pins -startpoints_only -flat] {
      if {[get_property $startpoint is_port]} {
        continue
      }
      set register [register_clock_pin [$startpoint instance]]
      if {$register ne ""} {
        dict set registers [get_full_name $register] $register
      }
    }
    dict set writers $clock_pin [dict values $registers]
  }
  return $writers
}

proc memory_partners {instance} {
  set inputs [data_pins $instance input]
  set outputs [data_pins $instance output]
  set registers [dict create]
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 \
                        -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set clock_pin [register_clock_pin [[get_property $path_end startpoint] instance]]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set clock_pin [register_clock_pin [[$path_end pin] instance]]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

# Count, mean, earliest and latest late arrival of those registers on the clock
proc register_figures {registers clock} {
  set times {}
  foreach register $registers {
    set arrival [clock_arrival $register]
    if {[llength $arrival] && [lindex $arrival 0] eq $clock} {
      lappend times [lindex $arrival 1]
    }
  }
  if {![llength $times]} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [ps $mean] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}

set writers_of {}
set partners_of {}
dict for {name pin} $memory_pins {
  set group [expr {[llength [lane_instances]] ? [instance_group $name] : "lane"}]
  set arrival [clock_arrival $pin]
  set clock [expr {[llength $arrival] ? [lindex $arrival 0] : "-"}]
  set time [expr {[llength $arrival] ? [ps [lindex $arrival 1]] : "-"}]
  set gate [expr {[dict exists $gate_of $name] ? [get_full_name [[dict get $gate_of $name] instance]] : "-"}]
  set instance [get_full_name [$pin instance]]
  if {![dict exists $writers_of $instance]} {
    dict set writers_of $instance [memory_writers [$pin instance]]
    dict set partners_of $instance [memory_partners [$pin instance]]
  }
  set writers {}
  if {[dict exists $writers_of $instance $name]} {
    set writers [dict get $writers_of $instance $name]
  }
  record memory $group $clock $name $gate $time {*}[register_figures $writers $clock] \
    {*}[register_figures [dict get $partners_of $instance] $clock]
}
record memories [dict size $memory_pins]

# FLOPS
# Macros are left out, since the limits are on flops. A gated flop counts in the domain of
# the clock that reaches it through its gate.
record groups {*}[expr {[llength [lane_instances]] ? [concat top [lane_instances]] : "lane"}]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![standard_cell [$pin instance]]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  if {![llength $arrival]} {
    incr unclocked
    if {$unclocked <= 20} {
      record unclocked $name
    }
    continue
  }
  lassign $arrival clock late early
  set group [expr {[llength [lane_instances]] ? [instance_group $name] : "lane"}]
  set key $group,$clock
  if {![info exists count($key)]} {
    set count($key) 0
    set gated_count($key) 0
    set last($key) [list $late $name]
    set first($key) [list $late $name]
  }
  incr count($key)
  if {[dict exists $gated $name]} {
    incr gated_count($key)
  }
  if {$late > [lindex $last($key) 0]} {
    set last($key) [list $late $name]
  }
  if {$late < [lindex $first($key) 0]} {
    set first($key) [list $late $name]
  }
}
record unclocked_count $unclocked

# Arrivals are the late, derated ones from the clock's definition at its port, so the
# port's driver as the SDC models it is counted too. Skew compares late arrivals only.
foreach key [lsort [array names count]] {
  lassign [split $key ,] group clock
  lassign $last($key) last_time last_pin
  lassign $first($key) first_time first_pin
  record clock $group $clock $count($key) $gated_count($key) [ps $last_time] $last_pin [ps $first_time] $first_pin
}

# RXD CAPTURE FLOPS
# The flops that sample rxd are found as the ends of the timed paths from the rxd ports, so
# that a capture flop lost to a rename, a merge or a pipeline change shows in their count.
proc capture_registers {} {
  set registers [dict create]
  foreach path_end [find_timing_paths -from [get_ports rxd*] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_path_delay]} {
      continue
    }
    set pin [$path_end pin]
    set clock_pin [expr {[get_property $pin is_port] ? "" : [register_clock_pin [$pin instance]]}]
    if {$clock_pin eq ""} {
      record capture_other [get_full_name $pin]
      continue
    }
    dict set registers [get_full_name $clock_pin] $clock_pin
  }
  dict for {name pin} $registers {
    set arrival [clock_arrival $pin]
    if {![llength $arrival]} {
      record capture - $name - -
      continue
    }
    lassign $arrival clock late early
    record capture $clock $name [ps $late] [ps $early]
  }
  record captures [dict size $registers]
}

# The flat design's ports are the top's, whose registers the top session lists.
if {$::env(CHECK_DESIGN) eq "lane"} {
  port_registers lane
  capture_registers
}
record end
