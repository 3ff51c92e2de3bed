source scripts/timing_session.tcl

# GROUPS
set lanes [lane_instances]
record instances {*}$lanes
set top_objects [get_ports *]
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ne "mpa_lane"} {
    lappend top_objects $instance
  }
}
set boundary_pins {}
foreach instance $lanes {
  set members($instance) [get_cells $instance/*]
  set boundary_pins [concat $boundary_pins [get_pins $instance/*]]
}

# Every violating path end of one group, or the worst one where none violates.
proc group_ends {side selection} {
  set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends]} {
    return [list 1 $ends]
  }
  return [list 0 [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
}

# A figure rests on a typical-only SRAM view where its worst path passes through one.
proc through_sram {path_end} {
  foreach point [get_property $path_end points] {
    set instance [[get_property $point pin] instance]
    if {$instance ne "NULL" && [regexp {^fake} [get_property $instance ref_name]]} {
      return 1
    }
  }
  return 0
}

set report $::env(CHECK_REPORT)
file delete $report

proc measure {category selection} {
  foreach {check side} {setup max hold min} {
    lassign [group_ends $side $selection] violating ends
    if {![llength $ends]} {
      record slack $check $category none 0 0 0
      continue
    }
    set worst ""
    set total 0.0
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < [$worst slack]} {
        set worst $path_end
      }
      if {$violating} {
        set total [expr {$total + $slack}]
      }
    }
    record slack $check $category [ps [$worst slack]] [ps $total] [expr {$violating ? [llength $ends] : 0}] [through_sram $worst]
    sta::redirect_file_append_begin $::report
    puts "==== $check $category"
    sta::report_path_end $worst
    sta::redirect_file_end
  }
}

# CATEGORIES
# Every partition input is registered and every output is driven from a register, so no
# path leaves a partition and comes back into it.
measure top [list -from $top_objects -to $top_objects]
foreach instance $lanes {
  measure $instance [list -from $members($instance) -to $members($instance)]
}
measure boundary [list -through $boundary_pins]

# RXD CAPTURE
# The capture flops of each copy, on their own, since the top's sign-off sees them only
# through the partition's timing view.
foreach instance $lanes {
  set captures [get_pins -quiet $instance/$::env(CHECK_RXD_PINS)]
  record rxd_pins $instance [llength $captures]
  if {![llength $captures]} {
    continue
  }
  measure rxd_$instance [list -to $captures]
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -to $captures -path_delay $side] 0]
    if {$path_end eq ""} {
      continue
    }
    set start [lindex [get_property $path_end points] 0]
    record rxd_path $instance $side [get_full_name [get_property $start pin]] [ps [$start arrival]] \
      [get_full_name [$path_end pin]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]]
  }
}

# WHOLE DESIGN
record total setup [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]]
record total hold [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]
record end
