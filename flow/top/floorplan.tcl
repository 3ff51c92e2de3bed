set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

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

proc centre_y {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows and M4 tracks repeat every 2.16 um, so a macro's y is kept on that grid.
proc on_rows {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

# PARTITIONS
# Stacked in lane order down the west edge, lane 0 at the north, unrotated.
set partitions [lsort -command {apply {{a b} {expr {[index_of $a {u_lane(\d)}] - [index_of $b {u_lane(\d)}]}}}} \
  [mpa::find_macro mpa_lane]]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] partitions found"
}
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set partition_pitch [expr {$partition_height + $::env(MPA_CHANNEL)}]
foreach partition $partitions {
  set lane [index_of $partition {u_lane(\d)}]
  set y [expr {$::env(MPA_STACK_BOTTOM) + (3 - $lane) * $partition_pitch}]
  place $partition $::env(MPA_PARTITION_LEFT) $y R0
}

# Channels between partitions carry routing only. Their rows are cut back to the partitions'
# east edge, since a blockage there would still get taps and end caps that are in no row.
foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
  set channel_top [[$upper getBBox] yMin]
  set channel_bottom [[$lower getBBox] yMax]
  set east_edge [[$lower getBBox] xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top || [$box xMin] >= $east_edge} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set skipped [expr {($east_edge - $x + $step - 1) / $step}]
    set remaining [expr {[$row getSiteCount] - $skipped}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$remaining > 0} {
      odb::dbRow_create $block $name $site [expr {$x + $skipped * $step}] $y $orient HORIZONTAL $remaining $step
    }
  }
}

# HISTOGRAM SRAMS
# Each sits in its lane's strip, level with its partition and with its pins facing west, so
# that the read, forward and increment loop is placed against the pins.
set histograms [mpa::find_macro fakeregfile_128x64]
if {[llength $histograms] != 4} {
  error "floorplan: [llength $histograms] histogram SRAMs found"
}
foreach sram $histograms {
  set lane [index_of $sram {u_hist(\d)}]
  set height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
  set y [on_rows [expr {[centre_y [lindex $partitions $lane]] - $height / 2}]]
  place $sram $::env(MPA_HISTOGRAM_LEFT) $y R0
}

# TRACE BANKS
# Pair p holds the banks that entry address bits 10:9 select, pair 0 at the north, each pair
# level with one partition. The west bank is mirrored so that the pins of both face the
# pair's own channel, where its stage-two write register is placed.
set banks [mpa::find_macro fakeram_256x128]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] trace banks found"
}
foreach bank $banks {
  set pair [index_of $bank {u_pair(\d)}]
  set side [index_of $bank {u_bank_(west|east)}]
  set height [ord::dbu_to_microns [[$bank getMaster] getHeight]]
  set y [on_rows [expr {[centre_y [lindex $partitions $pair]] - $height / 2}]]
  if {$side eq "west"} {
    place $bank $::env(MPA_WEST_BANK_LEFT) $y MY
  } else {
    place $bank $::env(MPA_EAST_BANK_LEFT) $y R0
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
      -location [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $y]] \
      -force_to_die_boundary
  }
}

# EAST PINS
# The east banks cover most of the east edge, so the pins sit in the gaps between the pairs.
# Lanes 0 and 1 take the gaps above their pairs and lanes 2 and 3 those below, which leaves
# the middle gap to the top's own ports, with core_clk at mid-height.
set pitch 0.768
set east_banks {}
foreach bank $banks {
  if {[index_of $bank {u_bank_(west|east)}] eq "east"} {
    lappend east_banks $bank
  }
}
set east_banks [lsort -command {apply {{a b} {expr {[index_of $a {u_pair(\d)}] - [index_of $b {u_pair(\d)}]}}}} $east_banks]
set gap_tops [list [ord::dbu_to_microns [$core yMax]]]
set gap_bottoms {}
foreach bank $east_banks {
  set box [$bank getBBox]
  lappend gap_bottoms [ord::dbu_to_microns [$box yMax]]
  lappend gap_tops [ord::dbu_to_microns [$box yMin]]
}
lappend gap_bottoms [ord::dbu_to_microns [$core yMin]]

foreach partition $partitions {
  set lane [index_of $partition {u_lane(\d)}]
  set gap [expr {$lane < 2 ? $lane : $lane + 1}]
  set ports {}
  for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set middle [expr {([lindex $gap_tops $gap] + [lindex $gap_bottoms $gap]) / 2}]
  mpa::place_pins east $ports -centre [lindex $ports 0] -at [expr {$middle + 3 * $pitch}] -pitch $pitch
}

set ports {trig_in trig_out scan_en}
for {set chain 16} {$chain < 20} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend ports core_rst_n core_clk ring_clk ring_rst_n ring_in_valid
lappend ports {*}[mpa::bus_bits ring_in_data 8] ring_out_valid {*}[mpa::bus_bits ring_out_data 8]
set middle [expr {([lindex $gap_tops 2] + [lindex $gap_bottoms 2]) / 2}]
mpa::place_pins east $ports -centre core_clk -at $middle -pitch $pitch
