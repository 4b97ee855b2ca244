# SCAN FLOP SWAP
# Yosys maps every register to DFFHQN, whose drive and flavour the scan
# twin SDFH keeps. dbInst swapMaster refuses masters with more pins, so each
# flop is rebuilt in place under its own name, keeping its nets.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx$drive twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  return $swapped
}

# Storage that the swap can't serve: latches, and flops with no scan twin
# or with an asynchronous set or reset. Clock gates are no storage here.
proc scan_plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SCAN ENABLE
proc scan_connect_enable {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  foreach inst [scan_flops] {
    [$inst findITerm SE] connect $net
  }
}

# CHAIN STITCHING
# Flops are split by y into as many chains as there are port pairs, with equal
# lengths, and each chain snakes through an even number of strips so that it
# starts and ends on the side of its ports. SDFH has only QN, so every chain
# inverts once per flop. Returns the chain lengths.
proc scan_stitch {flops inputs outputs {strips 8}} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  if {$chains != [llength $outputs] || $chains == 0} {
    error "scan: inputs and outputs must pair up"
  }
  set pin_side_east [scan_pins_east $inputs]

  set by_y {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set total [llength $by_y]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order [scan_snake [lrange $by_y $first $last] $strips $pin_side_east]
    scan_connect_chain $block $order [lindex $inputs $chain] [lindex $outputs $chain]
    lappend lengths [llength $order]
  }
  return $lengths
}

proc scan_pins_east {ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set east 0
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    if {[$box xMin] > $centre} {
      incr east
    }
  }
  return [expr {$east * 2 > [llength $ports]}]
}

# Strips of equal count, alternating direction, starting towards the far side.
proc scan_snake {entries strips from_east} {
  set count [llength $entries]
  set strips [expr {max(2, min($strips, $count / 2))}]
  set strips [expr {$strips - $strips % 2}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $entries [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set westward [expr {($strip % 2 == 0) == $from_east}]
    if {$westward} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -increasing -index 1 $part]
    }
    foreach entry $part {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc scan_connect_chain {block order input output} {
  set in_net [[$block findBTerm $input] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $input]
    [$block findBTerm $input] connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }
    $si connect $previous
    set previous [scan_output_net $block $inst]
  }

  # The port leaves the constant that the RTL gave it for the last flop's QN.
  set out_bterm [$block findBTerm $output]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL"} {
    scan_remove_dead_driver $old_net
  }
}

proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
    $qn connect $net
  }
  return $net
}

# A tie cell left with no load goes, and its net with it.
proc scan_remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
