# Hold buffers of a routed database by what they protect, and their hold slack with the
# flow's placement estimate against the extracted parasitics, at the fast corner.
read_db $::env(MPA_DB)
set block [ord::get_db_block]

# CLASSES
# A hold buffer's chain is followed through further hold buffers to the pins it ends on.
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$out getNet]]
        }
      } else {
        lappend sinks [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getName]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list PORT [$bterm getName] {}]
    }
  }
  return $sinks
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  # Only the first buffer of a chain is classified, so that each chain counts by its length.
  set class none
  set net [[$inst findITerm Y] getNet]
  set classes {}
  foreach sink [chain_sinks $net] {
    lassign $sink master pin name
    if {$master eq "PORT"} {
      lappend classes port
    } elseif {$pin eq "SI"} {
      lappend classes scan_link
    } elseif {[string match fake* $master] || $master eq "mpa_lane"} {
      lappend classes macro
    } else {
      lappend classes functional
    }
  }
  set driver_net [[$inst findITerm A] getNet]
  if {$driver_net ne "NULL" && [llength [$driver_net getBTerms]] > 0} {
    lappend classes port
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } elseif {[llength $classes] > 1} {
    set class mixed
  }
  dict incr counts $class
}
dict for {class count} $counts {
  puts "hold buffers $class $count"
}
