source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MPA_STAGE).odb $::env(MPA_STAGE).sdc

# PARASITICS
# Before the tree the clocks are ideal; once it is built they are propagated.
if {[string index $::env(MPA_STAGE) 0] in {4 5 6}} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SETUP
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}

# HOLD
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

# CLOCK TREE
if {[info exists ::clock_tree_built]} {
  report_clock_latency -scenes slow
  report_clock_skew -setup -scenes slow
}

# THRESHOLD VOLTAGE MIX
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "cells %sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}

# UNCONSTRAINED
check_setup -verbose -unconstrained_endpoints
