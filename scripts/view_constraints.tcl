source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MPA_FINAL)/6_final.odb
read_spef $::env(MPA_FINAL)/6_final.spef

# CONSTRAINTS
# With the tree marked as built, the project's constraints take each port budget from a
# register clock pin chosen against the propagated clocks of every corner loaded. The
# written file names that pin and sources nothing.
set ::clock_tree_built 1
read_sdc $::env(MPA_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MPA_VIEW_SDC)
