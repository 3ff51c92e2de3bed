set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros go on a 1.728 um by 2.16 um grid, where the rows and the M1 to M7 tracks all repeat,
# so that their pins stay on the top's tracks.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc index_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "floorplan: no index in [$inst getName]"
  }
  return $index
}

# PARTITIONS
set partitions [lsort -command {apply {{a b} {expr {[index_of $a {u_lane(\d)}] - [index_of $b {u_lane(\d)}]}}}} \
  [mpa::find_macro mpa_lane]]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] partitions found"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height

set channel 6.48
set stack_height [expr {4 * $partition_height + 3 * $channel}]
set partition_left [snap [expr {$core_left + 3.0}] 1.728]
set stack_top [snap [expr {($core_top + $core_bottom + $stack_height) / 2}] 2.16]

foreach partition $partitions {
  set lane [index_of $partition {u_lane(\d)}]
  set y [expr {$stack_top - ($lane + 1) * $partition_height - $lane * $channel}]
  place $partition $partition_left $y R0
}

# Channels between partitions carry routing only.
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
  set top_box [$upper getBBox]
  set bottom_box [$lower getBBox]
  odb::dbBlockage_create $block [$core xMin] [$bottom_box yMax] [$bottom_box xMax] [$top_box yMin]
}

# HISTOGRAM SRAMS
# Each sits in its lane's strip with its pins facing west, so that the read, forward and
# increment loop is placed against the pins.
set partition_right [expr {$partition_left + $partition_width}]
foreach sram [mpa::find_macro fakeregfile_128x64] {
  set lane [index_of $sram {hist\D*(\d)}]
  lassign [size_of $sram] sram_width sram_height
  set box [[lindex $partitions $lane] getBBox]
  set centre [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  place $sram [snap [expr {$partition_right + 15.0}] 1.728] \
    [snap [expr {$centre - $sram_height / 2}] 2.16] R0
}

# TRACE BANKS
# Pair p holds banks 2p and 2p+1, pair 0 at the north. The west bank is mirrored so that the
# pins of both face the pair's own channel, where its stage-two write register is placed.
set banks [mpa::find_macro fakeram_256x128]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] trace banks found"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_channel 14.0
set east_bank_left [snap [expr {$core_right - 3.0 - $bank_width}] 1.728]
set west_bank_left [snap [expr {$east_bank_left - $pair_channel - $bank_width}] 1.728]
set pair_pitch [expr {($core_top - $core_bottom) / 4}]

foreach bank $banks {
  set index [index_of $bank {bank\D*(\d)}]
  set pair [expr {$index / 2}]
  set y [snap [expr {$core_top - ($pair + 0.5) * $pair_pitch - $bank_height / 2}] 2.16]
  if {$index % 2 == 0} {
    place $bank $west_bank_left $y MY
  } else {
    place $bank $east_bank_left $y R0
  }
}

# WEST PINS
# Each lane's PHY pins sit level with the partition's own pins, so that only a port buffer
# and a short wire lie between them.
foreach partition $partitions {
  set lane [index_of $partition {u_lane(\d)}]
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(rxd|rx_clk|rx_rst_n)(\[\d+\])?$} $name -> base bit]} continue
    lassign [$iterm getAvgXY] found x y
    place_pin -pin_name $base$lane$bit -layer M4 -pin_size {0.24 0.024} \
      -location [list [ord::dbu_to_microns [[$block getDieArea] xMin]] [ord::dbu_to_microns $y]] \
      -force_to_die_boundary
  }
}

# EAST PINS
# Scan ports of a lane's chains sit level with that lane, the top's own near mid-height,
# with core_clk at mid-height between the timebase group above and the ring group below.
set middle [expr {($core_top + $core_bottom) / 2}]
set pitch 0.96

foreach partition $partitions {
  set lane [index_of $partition {u_lane(\d)}]
  set box [$partition getBBox]
  set centre [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  set ports {}
  for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  mpa::place_pins east $ports -centre [lindex $ports 0] -at $centre -pitch $pitch
}

set ports {scan_en}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend ports trig_in trig_out core_rst_n core_clk ring_clk ring_rst_n ring_in_valid
lappend ports {*}[mpa::bus_bits ring_in_data 8] ring_out_valid {*}[mpa::bus_bits ring_out_data 8]
mpa::place_pins east $ports -centre core_clk -at $middle -pitch $pitch
