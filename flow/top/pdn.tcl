# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array leaves cuts 34 nm apart against the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# The partition owns M1 to M6, so only M7 straps cross it, dropping onto its M6 supply pins.
# Its straps are offset to continue the core grid's across the partition edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mpa_lane"} {
    set partition_left [lindex [$inst getOrigin] 0]
  }
}
set core_left [[$block getCoreArea] xMin]
set partition_offset [expr {fmod([ord::dbu_to_microns [expr {$core_left - $partition_left}]] + 1.0 + 108.0, 10.8)}]

define_pdn_grid -name partition -voltage_domains CORE -macro -cells mpa_lane
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset $partition_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The core grid's M5 to M7 straps run over the SRAMs, and M5 lands on their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
