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

# SITES
# Gate clusters stand on a checkerboard of pitch P, whose diamonds of
# Manhattan radius P cover the core, with P the gate reach less a margin for
# the cluster's box and later moves. A point that serves logic keeps its
# cluster, moved to the nearest free spot. Logic still out of reach then
# gets a cluster of its own at the free spot nearest it.
set gate_plan [expr {($::env(SPARE_GATE_REACH) - $::env(SPARE_GATE_MARGIN)) * $units}]
set flop_plan [expr {($::env(SPARE_FLOP_REACH) - $::env(SPARE_FLOP_MARGIN)) * $units}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set lattice {}
foreach cell $logic {
  lassign $cell name x y
  set u [expr {double($x - $origin_x) / $gate_plan}]
  set v [expr {double($y - $origin_y) / $gate_plan}]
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
  set x [expr {round($origin_x + $m * $gate_plan)}]
  set y [expr {round($origin_y + $n * $gate_plan)}]
  lassign [free_box $x $y [cluster_area line]] x0 y0 x1 y1
  lappend sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set lattice_sites [llength $sites]

set distances [lrepeat [llength $logic] inf]
foreach site $sites {
  set distances [nearer $logic $distances $site]
}
set added [cover_far $logic $distances $gate_plan $gate_plan [cluster_area line]]
lappend sites {*}$added
puts "spare sites: $lattice_sites on the checkerboard of [expr {$gate_plan / $units}] um, [llength $added] added for logic out of reach"

# FLOP GROUPS
# For each domain, few clusters that put every cell of the domain within the
# flop reach less the margin: the cell that the fewest clusters reach is
# served first, by the one of them that reaches most cells not yet served
set groups [lrepeat [llength $sites] {}]
foreach domain [dict keys $roots] {
  set domain_cells {}
  set index 0
  foreach cell $logic {
    if {$domain in [lindex $cell 3]} {
      lappend domain_cells $index
    }
    incr index
  }
  set reach {}
  set covering {}
  set counts {}
  set site_index 0
  foreach site $sites {
    lassign $site sx sy
    set covered [lmap member $domain_cells {
      lassign [lindex $logic $member] name x y
      expr {abs($x - $sx) + abs($y - $sy) <= $flop_plan ? $member : [continue]}
    }]
    dict set reach $site_index $covered
    dict set counts $site_index [llength $covered]
    foreach member $covered {
      dict lappend covering $member $site_index
    }
    incr site_index
  }
  set open {}
  foreach member $domain_cells {
    if {![dict exists $covering $member]} {
      error "a cell of domain $domain at [lrange [lindex $logic $member] 1 2] is beyond every spare site"
    }
    dict set open $member 1
  }
  set chosen {}
  while {[dict size $open]} {
    set hardest {}
    foreach member [dict keys $open] {
      set choices [llength [dict get $covering $member]]
      if {![llength $hardest] || $choices < [lindex $hardest 0]} {
        set hardest [list $choices $member]
      }
    }
    set best {-1 0}
    foreach site_index [dict get $covering [lindex $hardest 1]] {
      if {[dict get $counts $site_index] > [lindex $best 1]} {
        set best [list $site_index [dict get $counts $site_index]]
      }
    }
    set site_index [lindex $best 0]
    foreach member [dict get $reach $site_index] {
      if {[dict exists $open $member]} {
        dict unset open $member
        foreach other [dict get $covering $member] {
          dict incr counts $other -1
        }
      }
    }
    lappend chosen $site_index
  }

  # A group whose cells the later ones all reach is dropped, latest first
  foreach site_index [lreverse $chosen] {
    set others [lsearch -all -inline -not -exact $chosen $site_index]
    set needed 0
    foreach member [dict get $reach $site_index] {
      if {![llength [lmap other [dict get $covering $member] { expr {$other in $others ? 1 : [continue]} }]]} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      set chosen $others
    }
  }
  foreach site_index $chosen {
    lset groups $site_index [concat [lindex $groups $site_index] $domain]
  }
  set chosen [llength $chosen]
  puts "spare flop groups of domain $domain: $chosen over [llength $domain_cells] cells"
}

# INSERTION
set held {}
set spare_count 0
set site_index 0
foreach site $sites domains $groups {
  set clocks {}
  foreach domain $domains {
    dict set clocks $domain [[[$block findInst [dict get $roots $domain]] findITerm X] getNet]
  }
  incr spare_count [insert_cluster tile$site_index $site 1 $clocks]
  incr site_index
}
puts "spare cells: $spare_count in [llength $sites] clusters"

# dont_touch once connected, supplies too, since odb refuses a new pin on
# such a cell or net and global_connect skips the cell. Clock gates and
# flops stay free, as the tree builder stops on a dont_touch sink (ODB-0370);
# the gated clock nets are held instead.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
