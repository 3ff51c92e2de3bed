source scripts/scan_insert.tcl

# Flops are re-created by the swap, and in a session that has read the SDC this strips the
# crossing exceptions that name them. So the swap runs on the synthesized database alone,
# and the next stage reads the constraints by name.
read_db $::env(MPA_DB)
mpa::swap_scan_flops
write_db $::env(MPA_DB)
