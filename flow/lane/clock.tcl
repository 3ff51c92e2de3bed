# SRAM CLOCKS
mpa::detach_memory_gates 2

# REGISTER CLOCK GATES
mpa::detach_register_gates
