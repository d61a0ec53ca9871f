proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Scan loads of a net and the buffers behind it: SCD pins, lockup latch D pins, scan_out ports
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
        lappend found [list latch $inst]
      } elseif {[passes $inst]} {
        set output [net_of $inst X]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through the tree, clock gates and the test
# clock mux's functional input
proc clock_port {net} {
  global port_of_net
  set start $net
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[info exists port_of_net($net)]} {
      return [set port_of_net($start) $port_of_net($net)]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [set port_of_net($start) [[lindex $ports 0] getName]]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A0 A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [net_of $inst $pin]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
