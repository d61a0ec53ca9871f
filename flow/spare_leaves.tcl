# Leaf nets: driven by a clock-tree cell of the domain, off every trunk,
# scheduled branch and functional clock gate, with registers of the domain, no
# clock-tree buffer and fewer than eight loads, the tree builder's dummy loads
# counted. The nearest is the one with a cell nearest the site, its driver or
# a load that is no spare. A net that already clocks a spare clock gate is
# taken only when no other has room: measured from those gates, far gates
# chained onto one net, and five of them on a readout register's net gave
# that register a clock slew of 0.173 ns against 0.150.
proc nearest_leaf {domain x y} {
  set best {}
  set best_shared {}
  dict for {name cell_domain} $::clock_cells {
    set driver [$::block findInst $name]
    if {$cell_domain ne $domain || [string match spare_* $name] || [[$driver getMaster] isSequential]} {
      continue
    }
    foreach output [$driver getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [$term getInst] : [continue]} }]
      set registers [lmap load $loads {
        expr {[dict exists $::registers [$load getName]] && [lindex [dict get $::registers [$load getName]] 0] eq $domain ? 1 : [continue]}
      }]
      set passing 0
      foreach load $loads {
        foreach term [$load getITerms] {
          if {![[$load getMaster] isSequential] && [$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set passing 1
          }
        }
      }
      if {[llength $loads] >= 8 || ![llength $registers] || $passing} {
        continue
      }
      lassign [clock_upstream $net] reached upstream
      if {!$reached || [scheduled_cell $upstream] ne "" || [gating_cell $::block $upstream] ne ""} {
        continue
      }
      set spares [lmap load $loads { expr {[string match spare_* [$load getName]] ? $load : [continue]} }]
      foreach pin [concat [list $driver] $loads] {
        if {$pin in $spares} {
          continue
        }
        set box [$pin getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {[llength $spares]} {
          if {![llength $best_shared] || $distance < [lindex $best_shared 0]} {
            set best_shared [list $distance $net]
          }
        } elseif {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {![llength $best]} {
    set best $best_shared
  }
  if {![llength $best]} {
    error "no leaf net of domain $domain with room for a spare clock gate"
  }
  puts [format "spare clock gate of domain %s on %s, %.1f um from its nearest cell" $domain [[lindex $best 1] getName] \
    [expr {[lindex $best 0] / double($::units)}]]
  return [lindex $best 1]
}
