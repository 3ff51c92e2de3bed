source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5 (19 mohm/um) instead of the platform's blended 51 mohm/um,
# which overstated insertion delay by half again.
set_wire_rc -clock -layer M5

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source scripts/scan_insert.tcl
