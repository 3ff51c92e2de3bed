# LIBRARIES
# The kit's Liberty raises warning 1212 (a timing group on an output pin) on some cells,
# and the platform suppresses it too. It is held back only while the Liberty is read.
suppress_msg 1212
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
unsuppress_msg 1212
puts "RECORD libraries [llength $::env(CHECK_LIBERTY)]"

# DELIVERED VIEWS
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
puts "RECORD design [llength [get_cells *]] [llength [get_ports *]] [llength [all_clocks]]"

# CONSTRAINED
# Every line between the two records is a finding.
puts "RECORD check begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks

# check_setup counts a register as clocked when its clock pin sees either transition of a
# clock. A clock gate whose ENA or SE is held at 1 can pass the falling edge alone, so every
# register clock pin and gate output must see both.
sta::worst_slack_cmd max
set clock_sinks [all_registers -clock_pins]
lappend clock_sinks {*}[get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter is_clock_gate *] -filter "direction == output"]
foreach pin $clock_sinks {
  set vertex [lindex [$pin vertices] 0]
  set seen {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    if {[$paths has_next]} {
      lappend seen $transition
    }
    $paths finish
  }
  if {[llength $seen] == 1} {
    puts "Warning: clock pin [get_full_name $pin] sees only the $seen transition of its clock"
  }
}
puts "RECORD check end"

# OWN TIMING VIEW
# Read last, after the netlist is linked, only to show that it parses without a warning.
read_liberty $::env(CHECK_OWN_LIBERTY)
puts "RECORD end"
