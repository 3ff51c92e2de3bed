namespace eval mpa {}

# The one placed instance of a macro master, found by its master's name.
proc mpa::find_macro {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Places a macro with its lower left corner at x y (um), on the row grid, and fixes it.
proc mpa::place_macro {inst x y orient} {
  ::place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Hard placement blockage around a placed macro, so that no cell lands against its pins.
proc mpa::macro_halo {inst left bottom right top} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set die [$block getDieArea]
  set x1 [expr {max([$die xMin], [$box xMin] - [ord::microns_to_dbu $left])}]
  set y1 [expr {max([$die yMin], [$box yMin] - [ord::microns_to_dbu $bottom])}]
  set x2 [expr {min([$die xMax], [$box xMax] + [ord::microns_to_dbu $right])}]
  set y2 [expr {min([$die yMax], [$box yMax] + [ord::microns_to_dbu $top])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
