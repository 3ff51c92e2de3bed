# SRAM CLOCKS
mpa::attach_memory_gates BUFx12_ASAP7_75t_L

# REGISTER CLOCK GATES
mpa::attach_register_gates ICGx3_ASAP7_75t_L 16 BUFx12_ASAP7_75t_L
detailed_placement

# CONSTRAINTS AFTER THE TREE
mpa::reload_constraints
estimate_parasitics -placement

# GATE BALANCE
mpa::balance_memory_gates 10.0
mpa::balance_register_gates 10.0
mpa::report_memory_clocks

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
