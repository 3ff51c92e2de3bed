# PARTITION OUTPUTS
# Flat timing of run T10 read one hold check from a partition output 0.2 ps short at FF
# (lane 1's elastic FIFO output into u_strip1's payload register), where the flow, with the
# partition's timing view, read +3.2 ps with 6 ps more uncertainty: the view gives that
# output 8.9 ps later than the flat netlist does. The registers that capture a partition
# output therefore get 20 ps of hold uncertainty, as the partitions' inputs get 6 ps more in
# flow/top/hold.sdc.

namespace eval mpa {}

proc mpa::hold_partition_captures {uncertainty} {
  set partition_outputs {}
  foreach lane [get_cells -filter "ref_name == mpa_lane" *] {
    lappend partition_outputs {*}[get_pins -of_objects $lane -filter "direction == output"]
  }
  set captures {}
  foreach path_end [find_timing_paths -through $partition_outputs -path_delay min \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend captures [$path_end pin]
  }
  set clock_pins [dict create]
  foreach pin $captures {
    if {[get_property $pin is_port]} continue
    set clock_pin [mpa::clock_pin_of [$pin instance]]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  if {![dict size $clock_pins]} {
    error "partition_hold: no register captures a partition output"
  }
  puts "partition_hold: [dict size $clock_pins] registers capture a partition output, $uncertainty ps of hold uncertainty"
  set_clock_uncertainty -hold $uncertainty [dict values $clock_pins]
}
