# SETUP GOAL
# Sign-off holds the top to a setup goal at SS (the [[goal]] entry for setup_slack_ns in the
# top's sign-off limits). The ECO repairs setup to that goal plus a margin, so that the worst
# path does not land under the goal when the repaired nets are routed again: the first round
# repairs to goal + 10 ps, and the second round repairs again to goal + 10 ps wherever the
# routed and extracted database reads under goal + 5 ps. In release 1.4 the first round
# repaired to a margin of 5 ps alone, and run T20 signed off at +29.996 ps against +30 ps.

namespace eval mpa {}

# The goal in ps, read from the limits; a missing or unreadable entry stops the ECO.
proc mpa::setup_goal_ps {{limits signoff/top.limits.toml}} {
  set file [open $limits]
  set text [read $file]
  close $file
  set goals {}
  foreach entry [lrange [split [string map {"\[\[goal\]\]" \x01} $text] \x01] 1 end] {
    set entry [lindex [split $entry "\["] 0]
    if {[regexp {figure\s*=\s*"setup_slack_ns"} $entry]} {
      if {![regexp {\nmin\s*=\s*([0-9.eE+-]+)} $entry -> goal] || ![string is double -strict $goal]} {
        error "goals: the setup_slack_ns goal in $limits has no readable min"
      }
      lappend goals $goal
    }
  }
  if {[llength $goals] != 1} {
    error "goals: $limits holds [llength $goals] setup_slack_ns goals, not one"
  }
  # The limits give ns; the flow's constraints are in ps.
  return [expr {[lindex $goals 0] * 1000.0}]
}

set ::mpa::setup_goal [mpa::setup_goal_ps]
set ::mpa::setup_target [expr {$::mpa::setup_goal + 10.0}]
set ::mpa::setup_floor [expr {$::mpa::setup_goal + 5.0}]
puts [format "ECO: setup goal %.1f ps at SS; repairs aim at %.1f ps, and the second round acts under %.1f ps" \
  $::mpa::setup_goal $::mpa::setup_target $::mpa::setup_floor]
