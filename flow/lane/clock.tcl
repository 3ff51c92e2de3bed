# SRAM CLOCKS
mpa::detach_macro_clocks
