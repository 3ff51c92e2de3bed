source $::env(SCRIPTS_DIR)/util.tcl

# One corner to a session, since with several loaded every view gets the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "view_models: one corner to a session, not $::env(CORNERS)"
}

# LIBRARIES
# The kit's ICG cells pass no rising edge in OpenSTA where ENA or SE is held at 1, so the
# views are written from the same mended copies that the own timing checks read.
set libraries [string toupper $::env(CORNERS)]_LIB_FILES
set ::env($libraries) [exec python3 scripts/timing_session.py --mend {*}$::env($libraries)]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MPA_FINAL)/6_final.odb

# CONSTRAINTS
# The delivered func constraints without set_driving_cell, because the timing model would
# otherwise count the port's driving cell into every arc.
read_sdc $::env(MPA_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MPA_FINAL)/6_final.spef

# VIEWS
set corner $::env(CORNERS)
set design $::env(MPA_DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MPA_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MPA_VIEWS)/$design.lef
}
