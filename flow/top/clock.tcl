# SRAM CLOCKS
# The SRAM clock pins come off the nets before the tree is built and are hung on the register
# tree after it. The partitions stay on, so that the tree builder balances their pins against
# the register tree with the insertion delay that the lane's timing view gives. The shared
# detach would take them off too, since their clock pins are register clocks in that view, and
# it would leave the histogram SRAMs' write clock on the root, since that view does not mark it.
set ::mpa::macro_clocks {}
set expected 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} continue
  incr expected [expr {$master eq "fakeram_256x128" ? 1 : 2}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {[$sink isInputSignal] && ![[$load getMaster] isBlock] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers [$load getName] CLK
      }
    }
    if {![llength $registers]} {
      error "clock: [$inst getName] $pin shares its clock net with no register"
    }
    lappend ::mpa::macro_clocks [list [$inst getName] $pin $registers]
    $iterm disconnect
  }
}
puts "clock: [llength $::mpa::macro_clocks] SRAM clock pins taken off the tree"
if {[llength $::mpa::macro_clocks] != $expected} {
  error "clock: expected $expected SRAM clock pins, found [llength $::mpa::macro_clocks]"
}
