source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5, where the top's trunk runs, instead of the platform's
# blended figure, which overstates the long core_clk branches.
set_wire_rc -clock -layer M5

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source scripts/scan_insert.tcl
