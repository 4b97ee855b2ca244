# SLICE PLACEMENT
# Each register bus becomes one column of flops, bit 0 to the south, with bit
# k of every bus in the same horizontal slice k. A column stands where global
# placement put the median of its flops. The flops are FIRM, so that repair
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

# Places the buses and returns the number of flops placed.
proc slice_place {patterns} {
  set block [ord::get_db_block]
  set rows [slice_rows]
  set buses {}
  set widest 0
  foreach pattern $patterns {
    set bits [slice_bits $pattern]
    lappend buses [list $pattern $bits [slice_median_x $bits]]
    set widest [expr {max($widest, [lindex $bits end 0] + 1)}]
  }

  # Slices share the rows evenly, centred, so that the widest bus spans the core.
  set rows_per_slice [expr {max(1, [llength $rows] / $widest)}]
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
  foreach bus $buses {
    lassign $bus pattern bits column_x
    foreach entry $bits {
      lassign $entry bit inst
      set row_index [expr {$first_row + $bit * $rows_per_slice}]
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
    puts [format "slices: %s, %d bits at x %.2f um" $pattern [llength $bits] [expr {double($column_x) / [$block getDbUnitsPerMicron]}]]
  }
  return $placed
}
