# Procedures of the ECO stage, shared by both levels. Each level's eco.tcl is the sequence.

namespace eval mpa {}

# FIGURES
# One row of the before-and-after table: setup and hold at the corners that bind them, and
# the electrical violations that sign-off counts.
proc mpa::eco_figures {label} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set hold_slow [sta::worst_slack -min -scene slow]
  set setup_fast [sta::worst_slack -max -scene fast]
  set row [list $label \
    [format %.1f $setup] [format %.1f $setup_fast] \
    [format %.1f $hold] [format %.1f $hold_slow] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
  puts "ECO figures: [join $row { }]"
  lappend ::mpa::eco_rows $row
}

proc mpa::write_eco_figures {path} {
  set out [open $path w]
  puts $out [join {stage setup_slow_ps setup_fast_ps hold_fast_ps hold_slow_ps setup_endpoints hold_endpoints slew_pins cap_pins instances} \t]
  foreach row $::mpa::eco_rows {
    puts $out [join $row \t]
  }
  close $out
}

# START STATE
# Master and location of every instance before the repair, so that only new, resized and
# moved cells are legalized and rerouted.
proc mpa::record_instances {} {
  set ::mpa::eco_start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::mpa::eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

proc mpa::unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::mpa::eco_start $name]} {
    return 0
  }
  return [expr {[dict get $::mpa::eco_start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# CLOCK SINKS
# A register's clock pin whose slew at the slow corner exceeds the limit sits at the far
# end of a long clock wire. Sign-off holds clock-pin slew to the limit at the typical corner,
# where slews are lower, so the slow corner's reading is the safe side. Such pins get a leaf
# buffer of their own, placed among them and driven from the net one level up the tree (the
# input of their present buffer, or the output of their clock gate), so that their clock
# arrives with a sharp edge and without the long wire behind their present driver. The net
# they leave loses its wires, since they reach the moved pins. Returns the number of buffers
# added.
proc mpa::repair_clock_sinks {limit_ps master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "repair_clock_sinks: no master $master_name"
  }
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "direction==input"] {
    if {![get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "repair_clock_sinks: [get_full_name $pin] is not an instance pin"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    dict lappend groups [$net getName] $iterm
    puts "repair_clock_sinks: [get_full_name $pin] slew [format %.1f $slew] ps on [$net getName]"
  }
  set count 0
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "repair_clock_sinks: net $name has no driving instance"
    }
    # A clock gate is a driver of the tree in its own right, and its enable and test enable
    # are data. Pins that it drives get their leaf from its output, so that they stay gated.
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set parent $net
    } else {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs [$candidate getNet]
        }
      }
      if {[llength $inputs] != 1} {
        error "repair_clock_sinks: driver [$driver getName] ($driver_master) of $name is neither a buffer nor a clock gate"
      }
      set parent [lindex $inputs 0]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $iterms]
    while {[$block findInst clkbuf_sink_$count] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sink_$count]
    set leaf [odb::dbNet_create $block clknet_sink_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "repair_clock_sinks: $n pins of $name on clkbuf_sink_$count, driven from [$parent getName] ([expr {$parent eq $net ? "output" : "input"}] of [$driver getName])"
    incr count
  }
  return [dict size $groups]
}

# LEGALIZATION
# Unchanged cells are locked, so that the legalizer moves only new and resized ones.
proc mpa::legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [mpa::unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# REROUTING
# Every signal net on a new, resized or moved cell loses its wires and is routed again, and
# so does every net on a cell within reach microns of one. A pin next to a new cell can
# lose its access point while its old wire stays (DRT-1231), so the neighbours are taken
# too, and further out on each such failure.
proc mpa::release_changed_nets {{reach 0}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![mpa::unchanged $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [$block micronsToDbu $reach]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set near [expr {![mpa::unchanged $inst]}]
    if {!$near && $margin > 0} {
      set box [$inst getBBox]
      foreach changed $boxes {
        lassign $changed x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
            [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $nets] nets released for routing (reach $reach um)"
  return [dict size $nets]
}

proc mpa::release_pin_nets {pins} {
  set block [ord::get_db_block]
  set count 0
  foreach pin $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "ECO: [llength $pins] pins without access, $count nets released"
}

proc mpa::route_changed {drc_report} {
  set arguments [list -output_drc $drc_report -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $attempt > 4 || [llength $pins] == 0} {
      error $message
    }
    mpa::release_pin_nets [dict values $pins]
    mpa::release_changed_nets $attempt
  }

  # Rerouted nets can break the antenna rules again.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
  }
  if {[check_antennas] > 0} {
    error "ECO: antenna violations remain after three repairs"
  }
}

# PARASITICS
# The extraction rules of the flow's final report, for both corners.
proc mpa::extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
