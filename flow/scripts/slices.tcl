# Scripted register sites for both levels

# Row occupancy of already placed cells (taps, end caps, earlier slice registers),
# kept as DBU intervals by row origin.
proc occupancy_init {} {
  array unset ::occupied
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc site_is_free {row_y x width} {
  if {![info exists ::occupied($row_y)]} {
    return 1
  }
  foreach interval $::occupied($row_y) {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

# Places a register on the free site nearest x (um) in the row nearest y (um), in that
# row's orientation, and holds it there (FIRM) through placement.
proc place_on_site {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Macros cut rows into segments, so the row must also span x.
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
    if {$best eq "" || abs([$box yMin] - $y * $dbu) < abs([[$best getBBox] yMin] - $y * $dbu)} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "slices: no row spans x = $x um"
  }
  set row_x [[$best getBBox] xMin]
  set row_y [[$best getBBox] yMin]
  set site_width [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set target [expr {round(($x * $dbu - $row_x) / double($site_width))}]
  set last_site [expr {[$best getSiteCount] - $width / $site_width}]
  set site ""
  for {set offset 0} {$offset <= $last_site && $site eq ""} {incr offset} {
    foreach candidate [list [expr {$target + $offset}] [expr {$target - $offset}]] {
      if {$candidate >= 0 && $candidate <= $last_site && [site_is_free $row_y [expr {$row_x + $candidate * $site_width}] $width]} {
        set site $candidate
        break
      }
    }
  }
  if {$site eq ""} {
    error "slices: no free site for [$inst getName] near $x $y"
  }
  set left [expr {$row_x + $site * $site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  lappend ::occupied($row_y) [list $left [expr {$left + $width}]]
  puts $::slice_sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# Registers whose names match a regular expression, keyed by its first capture.
proc registers_by_slice {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> slice]} {
      dict lappend found $slice $inst
    }
  }
  return $found
}
