set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source flow/clock_domains.tcl

# LOGIC AND ITS DOMAINS
set roots {}
foreach entry $::env(SPARE_DOMAINS) {
  lassign [split $entry :] domain mux
  lappend roots $domain $mux
}
set logic [logic_domains $block $roots]
set undomained [llength [lmap cell $logic { expr {[llength [lindex $cell 3]] ? [continue] : 1} }]]
puts "spare planning over [llength $logic] logic cells, $undomained of them in no domain"

source flow/spare_sites.tcl

# TRIAL SPOTS
# A trial's spot for a point is the point itself where a box of the area
# fits, else the nearest of its moves out of the notch or of each box in the
# way, else the full search of free_box. It is for speed alone, and the
# chosen plan is placed by free_box.
set bounds [list [tcl::mathfunc::min {*}[lmap point $core_points { lindex $point 0 }]] \
               [tcl::mathfunc::min {*}[lmap point $core_points { lindex $point 1 }]] \
               [tcl::mathfunc::max {*}[lmap point $core_points { lindex $point 0 }]] \
               [tcl::mathfunc::max {*}[lmap point $core_points { lindex $point 1 }]]]
foreach point $core_points {
  lassign $point x y
  if {$x ni [list [lindex $bounds 0] [lindex $bounds 2]] && $y ni [list [lindex $bounds 1] [lindex $bounds 3]]} {
    set notch_corner $point
  }
}
lassign $notch_corner notch_x notch_y
foreach {dx dy} {1 1 -1 1 1 -1 -1 -1} {
  if {![in_core [expr {$notch_x + $dx}] [expr {$notch_y + $dy}]]} {
    set notch_box [list [expr {$dx > 0 ? $notch_x : [lindex $bounds 0]}] [expr {$dy > 0 ? $notch_y : [lindex $bounds 1]}] \
                     [expr {$dx > 0 ? [lindex $bounds 2] : $notch_x}] [expr {$dy > 0 ? [lindex $bounds 3] : $notch_y}]]
  }
}
proc trial_spot {x y area} {
  lassign $::bounds core_x0 core_y0 core_x1 core_y1
  set height [expr {round(sqrt($area / 2))}]
  set width [expr {2 * $height}]
  set half_width [expr {$width / 2 + 1}]
  set half_height [expr {$height / 2 + 1}]
  set x [expr {min(max($x, $core_x0 + $half_width), $core_x1 - $half_width)}]
  set y [expr {min(max($y, $core_y0 + $half_height), $core_y1 - $half_height)}]
  set candidates [list [list $x $y]]
  foreach box [concat $::blocked [list $::notch_box]] {
    lassign $box bx0 by0 bx1 by1
    if {$x - $half_width < $bx1 && $bx0 < $x + $half_width && $y - $half_height < $by1 && $by0 < $y + $half_height} {
      lappend candidates [list [expr {$bx0 - $half_width}] $y] [list [expr {$bx1 + $half_width}] $y] \
        [list $x [expr {$by0 - $half_height}]] [list $x [expr {$by1 + $half_height}]]
    }
  }
  set ranked [lsort -integer -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}] {*}$candidate
  }]]
  foreach candidate $ranked {
    lassign $candidate distance cx cy
    if {[box_free [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]} {
      return [list $cx $cy]
    }
  }
  lassign [free_box $x $y $area] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# SITES
# Clusters stand on a checkerboard of pitch P, whose diamonds of Manhattan
# radius P cover the core, with P the reach less a margin for the cluster's
# box and later moves. A point that serves cells keeps a cluster, moved to
# the nearest free spot, and cells still out of reach get a cluster of their
# own at the free spot nearest them. A site whose cells all lie within P of
# other sites is then dropped, latest first.
set core [$block getCoreArea]
proc checkerboard_sites {cells plan offset_x offset_y area {trial 0}} {
  set origin_x [expr {[$::core xMin] + $offset_x}]
  set origin_y [expr {[$::core yMin] + $offset_y}]
  set lattice {}
  foreach cell $cells {
    lassign $cell name x y
    set u [expr {double($x - $origin_x) / $plan}]
    set v [expr {double($y - $origin_y) / $plan}]
    set best {}
    foreach m [list [expr {int(floor($u))}] [expr {int(floor($u)) + 1}]] {
      foreach n [list [expr {int(floor($v))}] [expr {int(floor($v)) + 1}]] {
        if {($m + $n) % 2 == 0} {
          set distance [expr {abs($u - $m) + abs($v - $n)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $m $n]
          }
        }
      }
    }
    dict set lattice [lrange $best 1 2] 1
  }
  set sites {}
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $lattice]]] {
    lassign $key m n
    set x [expr {round($origin_x + $m * $plan)}]
    set y [expr {round($origin_y + $n * $plan)}]
    if {$trial} {
      lappend sites [trial_spot $x $y $area]
    } else {
      lassign [free_box $x $y $area] x0 y0 x1 y1
      lappend sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set distances [lrepeat [llength $cells] inf]
  foreach site $sites {
    set distances [nearer $cells $distances $site]
  }
  set added [cover_far $cells $distances $plan $plan $area]
  return [list $sites $added]
}

proc drop_covered {cells sites plan} {
  set reach {}
  set serving [lrepeat [llength $cells] 0]
  set index 0
  foreach site $sites {
    lassign $site sx sy
    set members {}
    set member 0
    foreach cell $cells {
      if {abs([lindex $cell 1] - $sx) + abs([lindex $cell 2] - $sy) <= $plan} {
        lappend members $member
        lset serving $member [expr {[lindex $serving $member] + 1}]
      }
      incr member
    }
    dict set reach $index $members
    incr index
  }
  set kept {}
  for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
    set needed 0
    foreach member [dict get $reach $index] {
      if {[lindex $serving $member] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      set kept [linsert $kept 0 [lindex $sites $index]]
    } else {
      foreach member [dict get $reach $index] {
        lset serving $member [expr {[lindex $serving $member] - 1}]
      }
    }
  }
  return $kept
}

# The checkerboard's offset is the one of a grid of P/4 steps that needs the
# fewest sites for a sample of about 4,000 cells. The checkerboard repeats
# after P in y once shifted by P in x, so y is searched over P alone.
proc plan_sites {cells plan area} {
  set sample {}
  set index 0
  set stride [expr {max(1, [llength $cells] / 4000)}]
  foreach cell $cells {
    if {$index % $stride == 0} {
      lappend sample $cell
    }
    incr index
  }
  set step [expr {$plan / 4}]
  set best {}
  for {set i 0} {$i < 8} {incr i} {
    for {set j 0} {$j < 4} {incr j} {
      lassign [checkerboard_sites $sample $plan [expr {$i * $step}] [expr {$j * $step}] $area 1] sites added
      set count [llength [drop_covered $sample [concat $sites $added] $plan]]
      if {![llength $best] || $count < [lindex $best 0]} {
        set best [list $count [expr {$i * $step}] [expr {$j * $step}]]
      }
    }
  }
  lassign $best count offset_x offset_y
  lassign [checkerboard_sites $cells $plan $offset_x $offset_y $area] sites added
  set kept [drop_covered $cells [concat $sites $added] $plan]
  return [list $kept [llength $sites] [llength $added] [expr {$offset_x / $::units}] [expr {$offset_y / $::units}]]
}

set gate_plan [expr {($::env(SPARE_GATE_REACH) - $::env(SPARE_GATE_MARGIN)) * $units}]
lassign [plan_sites $logic $gate_plan [cluster_area {}]] sites lattice_sites added_sites offset_x offset_y
puts [format "spare sites: %d on the checkerboard of %s um at offset (%.1f, %.1f) um, %d added for logic out of reach, %d dropped" \
  [llength $sites] [expr {$gate_plan / $units}] $offset_x $offset_y $added_sites [expr {$lattice_sites + $added_sites - [llength $sites]}]]

# FLOP GROUPS
# Each domain's spare flops stand in groups of their own, planned as the
# gate clusters over the domain's cells with the flop reach
set flop_plan [expr {($::env(SPARE_FLOP_REACH) - $::env(SPARE_FLOP_MARGIN)) * $units}]
set group_area [expr {double($flop_width + $tie_width) * $row_height / $::env(SPARE_DENSITY)}]
set flop_sites {}
foreach domain [dict keys $roots] {
  set domain_cells [lmap cell $logic { expr {$domain in [lindex $cell 3] ? $cell : [continue]} }]
  lassign [plan_sites $domain_cells $flop_plan $group_area] groups lattice_groups added_groups offset_x offset_y
  foreach site $groups {
    lappend flop_sites $domain $site
  }
  puts [format "spare flop groups of domain %s: %d over %d cells, on the checkerboard of %s um at offset (%.1f, %.1f) um, %d added, %d dropped" \
    $domain [llength $groups] [llength $domain_cells] [expr {$flop_plan / $units}] $offset_x $offset_y $added_groups \
    [expr {$lattice_groups + $added_groups - [llength $groups]}]]
}

# INSERTION
# Gate clusters first, so that a flop group meeting one moves aside
set held {}
set spare_count 0
set tile 0
foreach site $sites {
  incr spare_count [insert_cluster tile$tile $site 1 {}]
  incr tile
}
foreach {domain site} $flop_sites {
  set clock [[[$block findInst [dict get $roots $domain]] findITerm X] getNet]
  incr spare_count [insert_cluster tile$tile $site 0 [dict create $domain $clock]]
  incr tile
}
puts "spare cells: $spare_count in $tile clusters"

# dont_touch once connected, supplies too, since odb refuses a new pin on
# such a cell or net and global_connect skips the cell. Clock gates and
# flops stay free, as the tree builder stops on a dont_touch sink (ODB-0370);
# the gated clock nets are held instead.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
