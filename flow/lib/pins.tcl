namespace eval mpa {}

# Places ports in list order at a fixed pitch along one die edge. The port named by
# -centre lands on the routing track nearest -at (a y on west and east, an x on north and
# south); the ports before it go north (or west) of it and the ports after it south (or east).
# The pitch should be a whole number of tracks, since a pin off its track has no access point.
proc mpa::place_pins {side ports args} {
  array set option {-pitch 0.864 -layer ""}
  array set option $args
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index [lsearch -exact $ports $option(-centre)]
  if {$index < 0} {
    error "place_pins: $option(-centre) is not among the ports placed on the $side edge"
  }

  switch $side {
    west  { set layer M4; set fixed [ord::dbu_to_microns [$die xMin]]; set step [expr {-$option(-pitch)}] }
    east  { set layer M4; set fixed [ord::dbu_to_microns [$die xMax]]; set step [expr {-$option(-pitch)}] }
    south { set layer M5; set fixed [ord::dbu_to_microns [$die yMin]]; set step $option(-pitch) }
    north { set layer M5; set fixed [ord::dbu_to_microns [$die yMax]]; set step $option(-pitch) }
    default { error "place_pins: unknown edge $side" }
  }
  if {$option(-layer) ne ""} {
    set layer $option(-layer)
  }

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count track
    set size {0.24 0.024}
  } else {
    lassign [$grid getGridPatternX 0] origin count track
    set size {0.024 0.24}
  }
  set at [ord::microns_to_dbu $option(-at)]
  set at [expr {$origin + round(double($at - $origin) / $track) * $track}]
  set step [ord::microns_to_dbu $step]
  set position [expr {$at - $index * $step}]
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "place_pins: no port $port"
    }
    if {$side in {west east}} {
      set location [list $fixed [ord::dbu_to_microns $position]]
    } else {
      set location [list [ord::dbu_to_microns $position] $fixed]
    }
    ::place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Every bit of a bus, most significant first unless -ascending is given.
proc mpa::bus_bits {name width {order descending}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$order eq "descending"} {
    return [lreverse $bits]
  }
  return $bits
}
