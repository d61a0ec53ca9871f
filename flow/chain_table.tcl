read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain runs from scan_in[k] through SCD and Q pins and lockup latches to
# scan_out[k], traced as the floorplan check traces it
source flow/scan_trace.tcl

proc functional_clock {net} {
  set port [clock_port $net]
  if {$port eq ""} {
    error "no clock port behind [$net getName]"
  }
  return $port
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
    set stages [scan_loads $net]
    if {[llength $stages] != 1} {
      error "chain $chain meets [llength $stages] scan inputs after position $position"
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "latch"} {
      set kind lockup
    }
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[incr visits($object)] > 1} {
      error "chain $chain reaches [$object getName] a second time"
    }
    if {$kind eq "flop"} {
      incr position
      set clock [functional_clock [net_of $object CLK]]
    } else {
      set clock [functional_clock [net_of $object GATE_N]]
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
