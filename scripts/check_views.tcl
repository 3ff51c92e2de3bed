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
puts "RECORD check end"

# OWN TIMING VIEW
# Read last, after the netlist is linked, only to show that it parses without a warning.
read_liberty $::env(CHECK_OWN_LIBERTY)
puts "RECORD end"
