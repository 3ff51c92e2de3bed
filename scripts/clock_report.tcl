source scripts/timing_session.tcl

# FLOPS
# Macros and clock gates are left out, since the limits are on flops.
record groups {*}[expr {[llength [lane_instances]] ? [concat top [lane_instances]] : "lane"}]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property [$pin instance] ref_name]]} {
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
    set last($key) [list $late $name]
    set first($key) [list $late $name]
  }
  incr count($key)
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
  record clock $group $clock $count($key) [ps $last_time] $last_pin [ps $first_time] $first_pin
}
record end
