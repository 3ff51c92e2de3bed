# Hold buffers that one stage of the flow added, by the capture pins in their fanout. HOLD_BEFORE
# and HOLD_AFTER name the databases before and after the stage (for the clock tree stage
# 3_place.odb and 4_cts.odb, for global routing 4_cts.odb and 5_1_grt.odb).
foreach variable {HOLD_BEFORE HOLD_AFTER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "hold_classes: $variable is not set"
    exit 1
  }
  if {![file isfile $::env($variable)] || ![file readable $::env($variable)]} {
    puts stderr "hold_classes: $variable $::env($variable) is not a readable database"
    exit 1
  }
}

# BEFORE THE STAGE
# The earlier database is read into a database of its own, since a session holds one design.
set before [odb::dbDatabase_create]
odb::read_db $before $::env(HOLD_BEFORE)
if {[$before getChip] eq "NULL" || [[$before getChip] getBlock] eq "NULL"} {
  puts stderr "hold_classes: $::env(HOLD_BEFORE) holds no design"
  exit 1
}
set existing {}
foreach inst [[[$before getChip] getBlock] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set existing [$inst getName] 1
  }
}
odb::dbDatabase_destroy $before

# AFTER THE STAGE
read_db $::env(HOLD_AFTER)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "hold_classes: $::env(HOLD_AFTER) holds no design"
  exit 1
}

proc is_flop {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] 1
  }
  return [expr {[dict exists $pins D] && [dict exists $pins CLK] && ![dict exists $pins GCLK]}]
}

# The class of one capture pin.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "mpa_lane" && [string match u_lane* [$inst getName]]} {
      return partition_pin
    }
    if {[string match fake* [$master getName]]} {
      return memory_pin
    }
    return other
  }
  if {[is_flop $master]} {
    switch $pin {
      SI { return scan_link }
      D { return flop_to_flop }
    }
  }
  return other
}

# Capture pins in the fanout of a buffer, found through buffers and combinational cells up to
# the first flop, clock gate, macro or output port.
proc capture_pins {net} {
  set ends {}
  set visited [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_flop $master] || [$master findMTerm GCLK] ne "NULL"} {
        lappend ends $iterm
        continue
      }
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[dict size $visited] > 20000} {
        error "fanout of more than 20000 cells"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

# CLASSES
# A buffer whose fanout ends on pins of two classes counts as mixed, by its set of classes.
set counts [dict create scan_link 0 flop_to_flop 0 memory_pin 0 partition_pin 0 other 0 mixed 0]
set other_pins [dict create]
set mixed_kinds [dict create]
set failures {}
set added 0
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  dict set found $name 1
  if {[dict exists $existing $name]} continue
  incr added
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend failures "$name ([[$inst getMaster] getName]) drives no net"
    continue
  }
  if {[catch {capture_pins [$output getNet]} ends]} {
    lappend failures "$name: $ends"
    continue
  }
  if {![llength $ends]} {
    lappend failures "$name drives [[$output getNet] getName], which has no load"
    continue
  }
  set classes {}
  foreach end $ends {
    if {$end eq "port"} {
      dict set classes other 1
      dict incr other_pins "output port"
    } else {
      set class [sink_class $end]
      dict set classes $class 1
      if {$class eq "other"} {
        dict incr other_pins "[[[$end getInst] getMaster] getName]/[[$end getMTerm] getName]"
      }
    }
  }
  if {[dict size $classes] == 1} {
    dict incr counts [lindex [dict keys $classes] 0]
  } else {
    dict incr counts mixed
    dict incr mixed_kinds [join [lsort [dict keys $classes]] " and "]
  }
}
set removed 0
foreach name [dict keys $existing] {
  if {![dict exists $found $name]} {
    incr removed
  }
}

# REPORT
foreach failure $failures {
  puts stderr "hold_classes: cannot classify $failure"
}
puts "hold buffers before [dict size $existing], after [dict size $found], added $added, removed $removed"
dict for {class count} $counts {
  puts [format "hold buffers %-14s %6d" $class $count]
}
dict for {kind count} $mixed_kinds {
  puts [format "hold buffers mixed, %s: %d" $kind $count]
}
dict for {pin count} $other_pins {
  puts [format "hold buffers other ends on %s: %d" $pin $count]
}
if {[llength $failures]} {
  exit 1
}
# No stage of this flow adds none, so a zero more likely means a renamed buffer or a wrong pair.
if {$added == 0} {
  puts stderr "hold_classes: no hold buffer added between the two databases"
  exit 1
}
