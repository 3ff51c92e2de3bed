namespace eval mpa {
  variable macro_clocks {}
}

# Takes the clock pins of every macro off their nets before the tree is built, so the tree
# builder does not give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Each pin remembers the registers that shared its net.
proc mpa::detach_macro_clocks {} {
  variable macro_clocks
  set macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set port [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
      if {![llength $port] || ![get_property [lindex $port 0] is_register_clock]} continue
      set registers {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] isCore] && [[$sink getMTerm] getSigType] ne "POWER"} {
          if {[[$sink getInst] getName] ne [$inst getName]} {
            lappend registers [[$sink getInst] getName] [[$sink getMTerm] getName]
          }
        }
      }
      if {![llength $registers]} {
        error "detach_macro_clocks: [$inst getName] [[$iterm getMTerm] getName] shares its clock net with no register"
      }
      lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $registers]
      $iterm disconnect
    }
  }
  puts "detach_macro_clocks: [llength $macro_clocks] macro clock pins taken off the tree"
}

# Hangs each detached macro clock pin on the leaf net of the nearest register that shared
# its net before the tree was built.
proc mpa::attach_macro_clocks {} {
  variable macro_clocks
  set block [ord::get_db_block]
  foreach entry $macro_clocks {
    lassign $entry name pin_name registers
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach {register register_pin} $registers {
      set sink [[$block findInst $register] findITerm $register_pin]
      lassign [$sink getAvgXY] ok sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set net [$sink getNet]
      }
    }
    $iterm connect $net
    puts "attach_macro_clocks: $name/$pin_name on [$net getName]"
  }
}

# Reads the mode's constraints again once the tree is built, so that port budgets count
# from the registers' mean clock arrival.
proc mpa::reload_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(MPA_SDC)
}
