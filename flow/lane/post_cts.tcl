# SRAM CLOCKS
# Gate and buffer are SLVT. Even so the two take about 17 ps longer at SS than the leaf
# buffers beside them, and the memory is clocked that much after its registers.
mpa::attach_memory_gates ICGx2_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# REGISTER CLOCK GATES
# The gates are SLVT. Each elastic FIFO entry spans the whole FIFO, and in LVT its gate and
# two leaf buffers took up to 80 ps at SS against a budget of 75.
mpa::attach_register_gates ICGx3_ASAP7_75t_SL 17 BUFx12_ASAP7_75t_L

# RXD CAPTURE FLOPS
# The 20 flops must lie within 30 ps of each other, and the tree builder may split even a
# tight block among neighbouring leaves.
mpa::share_leaf [mpa::port_flops [mpa::bus_bits rxd 20 ascending]] capture
detailed_placement

# CONSTRAINTS AFTER THE TREE
mpa::reload_constraints
estimate_parasitics -placement
mpa::report_memory_clocks

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY OF ADDED CELLS
global_connect
