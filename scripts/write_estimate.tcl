foreach library $::env(MPA_LIBERTY) {
  read_liberty $library
}
read_db $::env(MPA_DB)

# PARASITICS
# The level's own wire settings, as its flow estimates them.
source $::env(MPA_PARASITICS)
estimate_parasitics -placement -spef_file $::env(MPA_SPEF)

# NETLIST
write_verilog $::env(MPA_NETLIST)
