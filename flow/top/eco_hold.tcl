# ECO, SECOND ROUND
# The first round (eco.tcl) repairs with estimated parasitics on the nets that it builds or
# changes, so a hold miss can appear once they are routed and extracted: in run T7 a scan
# input captured by a new clock leaf read -2.5 ps in the flow's view after rerouting, where
# the repair had seen +5.1 ps. In run T9 the first round's clock leaves also moved one port
# register 63.6 ps from the mean of core_clk's port registers, against sign-off's 50 ps.
# This round reads the first round's database and extraction and, only if a hold miss
# remains at either corner or a port register lies more than 35 ps from that mean, moves
# such registers onto a nearby leaf that arrives within 12 ps of the mean, repairs hold on
# the extracted parasitics and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/top/port_skew.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
mpa::reload_constraints
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(MPA_ECO_OUT)
set ::mpa::eco_rows {}
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
mpa::eco_figures extracted
set port_target 35
set port_pins [mpa::port_registers core_clk]
lassign [mpa::port_skew core_clk $port_pins] port_count port_worst
if {[sta::worst_slack -min -scene fast] >= 0 && [sta::worst_slack -min -scene slow] >= 0 &&
    $port_worst <= $port_target} {
  puts "ECO: no hold miss and no port register off the mean after the first round; the database stands"
  mpa::write_eco_figures $::env(REPORTS_DIR)/eco_hold_figures.tsv
  exit
}
mpa::record_instances

# REPAIR
remove_fillers
global_route -start_incremental
mpa::repair_port_skew core_clk $port_pins $port_target 12 40
repair_timing -hold -hold_margin 5 -allow_setup_violations
mpa::eco_figures repaired

# LEGALIZATION AND ROUTING
mpa::legalize_changed
mpa::release_changed_nets
global_route -end_incremental
mpa::route_changed $::env(REPORTS_DIR)/eco_hold_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# Extraction drops the routes' patches, so the database is written first.
orfs_write_db $out/6_1_fill.odb

# ROUTED AGAIN
mpa::extract $out/eco.spef
mpa::eco_figures rerouted
mpa::write_eco_figures $::env(REPORTS_DIR)/eco_hold_figures.tsv
mpa::port_skew core_clk $port_pins
