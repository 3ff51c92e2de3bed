proc record {args} {
  puts "RECORD [join $args { }]"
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
  record end
  exit
}

source scripts/timing_session.tcl

proc standard_cell {instance} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $instance ref_name]
}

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
# A memory's clock is compared with the registers that it exchanges data with: those that
# start a timed path into any of its other inputs, and those that end a timed path out of
# any of its outputs. These are the registers that the specification's offset of about
# 10 ps is meant against, wherever the flow feeds the memory's gate from.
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

proc memory_registers {instance} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_clock]} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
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

set memory_partners {}
dict for {name pin} $memory_pins {
  set group [expr {[llength [lane_instances]] ? [instance_group $name] : "lane"}]
  set arrival [clock_arrival $pin]
  set clock [expr {[llength $arrival] ? [lindex $arrival 0] : "-"}]
  set time [expr {[llength $arrival] ? [ps [lindex $arrival 1]] : "-"}]
  if {![dict exists $gate_of $name]} {
    record memory $group $clock $name - $time 0 - - -
    continue
  }
  set gate_input [dict get $gate_of $name]
  set gate [get_full_name [$gate_input instance]]
  set instance [get_full_name [$pin instance]]
  if {![dict exists $memory_partners $instance]} {
    dict set memory_partners $instance [memory_registers [$pin instance]]
  }
  set times {}
  foreach register [dict get $memory_partners $instance] {
    set register_arrival [clock_arrival $register]
    if {[llength $register_arrival] && [lindex $register_arrival 0] eq $clock} {
      lappend times [lindex $register_arrival 1]
    }
  }
  if {![llength $times]} {
    record memory $group $clock $name $gate $time 0 - - -
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  record memory $group $clock $name $gate $time [llength $times] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]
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
record end
