# ECO, SECOND ROUND
# The first round (eco.tcl) repairs with estimated parasitics on the nets that it builds or
# changes, so a hold miss can appear once they are routed and extracted: in run T7 a scan
# input captured by a new clock leaf read -2.5 ps in the flow's view after rerouting, where
# the repair had seen +5.1 ps. In run T9 the first round's clock leaves also moved one port
# register 63.6 ps from the mean of core_clk's port registers, against sign-off's 50 ps.
# This round reads the latest database and extraction. It first trims the memory clocks by
# cell flavour alone (flow/top/memory_trim.tcl), which needs no new routing. It then acts only
# if a hold miss remains at either corner, setup at SS reads under the goal plus 5 ps
# (flow/top/goals.tcl), a pin misses its slew limit at SS, a leaf buffer of the first round hangs
# on a gate more than 40 um away (flow/top/gate_clone.tcl), a gate and its subtree read more
# than 72 ps (the budget is 75 ps), a port register lies more than 35 ps from that mean, or a
# memory clock left outside its window has a gate with a slow clock input.
# It then copies such gates beside their far leaf, gives slow gates and their leaves the
# SLVT cells, moves such registers onto a nearby leaf that arrives within 12 ps of the mean
# (or a late one onto the net above its leaf), puts a buffer in front of such memory gates
# (flow/top/memory_trim.tcl), upsizes the drivers of slew misses, repairs
# setup to the goal plus 10 ps where it read short, repairs hold on the extracted parasitics
# and routes the changed nets again. The Makefile runs it
# up to three times, each in a session of its own; a pass that finds nothing to mend leaves
# the database as it is. In run T10 one pass left a scan link 7.1 ps short of hold at SS
# after rerouting.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/top/port_skew.tcl
source flow/top/gate_clone.tcl
source flow/top/partition_hold.tcl
source flow/top/memory_trim.tcl
source flow/top/goals.tcl

# SLEW
# A driver whose output still misses its slew limit at SS takes the next larger drive of its
# own cell, up to four steps. In run T19 the first round's repair_design left an inverter
# that drives a lane's ring input 180 um away at 329 ps against 320.
proc mpa::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mpa::upsize_slew_drivers {} {
  set count 0
  foreach name [mpa::slew_violators] {
    set inst [[get_pins $name] instance]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} {
      continue
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet "*/${family}x*${flavour}"] {
      set cell_name [get_property $cell name]
      if {![regexp "^${family}x(\[0-9\]+)${flavour}\$" $cell_name -> other] || $other <= $size} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell_name]} {
          set usable 0
        }
      }
      if {$usable} {
        lappend sizes [list $other $cell_name]
      }
    }
    foreach candidate [lrange [lsort -integer -index 0 $sizes] 0 3] {
      replace_cell $inst [lindex $candidate 1]
      if {[lsearch -exact [mpa::slew_violators] $name] < 0} {
        puts "ECO: [get_full_name $inst] $master to [lindex $candidate 1] for slew"
        incr count
        break
      }
    }
  }
  return $count
}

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
# MEMORY CLOCKS
# On the routed and extracted database the trim reads what the clock report reads, and a
# flavour swap needs no new routing, so it comes first and is recorded as no change.
set memory_trimmed [mpa::trim_memory_clocks -18.0 2.0 72.0 0]
puts "ECO: $memory_trimmed memory clocks trimmed by cell flavour, wires kept"
puts "ECO: [mpa::memory_clock_misses -20.0 5.0 75.0] memory clocks outside -20 to +5 ps or over a 75 ps gate subtree"
set memory_window {-20.0 5.0 75.0}
set memory_gates [llength [mpa::memory_gates_to_buffer 60 $memory_window]]
puts "ECO: $memory_gates memory gates of such clocks with a clock input slew over 60 ps at SS"
set setup_worst [sta::worst_slack -max -scene slow]
set setup_short [expr {$setup_worst < $::mpa::setup_floor}]
puts [format "ECO: worst setup %.1f ps at SS" $setup_worst]
set port_target 35
set port_pins [mpa::port_registers core_clk]
lassign [mpa::port_skew core_clk $port_pins] port_count port_worst
set gate_reach 40
set far_gated [expr {[llength [mpa::far_gated_buffers $gate_reach]] / 5}]
puts "ECO: $far_gated leaf buffers more than $gate_reach um from their gate"
set gate_limit 72
set slow_gates [expr {[llength [mpa::slow_gates $gate_limit]] / 2}]
puts "ECO: $slow_gates gates whose subtree reads more than $gate_limit ps"
set slow_pins [llength [mpa::slew_violators]]
puts "ECO: $slow_pins pins over their slew limit at SS"
if {[sta::worst_slack -min -scene fast] >= 0 && [sta::worst_slack -min -scene slow] >= 0 &&
    $port_worst <= $port_target && !$far_gated && !$slow_gates && !$slow_pins && !$setup_short &&
    !$memory_gates} {
  if {$memory_trimmed} {
    # The swaps keep every footprint and pin, so the routing and the extraction stand.
    orfs_write_db $out/6_1_fill.odb
    puts "ECO: no hold miss, no setup under the floor, no port register off the mean, no far gated leaf, no slow gate and no slew miss; the memory clock swaps are written"
  } else {
    puts "ECO: no hold miss, no setup under the floor, no port register off the mean, no far gated leaf, no slow gate, no slew miss and no memory clock to trim; the database stands"
  }
  mpa::write_eco_figures $::env(REPORTS_DIR)/eco_hold_figures.tsv
  exit
}
mpa::record_instances

# REPAIR
remove_fillers
global_route -start_incremental
# The incremental route reads the database's guides when first asked for its routes, and
# reads none once a net without guides exists: a memory gate's new buffer net, made first,
# stopped the estimates below with EST-0005. They are read here, ahead of the clock steps.
if {![grt::have_routes]} {
  error "ECO: the incremental global route holds no routes"
}
mpa::clone_far_gates $gate_reach 15
mpa::speed_slow_gates $gate_limit
puts "ECO: [mpa::buffer_memory_gates 60 BUFx4_ASAP7_75t_R $memory_window] memory gates given a buffer in front"
mpa::repair_port_skew core_clk $port_pins $port_target 12 40
# A cell swapped under the estimates stops the repair (EST-0104), so the slew drivers are
# sized first, on the extraction.
puts "ECO: [mpa::upsize_slew_drivers] drivers upsized for slew"
# As in the first round (eco.tcl), the nets that change are estimated from their incremental
# global route, and the rest keep the extraction, after the clock steps' odb edits.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
if {$setup_short} {
  repair_timing -setup -setup_margin $::mpa::setup_target -skip_last_gasp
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
