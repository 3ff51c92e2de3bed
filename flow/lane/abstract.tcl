source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MPA_STAGE).odb

# CONSTRAINTS
# The views are written from constraints without set_driving_cell, because the timing
# model would otherwise count the port's driving cell into every arc.
read_sdc $::env(MPA_ABSTRACT)/func.sdc
source flow/lane/setup.tcl

# PARASITICS
set corner [lindex $::env(CORNERS) 0]
if {[string index $::env(MPA_STAGE) 0] in {4 5 6}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$::env(MPA_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(MPA_STAGE).spef
} else {
  estimate_parasitics -placement
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mpa_lane_$corner -cell_name mpa_lane $::env(MPA_ABSTRACT)/mpa_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MPA_ABSTRACT)/mpa_lane.lef
}
