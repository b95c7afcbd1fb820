# ----------------------------------------------------------------------------
# eco_functional_sites.tcl
# Free sites for cells added on a routed layout
# ----------------------------------------------------------------------------

# A free site is an empty one or one under a filler cell. An added cell
# takes the free span nearest to its target and only the fillers over that
# span are removed; the fill step fills what the cell leaves. Every other
# cell stays where it is.

# Row segments by their lower edge: {x_min x_max orient site_width}
proc site_rows_build {} {
  global site_rows site_cells
  set block [ord::get_db_block]
  array unset site_rows
  array unset site_cells
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend site_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [array names site_rows]]
  set height [site_row_height]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[info exists site_rows([$box yMin])] && [$box getDY] <= $height} {
      lappend site_cells([$box yMin]) $inst
      continue
    }
    foreach y $row_ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} { lappend site_cells($y) $inst }
    }
  }
}

proc site_row_height {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Spans taken by cells other than fillers in the row at y, sorted
proc site_blocked {y} {
  global site_cells
  set spans {}
  if {[info exists site_cells($y)]} {
    foreach inst $site_cells($y) {
      if {[is_filler $inst]} { continue }
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# The free span nearest to (x, y) in DBU for a cell of the given width,
# searched within reach DBU of rows: {x y orient}
proc site_nearest {width x y reach} {
  global site_rows
  set height [site_row_height]
  set best ""
  set best_cost ""
  set rows {}
  foreach row_y [array names site_rows] {
    set distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$distance <= $reach} { lappend rows [list $distance $row_y] }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row_y
    if {$best_cost ne "" && $distance >= $best_cost} { break }
    set blocked [site_blocked $row_y]
    foreach segment $site_rows($row_y) {
      lassign $segment row_min row_max orient site
      set gaps {}
      set start $row_min
      foreach span $blocked {
        lassign $span span_min span_max
        if {$span_max <= $row_min || $span_min >= $row_max} { continue }
        if {$span_min > $start} { lappend gaps [list $start $span_min] }
        if {$span_max > $start} { set start $span_max }
      }
      if {$start < $row_max} { lappend gaps [list $start $row_max] }
      foreach gap $gaps {
        lassign $gap gap_min gap_max
        set first [expr {$row_min + int(ceil(double($gap_min - $row_min) / $site)) * $site}]
        set last  [expr {$row_min + int(floor(double($gap_max - $width - $row_min) / $site)) * $site}]
        if {$last < $first} { continue }
        set wanted [expr {$row_min + round(double($x - $width / 2 - $row_min) / $site) * $site}]
        set place [expr {min(max($wanted, $first), $last)}]
        set cost [expr {abs($place + $width / 2 - $x) + $distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $place $row_y $orient]
        }
      }
    }
  }
  return $best
}

# Places an added cell at the free span nearest to (x, y) microns, removes
# the fillers under it and logs both.
proc site_place {inst x y} {
  global site_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set spot [site_nearest $width [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {20 * $dbu}]]
  if {$spot eq ""} { utl::error FLW 840 "[$inst getName]: no free site within 20 um of ($x, $y)" }
  lassign $spot place row_y orient
  set kept {}
  foreach other $site_cells($row_y) {
    set box [$other getBBox]
    if {[is_filler $other] && [$box xMax] > $place && [$box xMin] < $place + $width} {
      utl::info FLW 841 [format "filler %s (%s) at (%.3f, %.3f) removed for %s" [$other getName] \
          [[$other getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {$row_y / double($dbu)}] \
          [$inst getName]]
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $other
  }
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  lappend kept $inst
  set site_cells($row_y) $kept
}

# Legalizes the added cells with every other placed cell LOCKED, so that
# only the added ones can move, then logs where each added cell stands.
proc site_legalize {added} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach inst $added { dict set names [$inst getName] [$inst getLocation] }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::info FLW 842 "[llength $locked] unchanged cells locked for the legalization"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $added {
    lassign [$inst getLocation] x y
    set moved [expr {[dict get $names [$inst getName]] ne [$inst getLocation] ? ", moved by the legalizer" : ""}]
    utl::info FLW 843 [format "added %s %s at (%.3f, %.3f) %s%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $moved]
  }
}
