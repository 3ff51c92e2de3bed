# LIBRARIES
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(CHECK_LANE_NETLIST)
if {$::env(CHECK_DESIGN) eq "flat"} {
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design mpa_top
} else {
  link_design mpa_lane
}

# Partition instances are found by their cell, so a missing or renamed copy shows in the
# figures instead of being skipped.
set lane_copies {}
if {$::env(CHECK_DESIGN) eq "flat"} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "mpa_lane"} {
      lappend lane_copies [get_full_name $instance]
    }
  }
  set lane_copies [lsort $lane_copies]
}

proc lane_instances {} {
  return $::lane_copies
}

# PARASITICS
# A flat SPEF has the boundary nets joined at the partition pins, so it replaces both files.
proc read_parasitics {} {
  if {$::env(CHECK_DESIGN) eq "flat" && $::env(CHECK_FLAT_SPEF) ne ""} {
    read_spef $::env(CHECK_FLAT_SPEF)
    return
  }
  if {$::env(CHECK_LANE_SPEF) ne ""} {
    if {$::env(CHECK_DESIGN) eq "flat"} {
      foreach instance [lane_instances] {
        read_spef -path $instance $::env(CHECK_LANE_SPEF)
      }
    } else {
      read_spef $::env(CHECK_LANE_SPEF)
    }
  }
  if {$::env(CHECK_DESIGN) eq "flat" && $::env(CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# A top without a clock tree is timed with its clock nets taken as ideal up to the partition
# pins. The port driver is then left off the clock ports, because it would otherwise drive
# every clock pin of the top through one unbuffered net.
set ::clock_tree_built 1
set ideal_top [expr {$::env(CHECK_DESIGN) eq "flat" && $::env(CHECK_TOP_CLOCKS) eq "ideal"}]
if {$ideal_top} {
  rename set_driving_cell check_set_driving_cell
  proc set_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $sources} {
        lappend ports $port
      }
    }
    check_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(CHECK_SDC)
if {$ideal_top} {
  rename set_driving_cell {}
  rename check_set_driving_cell set_driving_cell
}

# PARTITION CROSSINGS
# The partition's crossing constraints are applied to each copy in the flat netlist. Its
# patterns take the instance path, its clocks become the top clocks that reach the copy's
# clock pins, and its ports become the top ports that drive them.
namespace eval ::lane_scope {
  variable instance ""

  proc outer_port {name} {
    variable instance
    set pin [::get_pins $instance/$name]
    for {set step 0} {$step < 64} {incr step} {
      set net [::get_nets -of_objects $pin]
      set ports [::get_ports -quiet -of_objects $net]
      if {[llength $ports] == 1} {
        return $ports
      }
      set driver ""
      foreach candidate [::get_pins -of_objects $net] {
        if {[$candidate is_leaf] && [$candidate is_driver]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        error "no driver found for $instance/$name"
      }
      set inputs {}
      foreach candidate [::get_pins -of_objects [$driver instance]] {
        if {[get_property $candidate direction] eq "input"} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        error "$instance/$name is driven through [get_full_name [$driver instance]], which is not a buffer"
      }
      set pin [lindex $inputs 0]
    }
    error "$instance/$name reaches no top port"
  }

  proc prefixed {patterns} {
    variable instance
    set mapped {}
    foreach pattern $patterns {
      lappend mapped $instance/$pattern
    }
    return $mapped
  }

  proc matched {kind patterns objects} {
    variable instance
    if {[llength $objects] == 0} {
      error "partition constraint $kind {$patterns} matches nothing in $instance"
    }
    return $objects
  }

  proc get_pins {args} {
    set patterns [lindex $args end]
    matched pins $patterns [::get_pins {*}[lrange $args 0 end-1] [prefixed $patterns]]
  }

  proc get_cells {args} {
    set patterns [lindex $args end]
    matched cells $patterns [::get_cells {*}[lrange $args 0 end-1] [prefixed $patterns]]
  }

  proc get_ports {args} {
    set ports {}
    foreach pattern [lindex $args end] {
      lappend ports [outer_port $pattern]
    }
    return $ports
  }

  proc get_clocks {args} {
    set clocks {}
    foreach name [lindex $args end] {
      set port [get_full_name [outer_port $name]]
      set found ""
      foreach clock [::all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq $port} {
            set found $clock
          }
        }
      }
      if {$found eq ""} {
        error "no top clock is defined on $port, which drives $name"
      }
      lappend clocks $found
    }
    return $clocks
  }
}

if {$::env(CHECK_DESIGN) eq "flat"} {
  foreach instance [lane_instances] {
    set ::lane_scope::instance $instance
    namespace eval ::lane_scope [list source $::env(CHECK_LANE_CROSSINGS)]
  }
}
set_propagated_clock [all_clocks]

# A load set by the SDC after the parasitics is timed wrongly until they are read again.
read_parasitics


# COMMON MEASURES
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc instance_group {name} {
  foreach instance [lane_instances] {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# Latest and earliest arrival of a rising edge of a propagated clock at a pin, as
# {clock late early}, or {} where no clock arrives.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set clock ""
  set late ""
  set early ""
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
        continue
      }
      set time [$path arrival]
      set clock $name
      if {$side eq "max"} {
        if {$late eq "" || $time > $late} { set late $time }
      } else {
        if {$early eq "" || $time < $early} { set early $time }
      }
    }
    $paths finish
  }
  if {$clock eq "" || $late eq "" || $early eq ""} {
    return {}
  }
  return [list $clock $late $early]
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no register clock pin"
}

