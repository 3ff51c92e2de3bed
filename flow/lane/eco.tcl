source $::env(SCRIPTS_DIR)/load.tcl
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

# GATE SUBTREE TRIM
# The elastic FIFO's entry gates drive 34 flops spread over the whole FIFO through two leaf
# buffers, and on the routed lane some of them take up to 78 ps at SS against the clock
# report's limit of 75 ps. A subtree over 72 ps has its leaf buffers swapped to SLVT, which
# gains about 6 ps and keeps the footprint and the wires.
proc gate_subtree {gate} {
  set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set latest 0.0
  set buffers {}
  set drivers [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        lappend buffers $instance
        lappend drivers {*}[get_pins -of_objects $instance -filter "direction == output"]
      } else {
        set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
      }
    }
  }
  return [list [expr {$latest - [get_property $input arrival_max_rise]}] $buffers]
}

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  lassign [gate_subtree $gate] before buffers
  if {$before <= 72.0} continue
  foreach buffer $buffers {
    set master [get_property $buffer ref_name]
    if {[regsub {_(L|R)$} $master {_SL} faster]} {
      replace_cell $buffer $faster
    }
  }
  lassign [gate_subtree $gate] after
  puts [format "gate trim: %s %.1f to %.1f ps at SS" [get_full_name $gate] $before $after]
}
mpa::record_instances

# REPAIR
# With the extracted parasitics the flow's slack falls within a few picoseconds of sign-off's,
# so the margins are small. Hold is repaired last, since setup repair can shorten paths.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_last_gasp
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
