# Row places for ECO cells

# Rows by their lower edge, for the sites of moved and grown cells
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set site_origin [lindex [lindex [dict get $rows [$core yMin]] 0] 0]

# Occupied sites of each row, every cell but fill, and the fill by row
set settled [dict create]
set occupied [dict create]
set fill [dict create]
proc occupy {inst} {
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc vacate {inst} {
  set box [$inst getBBox]
  if {![dict exists $::occupied [$box yMin]]} {
    return
  }
  set kept {}
  foreach span [dict get $::occupied [$box yMin]] {
    if {[lindex $span 2] ne [$inst getName]} {
      lappend kept $span
    }
  }
  dict set ::occupied [$box yMin] $kept
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  } elseif {![[$inst getMaster] isBlock]} {
    occupy $inst
  }
}

# Remove the fill under a span of a row
set fill_removed {}
proc clear_fill {left bottom width} {
  global block fill
  if {![dict exists $fill $bottom]} {
    return
  }
  set kept {}
  foreach span [dict get $fill $bottom] {
    lassign $span x0 x1 name
    if {$x0 < $left + $width && $x1 > $left} {
      lappend ::fill_removed $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $span
    }
  }
  dict set fill $bottom $kept
}

# Nearest free place for a width near x and y, where only fill lies
# today: within 60 sites and 3 rows, else within 250 sites and 10 rows,
# else within 800 sites and 30 rows
proc free_place {width x y} {
  foreach {sites lines} {60 3 250 10 800 30} {
    set place [free_place_within $width $x $y $sites $lines]
    if {$place ne ""} {
      return $place
    }
  }
  return ""
}
proc free_place_within {width x y sites lines} {
  global rows occupied site_width row_height site_origin
  set reach [expr {$sites * $site_width}]
  set x [expr {$site_origin + round(double($x - $site_origin) / $site_width) * $site_width}]
  set candidates {}
  for {set step [expr {-$lines}]} {$step <= $lines} {incr step} {
    set row_y [expr {$y + $step * $row_height}]
    if {![dict exists $rows $row_y]} {
      continue
    }
    set near {}
    if {[dict exists $occupied $row_y]} {
      foreach span [dict get $occupied $row_y] {
        if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width} {
          lappend near $span
        }
      }
    }
    for {set offset [expr {-$sites}]} {$offset <= $sites} {incr offset} {
      set left [expr {$x + $offset * $site_width}]
      set right [expr {$left + $width}]
      set inside ""
      foreach segment [dict get $rows $row_y] {
        if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
          set inside [lindex $segment 2]
        }
      }
      if {$inside eq ""} {
        continue
      }
      set clear 1
      foreach span $near {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list [expr {abs($offset) * $site_width + abs($step) * $row_height}] $left $row_y $inside]
      }
    }
  }
  if {[llength $candidates] == 0} {
    return ""
  }
  return [lrange [lindex [lsort -integer -index 0 $candidates] 0] 1 end]
}

# Place a cell at the nearest free place and take the fill from under it
proc settle {inst x y} {
  global core row_height
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  vacate $inst
  set width [[$inst getMaster] getWidth]
  set place [free_place $width $x $y]
  if {$place eq ""} {
    error "no free place for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $place left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  dict set ::settled [$inst getName] [list $left $bottom]
  occupy $inst
  clear_fill $left $bottom $width
}

