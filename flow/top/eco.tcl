source $::env(SCRIPTS_DIR)/load.tcl
source flow/top/port_skew.tcl
source flow/top/gate_clone.tcl
source flow/top/memory_trim.tcl
source flow/top/goals.tcl
load_design 6_final.odb 6_final.sdc
mpa::reload_constraints
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(MPA_ECO_OUT)
set ::mpa::eco_rows {}

# ROUTED STATE
# The flow's extracted parasitics of the routed database, for both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
mpa::eco_figures routed
mpa::record_instances

# CLOCK STEPS
# The tree stage sizes clusters and port groups so that none of the ECO's clock steps has
# work here. Each prints what it finds.
set port_pins [mpa::port_registers core_clk]
lassign [mpa::port_skew core_clk $port_pins] port_count port_worst
puts [format "ECO: core_clk port registers within %.1f ps of their mean (the second round moves one over 35 ps)" $port_worst]
puts "ECO: [expr {[llength [mpa::slow_gates 72]] / 2}] gates whose subtree reads more than 72 ps (the second round swaps them to SLVT)"

# REPAIR
# With the extracted parasitics the flow's slack falls within a few picoseconds of sign-off's.
# Setup is repaired to the sign-off goal and a margin (flow/top/goals.tcl), hold to a small
# margin, last, since setup repair can shorten paths.
remove_fillers
global_route -start_incremental
# The incremental route reads the database's guides when first asked for its routes, and
# reads none once a net without guides exists: a memory gate's new buffer net, made first,
# stopped the estimates below with EST-0005. They are read here, ahead of the clock steps.
if {![grt::have_routes]} {
  error "ECO: the incremental global route holds no routes"
}
# Sign-off's clock-pin slew limit (60 ps at the typical corner), read at the slow corner.
set slow_pins [mpa::repair_clock_sinks 60 BUFx12_ASAP7_75t_L]
puts "ECO: $slow_pins clock nets with pins over 60 ps given a leaf of their own"
puts "ECO: [mpa::trim_memory_clocks -18.0 2.0 72.0 1] memory clocks trimmed by cell flavour"
# PARASITICS OF CHANGED NETS
# With the extraction alone the resizer has no parasitics source, and each net that a repair
# builds or splits lost its wire: on T13's routed top, after repair_design, the path from
# scan_in[9] to lane 2 read its port net at 2.7 ps in place of 21.8 ps at FF, the hold repair
# gave it five buffers where one met the margin, sign-off then read its hold 69.8 ps over,
# and flat timing missed its setup by 6.3 ps. The global route's estimates, read alone, put
# T13's hold 18 ps and its setup 74 ps better than the extraction. So the estimates are made
# and the extraction read over them: unchanged nets keep the extracted values, and the nets
# that change are estimated from their incremental global route (85 hold buffers on T13's
# database in place of 124, one on scan_in[9]). It follows the clock steps, since a cell
# swapped by odb under the estimates stops repair_design (EST-0104).
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::mpa::setup_target -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations
mpa::eco_figures repaired

# LEGALIZATION AND ROUTING
mpa::legalize_changed
mpa::release_changed_nets
global_route -end_incremental
mpa::route_changed $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# Extraction drops the routes' patches, so the database is written first.
orfs_write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc

# ROUTED AGAIN
mpa::extract $out/eco.spef
mpa::eco_figures rerouted
mpa::write_eco_figures $::env(REPORTS_DIR)/eco_figures.tsv
