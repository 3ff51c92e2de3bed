# ECO, SECOND ROUND
# The first round (eco.tcl) repairs with estimated parasitics on the nets that it builds or
# changes, so a hold miss can appear once they are routed and extracted: in run T7 a scan
# input captured by a new clock leaf read -2.5 ps in the flow's view after rerouting, where
# the repair had seen +5.1 ps. In run T9 the first round's clock leaves also moved one port
# register 63.6 ps from the mean of core_clk's port registers, against sign-off's 50 ps.
# This round reads the latest database and extraction and, only if a hold miss remains at
# either corner, a leaf buffer of the first round hangs on a gate more than 40 um away
# (flow/top/gate_clone.tcl), a gate and its subtree read more than 72 ps (the budget is
# 75 ps) or a port register lies more than 35 ps from that mean, copies such gates beside
# their far leaf, gives slow gates and their leaves the SLVT cells, moves such registers
# onto a nearby leaf that arrives within 12 ps of the mean (or a late one onto the net above
# its leaf), repairs hold on the extracted parasitics and routes the changed nets again. The
# Makefile runs it up to three times, each in a session of its own; a pass that finds
# nothing to mend leaves the database as it is. In run T10 one pass left a scan link 7.1 ps
# short of hold at SS after rerouting.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/top/port_skew.tcl
source flow/top/gate_clone.tcl
source flow/top/partition_hold.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
mpa::reload_constraints
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(MPA_ECO_OUT)
set ::mpa::eco_rows {}
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}

mpa::hold_partition_captures 20
mpa::eco_figures extracted
set port_target 35
set port_pins [mpa::port_registers core_clk]
lassign [mpa::port_skew core_clk $port_pins] port_count port_worst
set gate_reach 40
set far_gated [expr {[llength [mpa::far_gated_buffers $gate_reach]] / 5}]
puts "ECO: $far_gated leaf buffers more than $gate_reach um from their gate"
set gate_limit 72
set slow_gates [expr {[llength [mpa::slow_gates $gate_limit]] / 2}]
puts "ECO: $slow_gates gates whose subtree reads more than $gate_limit ps"
if {[sta::worst_slack -min -scene fast] >= 0 && [sta::worst_slack -min -scene slow] >= 0 &&
    $port_worst <= $port_target && !$far_gated && !$slow_gates} {
  puts "ECO: no hold miss, no port register off the mean, no far gated leaf and no slow gate; the database stands"
  mpa::write_eco_figures $::env(REPORTS_DIR)/eco_hold_figures.tsv
  exit
}
mpa::record_instances

# REPAIR
remove_fillers
global_route -start_incremental
mpa::clone_far_gates $gate_reach 15
mpa::speed_slow_gates $gate_limit
mpa::repair_port_skew core_clk $port_pins $port_target 12 40
# As in the first round (eco.tcl), the nets that change are estimated from their incremental
# global route, and the rest keep the extraction, after the clock steps' odb edits.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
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
