read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain runs from scan_in[k] through SCD and Q pins and lockup latches to
# scan_out[k]. Buffers and delay cells pass a net on unchanged.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc next_stage {net} {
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
        lappend found [list lockup $inst]
      } elseif {[passes $inst] && [net_of $inst X] ne "NULL"} {
        lappend pending [net_of $inst X]
      }
    }
  }
  return $found
}

# Functional clock of a clock pin: back through the tree, clock gates and the
# test clock mux's functional input to a clock port
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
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
  error "no clock port behind [$net getName]"
}

# CHAIN TABLE
set handle [open $::env(VIEW_OUT) w]
puts $handle [join {chain position kind instance clock scan_in scan_out} \t]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set rows {}
  set position 0
  set ending ""
  while {$ending eq ""} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      error "chain $chain meets [llength $stages] scan inputs after position $position"
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[incr visits($object)] > 1} {
      error "chain $chain reaches [$object getName] a second time"
    }
    if {$kind eq "flop"} {
      incr position
      set clock [clock_port [net_of $object CLK]]
    } else {
      set clock [clock_port [net_of $object GATE_N]]
    }
    # A lockup latch shares the position of the flop that it feeds
    lappend rows [list $kind [$object getName] $clock]
    set net [net_of $object Q]
  }
  set index 0
  foreach row $rows {
    lassign $row kind name clock
    if {$kind eq "flop"} {
      incr index
    }
    puts $handle [join [list $chain [expr {$kind eq "flop" ? $index : $index + 1}] $kind $name $clock $scan_in $ending] \t]
  }
  puts "chain $chain: $position flops, $scan_in to $ending"
}
close $handle
