# SRAM CLOCKS
mpa::attach_macro_clocks

# CONSTRAINTS AFTER THE TREE
mpa::reload_constraints
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
