# SLICE PLACEMENT
# Each register bus becomes one column of flops, bit 0 to the south, with bit
# k of every bus in the same horizontal slice k, or beside the pin it drives.
# A column stands where global placement put the median of its flops. The flops are FIRM, so that repair
# and legalization leave them where they are, and each keeps its site as
# properties for the check after routing.

proc slice_bits {pattern} {
  set bits {}
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    if {![regexp {\\?\[([0-9]+)\\?\][^\[]*$} $name -> bit]} {
      error "slices: no bit index in $name"
    }
    lappend bits [list $bit $inst]
  }
  if {[llength $bits] == 0} {
    error "slices: $pattern matches no register"
  }
  return [lsort -integer -index 0 $bits]
}

proc slice_median_x {bits} {
  set xs {}
  foreach entry $bits {
    set box [[lindex $entry 1] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

# Rows from south to north as {y orient x_min x_max site_width}.
proc slice_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  return [lsort -integer -index 0 $rows]
}

# The cell nearest x in a row that is free, looking both ways.
proc slice_free_x {taken row_index x width site_width x_min x_max} {
  set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
  for {set step 0} {$step < ($x_max - $x_min) / $site_width} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$candidate < $x_min || $candidate + $width > $x_max} {
        continue
      }
      set clear 1
      foreach span [dict get $taken $row_index] {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "slices: row $row_index is full"
}

# The row whose centre lies nearest the centre of a port's pin.
proc slice_pin_row {rows port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "slices: no port $port"
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
  set best 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set centre [expr {[lindex $rows $index 0] + $height / 2}]
    set best_centre [expr {[lindex $rows $best 0] + $height / 2}]
    if {abs($centre - $pin_y) < abs($best_centre - $pin_y)} {
      set best $index
    }
  }
  return $best
}

# Places the buses and returns the number of flops placed. A bus is given as
# a pattern alone, for the shared bit slices, or as a pattern, a port bus and
# the port bit of its bit 0, to stand at the height of those pins.
proc slice_place {buses} {
  set block [ord::get_db_block]
  set rows [slice_rows]
  set columns {}
  set widest 0
  foreach spec $buses {
    lassign $spec pattern port offset
    set bits [slice_bits $pattern]
    lappend columns [list $pattern $bits [slice_median_x $bits] $port $offset]
    if {$port eq ""} {
      set widest [expr {max($widest, [lindex $bits end 0] + 1)}]
    }
  }

  # Slices share the rows evenly, centred, so that the widest bus spans the core.
  set rows_per_slice [expr {max(1, [llength $rows] / max(1, $widest))}]
  set first_row [expr {([llength $rows] - $rows_per_slice * $widest) / 2 + $rows_per_slice / 2}]

  # Fixed cells already in the rows (taps and end caps) are obstacles.
  set taken {}
  set row_of_y {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    dict set taken $index {}
    dict set row_of_y [lindex $rows $index 0] $index
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $row_of_y [$box yMin]]} {
      dict lappend taken [dict get $row_of_y [$box yMin]] [list [$box xMin] [$box xMax]]
    }
  }

  set placed 0
  foreach column $columns {
    lassign $column pattern bits column_x port offset
    foreach entry $bits {
      lassign $entry bit inst
      if {$port eq ""} {
        set row_index [expr {$first_row + $bit * $rows_per_slice}]
      } else {
        set row_index [slice_pin_row $rows "$port\[[expr {$offset + $bit}]\]"]
      }
      lassign [lindex $rows $row_index] y orient x_min x_max site_width
      set width [[$inst getMaster] getWidth]
      set x [slice_free_x $taken $row_index [expr {$column_x - $width / 2}] $width $site_width $x_min $x_max]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_index [list $x [expr {$x + $width}]]
      odb::dbIntProperty_create $inst fse_slice_x $x
      odb::dbIntProperty_create $inst fse_slice_y $y
      incr placed
    }
    puts [format "slices: %s, %d bits at x %.2f um%s" $pattern [llength $bits] \
      [expr {double($column_x) / [$block getDbUnitsPerMicron]}] [expr {$port eq "" ? "" : " beside $port"}]]
  }
  return $placed
}