proc record {args} {
  puts "RECORD [join $args { }]"
}

sta::worst_slack_cmd max

# CLOCK EDGES
# A clock gate whose ENA or SE is held at 1 can pass the falling edge of its clock alone, and
# the registers behind it then go untimed without a warning. Every register clock pin and
# gate output must see both transitions.
set clock_sinks [all_registers -clock_pins]
lappend clock_sinks {*}[get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter is_clock_gate *] -filter "direction == output"]
set one_edge {}
foreach pin $clock_sinks {
  set vertex [lindex [$pin vertices] 0]
  set seen 0
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    incr seen [$paths has_next]
    $paths finish
  }
  if {$seen == 1} {
    lappend one_edge [get_full_name $pin]
  }
}
if {[llength $one_edge]} {
  error "[llength $one_edge] clock pins see only one transition of their clock, first [lrange $one_edge 0 4]"
}

# PARASITIC ANNOTATION
# Drivers without a load (dummy clock loads, unused SRAM outputs) have no wire to annotate,
# so they are counted apart.
proc leaf_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set count 0
  foreach load [get_pins -of_objects $net] {
    if {[$load is_leaf] && [get_property $load direction] eq "input"} {
      incr count
    }
  }
  return $count
}

# Without parasitics for a level (an estimate) there is nothing to check.
proc parasitics_read {} {
  if {$::env(CHECK_DESIGN) eq "flat" && $::env(CHECK_FLAT_SPEF) ne ""} {
    return 1
  }
  if {$::env(CHECK_DESIGN) eq "flat" && $::env(CHECK_TOP_SPEF) eq ""} {
    return 0
  }
  return [expr {$::env(CHECK_LANE_SPEF) ne ""}]
}

proc check_annotation {} {
  if {![parasitics_read]} {
    record annotation_skipped
    return
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_report [sta::redirect_string_end]
  set section ""
  set counts [dict create unannotated 0 partial 0 unloaded 0 missing_loads 0]
  set stated {}
  foreach line [split $annotation_report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      dict set stated $section $number
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
      if {[leaf_loads $name]} {
        dict incr counts unannotated
        if {[dict get $counts unannotated] <= 5} {
          record annotation_example unannotated $name
        }
      } else {
        dict incr counts unloaded
      }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
      dict incr counts partial
      set driver $name
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
      dict incr counts missing_loads
      if {[dict get $counts missing_loads] <= 5} {
        record annotation_example partial $driver $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed annotation report line: $line"
    }
  }
  if {[dict size $stated] != 2 || [dict get $stated unannotated] != [dict get $counts unannotated] + [dict get $counts unloaded]
      || [dict get $stated partial] != [dict get $counts partial]} {
    error "annotation report counts $stated do not match its lists $counts"
  }
  record annotation {*}[dict values $counts]
}
check_annotation
