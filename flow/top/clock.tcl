# CLOCK GATES
# Every clock gate's clock input comes off its net before the tree is built and is hung on
# the register tree after it. The tree builder would otherwise put the gates on the
# partitions' macro tree and build two buffer levels under each, about 100 ps for a gate and
# its subtree. The partitions stay on, so that the tree builder balances their pins against
# the register tree with the insertion delay that the lane's timing view gives.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    lappend memories $inst
  }
}

proc register_clock {iterm} {
  set port [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $port] && [get_property [lindex $port 0] is_register_clock]}]
}

# MEMORY REGISTERS
# A memory clock pin's registers are those that write the memory through the input pins
# checked against it, found in the fan-in of those pins while every gate still passes the
# clock, as the own clock report counts them. A list of paths per pin stops short of the
# histogram's write data. The memory is clocked with them, since a late memory clock costs
# hold at its input pins and an early one only setup into it.
set path_registers {}
foreach inst $memories {
  set name [$inst getName]
  set checked {}
  foreach path_end [find_timing_paths -to [get_pins $name/* -filter "direction==input"] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_check] && ![$path_end is_path_delay]} {
      dict lappend checked [get_full_name [[$path_end target_clk_path] pin]] [$path_end pin]
    }
  }
  dict for {clock_pin pins} $checked {
    set names {}
    foreach startpoint [get_fanin -to $pins -startpoints_only -flat] {
      if {[get_property $startpoint is_port]} continue
      dict set names [string map {\\ {}} [get_full_name [$startpoint instance]]] 1
    }
    dict set path_registers [string map {\\ {}} $clock_pin] $names
  }
}

# MEMORY CLOCK GATES
# Each SRAM clock pin is driven by a gate of its own wrapper. The gate keeps those registers
# of its input net that lie on the memory's paths, counting the registers behind the other
# gates on that net.
set ::mpa::top_memory_gates {}
set memory_gate_names {}
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} continue
    set gate NULL
    set loads 0
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set gate [$candidate getInst]
      } elseif {[$candidate isInputSignal]} {
        incr loads
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "clock: [$inst getName] $pin is not driven by a clock gate"
    }
    if {$loads != 1} {
      error "clock: gate [$gate getName] drives $loads pins, not [$inst getName] $pin alone"
    }
    lappend memory_gate_names [$gate getName]
    set input [$gate findITerm CLK]
    set sinks {}
    foreach sink [[$input getNet] getITerms] {
      set load [$sink getInst]
      if {![$sink isInputSignal] || [[$load getMaster] isBlock]} continue
      if {[register_clock $sink]} {
        lappend sinks $sink
      } elseif {[string match ICG* [[$load getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
          if {[$gated isInputSignal] && ![[$gated getInst] isBlock] && [register_clock $gated]} {
            lappend sinks $gated
          }
        }
      }
    }
    set registers {}
    foreach sink $sinks {
      if {[dict exists $path_registers [$inst getName]/$pin] && [dict exists [dict get $path_registers [$inst getName]/$pin] [string map {\\ {}} [[$sink getInst] getName]]]} {
        lappend registers [[$sink getInst] getName] [[$sink getMTerm] getName]
      }
    }
    if {![llength $registers]} {
      error "clock: gate [$gate getName] of [$inst getName] $pin shares its clock net with no register"
    }
    lappend ::mpa::top_memory_gates [list [$gate getName] [$inst getName] $pin $registers]
  }
}
puts "clock: [llength $::mpa::top_memory_gates] memory clock gates"
if {[llength $::mpa::top_memory_gates] != 16} {
  error "clock: expected 16 memory clock gates, found [llength $::mpa::top_memory_gates]"
}

# REGISTER CLOCK GATES
# The registers of each gate stand on the gate's own input net while the tree is built, so
# that the tree reaches them with leaves of their region, and go back behind their gate after
# it. Each gate keeps its root net and its registers.
set ::mpa::top_register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $memory_gate_names} continue
  set root [[$inst findITerm CLK] getNet]
  if {$root eq "NULL"} {
    error "clock: gate [$inst getName] has no clock"
  }
  set registers {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$sink isInputSignal]} continue
    if {[[$sink getInst] isBlock] || ![register_clock $sink]} {
      error "clock: gate [$inst getName] drives [[$sink getInst] getName], which is no register"
    }
    lappend registers [[$sink getInst] getName] [[$sink getMTerm] getName]
  }
  lappend ::mpa::top_register_gates [list [$inst getName] [$root getName] $registers]
}

# DETACHMENT
foreach entry $::mpa::top_memory_gates {
  [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
}
set moved 0
foreach entry $::mpa::top_register_gates {
  lassign $entry name root registers
  [[$block findInst $name] findITerm CLK] disconnect
  foreach {register pin} $registers {
    set iterm [[$block findInst $register] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $root]
    incr moved
  }
}
puts "clock: [llength $::mpa::top_memory_gates] memory and [llength $::mpa::top_register_gates] register clock gates taken off the tree, $moved gated registers on their roots"
