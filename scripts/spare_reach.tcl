# SPARE REACH
# Every logic cell needs an unused spare gate of each kind within
# SPARE_GATE_REACH and an unused spare flop of each of its domains within
# SPARE_FLOP_REACH, in Manhattan distance between cell centres. The flops of
# a domain are the kind DOMAIN_flop. SPARE_REACH_LIMIT, in um, replaces both
# limits to show the check failing. Places and distances are in database
# units, and a spare is {X Y NAME}.
proc reach_domain {kind} {
  return [expr {[string match *_flop $kind] ? [lindex [split $kind _] 0] : ""}]
}

proc reach_limit {kind units} {
  if {[info exists ::env(SPARE_REACH_LIMIT)]} {
    return [expr {$::env(SPARE_REACH_LIMIT) * $units}]
  }
  if {[reach_domain $kind] eq ""} {
    return [expr {$::env(SPARE_GATE_REACH) * $units}]
  }
  return [expr {$::env(SPARE_FLOP_REACH) * $units}]
}

# Logic cells that a kind serves, each {NAME X Y}, from the cells of
# logic_domains in flow/clock_domains.tcl
proc reach_cells {logic kind} {
  set domain [reach_domain $kind]
  return [lmap cell $logic {
    lassign $cell name x y domains
    expr {$domain eq "" || $domain in $domains ? [list $name $x $y] : [continue]}
  }]
}

# Each cell with its two nearest spares, as {NAME X Y DISTANCE SPARE
# SECOND_DISTANCE SECOND_SPARE}. Of equal distances the first spare listed
# counts as nearer.
proc reach_nearest {cells spares} {
  return [lmap cell $cells {
    lassign $cell name x y
    set first Inf
    set first_spare ""
    set second Inf
    set second_spare ""
    foreach spare $spares {
      lassign $spare spare_x spare_y spare_name
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $first} {
        set second $first
        set second_spare $first_spare
        set first $distance
        set first_spare $spare_name
      } elseif {$distance < $second} {
        set second $distance
        set second_spare $spare_name
      }
    }
    list $name $x $y $first $first_spare $second $second_spare
  }]
}

# Reach of a kind with the spares named in USED taken as well, as {CELLS
# BEYOND DISTANCE CELL SPARE}: the cells, those beyond the limit, and the
# worst cell with its nearest spare. A cell that loses both its nearest
# spares is measured again against the others.
proc reach_worst {nearest spares limit {used {}}} {
  set worst -1
  set worst_cell ""
  set worst_spare ""
  set beyond 0
  foreach entry $nearest {
    lassign $entry name x y distance spare second second_spare
    if {$spare in $used} {
      set distance $second
      set spare $second_spare
      if {$spare in $used} {
        set left [lmap candidate $spares { expr {[lindex $candidate 2] in $used ? [continue] : $candidate} }]
        lassign [lindex [reach_nearest [list [list $name $x $y]] $left] 0] name x y distance spare
      }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $name
      set worst_spare $spare
    }
    if {$distance > $limit} {
      incr beyond
    }
  }
  return [list [llength $nearest] $beyond $worst $worst_cell $worst_spare]
}
