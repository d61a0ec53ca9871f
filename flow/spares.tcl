set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# UNITS
# A unit is every instance under its names, with the backslashes of escaped
# brackets taken out; a name after ! is left out
proc under {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

proc unit_centroid {block names} {
  set included {}
  set excluded {}
  foreach name [split $names ,] {
    if {[string index $name 0] eq "!"} {
      lappend excluded [string range $name 1 end]
    } else {
      lappend included $name
    }
  }
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[under $name $included] && ![under $name $excluded]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no instance under $names"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# FREE SPOTS
# A cluster's box lies inside the L-shaped core and clear of every macro and
# its halo, with a few um more so that legalization keeps the cells out
set core_points {}
set polygon [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
  lappend core_points [list [[$polygon get $i] getX] [[$polygon get $i] getY]]
}
set macro_boxes {}
set clearance [expr {round(($::env(MACRO_HALO) + 5) * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc in_core {x y} {
  set inside 0
  set count [llength $::core_points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $::core_points $i] x0 y0
    lassign [lindex $::core_points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc box_free {x0 y0 x1 y1} {
  foreach point [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    if {![in_core {*}$point]} {
      return 0
    }
  }
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      return 0
    }
  }
  return 1
}

# Box centres within reach of the centroid, nearest first, on a 5 um grid
set reach [expr {$::env(SPARE_REACH) * $units}]
set step [expr {5 * $units}]
set steps [expr {int($::env(SPARE_REACH) / 5)}]
set offsets {}
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    if {$i * $i + $j * $j <= $steps * $steps} {
      lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]

# CELLS OF A CLUSTER
# Each tie cell comes just ahead of the pins it drives, so that the spread
# below keeps it beside them
set kinds {}
foreach {kind master count} $::env(SPARE_CELLS) {
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "no master $master for spare $kind"
  }
  lappend kinds $kind $found $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
  expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
}] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }]
}

# INSERTION
set spare_count 0
set held {}
foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] cluster names
  lassign [unit_centroid $block $names] unit_x unit_y

  set sequence {}
  set tie_count 0
  set tie_net "NULL"
  set tied $::env(SPARE_TIE_FANOUT)
  foreach {kind master count} $kinds {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
      if {$kind ne "flop"} {
        lappend held $inst
      }
      foreach iterm [inputs $inst] {
        if {$tied == $::env(SPARE_TIE_FANOUT)} {
          set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_count]
          set tie_net [odb::dbNet_create $block spare_${cluster}_tie_${tie_count}_net]
          [$tie findITerm $tie_output] connect $tie_net
          lappend held $tie $tie_net
          lappend sequence $tie
          incr tie_count
          set tied 0
        }
        $iterm connect $tie_net
        incr tied
      }
      lappend sequence $inst
    }
  }

  # Box twice as wide as tall at the free spot nearest the unit's centroid,
  # or four times as wide where that spot is a macro channel
  set width 0
  foreach inst $sequence {
    incr width [[$inst getMaster] getWidth]
  }
  set area [expr {double($width) * $row_height / $::env(SPARE_DENSITY)}]
  set spot ""
  foreach aspect {2 4} {
    set box_height [expr {round(sqrt($area / $aspect))}]
    set box_width [expr {$aspect * $box_height}]
    foreach offset $offsets {
      lassign $offset distance dx dy
      if {hypot(abs($dx) + $box_width / 2, abs($dy) + $box_height / 2) > $reach} {
        continue
      }
      set x0 [expr {$unit_x + $dx - $box_width / 2}]
      set y0 [expr {$unit_y + $dy - $box_height / 2}]
      if {[box_free $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}]]} {
        set spot [list $x0 $y0]
        break
      }
    }
    if {$spot ne ""} {
      break
    }
  }
  if {$spot eq ""} {
    error "no free spot for spare cluster $cluster within $::env(SPARE_REACH) um of its unit"
  }
  lassign $spot x0 y0

  # Spread over every other row of the box, with even gaps in each row
  set rows [expr {max(1, $box_height / (2 * $row_height))}]
  set per_row [expr {double($width) / $rows}]
  set row 0
  set filled 0
  array unset members
  foreach inst $sequence {
    lappend members($row) $inst
    incr filled [[$inst getMaster] getWidth]
    if {$filled >= ($row + 1) * $per_row && $row < $rows - 1} {
      incr row
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    if {![info exists members($row)]} {
      continue
    }
    set used 0
    foreach inst $members($row) {
      incr used [[$inst getMaster] getWidth]
    }
    set gap [expr {max(0, ($box_width - $used) / ([llength $members($row)] + 1))}]
    set x [expr {$x0 + $gap}]
    set y [expr {$y0 + 2 * $row * $row_height}]
    foreach inst $members($row) {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    }
  }
  array unset members
  incr spare_count [llength $sequence]
  puts [format "spare cluster %-13s %3d cells at (%.1f, %.1f) um, unit centroid (%.1f, %.1f) um" $cluster \
    [llength $sequence] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$unit_x / double($units)}] [expr {$unit_y / double($units)}]]
}
puts "spare cells: $spare_count in [llength $::env(SPARE_CLUSTERS)] clusters"

# dont_touch once connected, supplies too, since odb refuses a new pin on
# such a cell or net and global_connect skips the cell. The flops stay
# free, as the tree builder stops on a dont_touch flop.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# CLUSTER REPORT
# Written once the cells are legal: cells, area and bounding box of each
# cluster, and how far its farthest cell lies from its unit's centroid
proc write_spare_report {path} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set kinds [join [lmap {kind master count} $::env(SPARE_CELLS) { set kind }] |]
  set handle [open $path w]
  puts $handle [format "%-13s %5s %9s %9s %9s %9s %9s %9s %9s %9s" cluster cells area_um2 x_min y_min x_max y_max \
    unit_x unit_y reach_um]
  set total_cells 0
  set total_area 0.0
  foreach entry $::env(SPARE_CLUSTERS) {
    lassign [split $entry :] cluster names
    lassign [unit_centroid $block $names] unit_x unit_y
    set cells 0
    set area 0.0
    set reach 0.0
    set box {}
    foreach inst [$block getInsts] {
      if {![regexp "^spare_${cluster}_($kinds|tie)_\\d+\$" [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set bounds [$inst getBBox]
      set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
      if {![llength $box]} {
        set box $corners
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                 [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
      set dx [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 - $unit_x}]
      set dy [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 - $unit_y}]
      set reach [expr {max($reach, hypot($dx, $dy) / $units)}]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
      incr cells
    }
    if {!$cells} {
      error "spare cluster $cluster has no cells"
    }
    puts $handle [format "%-13s %5d %9.1f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.1f" $cluster $cells $area \
      {*}[lmap value $box { expr {$value / $units} }] [expr {$unit_x / $units}] [expr {$unit_y / $units}] $reach]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
  puts $handle [format "%-13s %5d %9.1f" total $total_cells $total_area]
  close $handle
  puts "spare cells: $total_cells, [format %.1f $total_area] um2"
}
