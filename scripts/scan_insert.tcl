namespace eval mpa {
  variable scan_twin {DFFHQN SDFH DFFLQN SDFL}
}

# Replaces every plain flop by its scan twin of the same drive and flavour, keeping the
# instance name, place and connections. SE goes to scan_en, SI stays open until stitching.
# Flops with an asynchronous set or clear (reset synchronizers) have no twin and are kept.
proc mpa::swap_scan_flops {} {
  variable scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [mpa::port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QN)(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> kind drive flavour]} continue
    set twin [$db findMaster "[dict get $scan_twin $kind]$drive$flavour"]
    if {$twin eq "NULL"} {
      error "swap_scan_flops: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops replaced by scan flops"
}

proc mpa::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, traced back through buffers, inverters and clock gates.
proc mpa::clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "clock_root: [[$iterm getInst] getName] has no clock port behind it"
}

# Orders cells along a serpentine of horizontal bands from north to south, so that each
# scan connection runs to a near neighbour.
proc mpa::serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $band)}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The flops behind one clock gate follow each other in the chain, entered where the
# serpentine passes their centre. A link between flops of different gates crosses the skew
# between their subtrees, and interleaved by location such links needed about 1,600 more
# hold buffers in the lane.
proc mpa::serpentine_by_gate {insts band} {
  set groups {}
  foreach inst $insts {
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        set driver [[$iterm getInst] getName]
      }
    }
    dict lappend groups $driver $inst
  }

  set keyed {}
  dict for {driver members} $groups {
    if {$driver eq ""} {
      foreach inst $members {
        lassign [$inst getLocation] x y
        lappend keyed [mpa::serpentine_key $x $y $band [list $inst]]
      }
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [mpa::serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band \
      [mpa::serpentine $members $band]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc mpa::serpentine_key {x y band members} {
  set row [expr {-int($y / $band)}]
  return [list $row [expr {($row % 2) ? -$x : $x}] $members]
}

# A chain must not end on the first stage of a two-flop synchronizer, whose output would
# then reach a port with a metastable value in capture.
proc mpa::is_sync_first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

# Stitches every scan flop, by location, into the chains of its own clock. chains is a list
# of {clock_port index index ...}; a clock with several indices is cut into that many chains
# of equal length. No chain mixes clocks, so none needs a lockup latch.
proc mpa::stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    dict lappend by_clock [mpa::clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {$clock ni [dict keys $chains]} {
      error "stitch_scan_chains: scan flops on $clock, which has no chain"
    }
  }

  dict for {clock indices} $chains {
    if {![dict exists $by_clock $clock]} {
      error "stitch_scan_chains: no scan flop on $clock"
    }
    set ordered [mpa::serpentine_by_gate [dict get $by_clock $clock] $band]
    set count [llength $indices]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    set first 0
    foreach index $indices {
      set members [lrange $ordered $first [expr {$first + $length - 1}]]
      incr first $length
      set last [lindex $members end]
      if {[mpa::is_sync_first_stage $last]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
      }
      mpa::stitch_chain $index $members
      puts "stitch_scan_chains: chain $index on $clock, [llength $members] flops"
    }
  }
  global_connect
}

proc mpa::stitch_chain {index members} {
  set block [ord::get_db_block]
  set previous [mpa::port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The port was tied low in the RTL; drop the tie cell if nothing else used it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    mpa::remove_unloaded_tie $tied
  }

  # The ports were buffered before the chains existed, so the last flop, which also feeds
  # logic, gets a buffer of its own at the port.
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  lassign [mpa::port_location $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc mpa::port_location {port} {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "port_location: [$port getName] has no pin"
}

proc mpa::remove_unloaded_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} return
  foreach driver $drivers {
    if {[string match {TIE*} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}
