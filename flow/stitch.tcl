set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $out/05_place.odb
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# CLOCK DOMAINS
# Walk back from a clock pin through clock gates, buffers and the test clock
# mux's functional input to the clock port that feeds it.
proc clock_domain {net} {
  global domain_of_net
  set start $net
  set visited 0
  while {![info exists domain_of_net($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set domain_of_net($net) [[lindex $ports 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "" || [incr visited] > 64} {
      error "no clock port found behind net [$start getName]"
    }
    set inst [$source getInst]
    set output [[$source getMTerm] getName]
    if {$output eq "GCLK"} {
      set net [pin_net $inst CLK]
    } elseif {[$inst findITerm A0] ne "NULL"} {
      set net [pin_net $inst A0]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [pin_net $inst A]
    } else {
      error "cannot trace the clock through [$inst getName]"
    }
  }
  set domain_of_net($start) $domain_of_net($net)
  return $domain_of_net($net)
}

# Port registers whose output reaches one of the named ports through buffers only
proc drives_port {inst pattern} {
  set net [pin_net $inst Q]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      if {[string match $pattern [$port getName]]} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [pin_net [$iterm getInst] X]
      }
    }
    set net $next
  }
  return 0
}

# Spare flops stay out of the chains, with their scan pins tied
set flops {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spares [expr {$master in $::env(SCAN_FLOPS)}]
  } elseif {$master in $::env(SCAN_FLOPS)} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
    error "[$inst getName] is a $master, not one of $::env(SCAN_FLOPS)"
  }
}
array unset members
foreach inst $flops {
  lappend members([clock_domain [pin_net $inst CLK]]) $inst
}
foreach domain [lsort [array names members]] {
  puts "domain $domain: [llength $members($domain)] scan flops"
}
puts "spare flops left out: $spares"

# SYNCHRONIZER PAIRS
# Each synchronizer's second stage follows its first in the chain, so that a
# first stage drives its own second stage only and never ends a chain.
array unset follower
array unset is_follower
foreach inst $flops {
  if {![string match *.first_stage* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[pin_net $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $::env(SCAN_FLOPS)} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  set follower($inst) [lindex $loads 0]
  set is_follower([lindex $loads 0]) 1
}

# LATE REGISTERS
# The clock schedule clocks the lane_d port registers 0.9 ns after the rest of
# clk_ro, so they end their chain behind a lockup latch.
array unset late
foreach inst $flops {
  if {[drives_port $inst lane_d*]} {
    set late($inst) 1
  }
}
puts "late registers: [lsort [lmap inst [array names late] { $inst getName }]]"

# CHAIN ORDER
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A unit is a flop, or a synchronizer's stages in order, placed at its first flop
proc units_of {insts} {
  global follower is_follower late
  set found {}
  foreach inst $insts {
    if {[info exists is_follower($inst)] || [info exists late($inst)]} {
      continue
    }
    set unit [list $inst]
    while {[info exists follower([lindex $unit end])]} {
      lappend unit $follower([lindex $unit end])
    }
    lappend found [list {*}[centre $inst] $unit]
  }
  return $found
}

# Snake through columns of the given width, left to right or right to left
proc snake {units column reverse} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set index [expr {int($x / $column)}]
    lappend keyed [list [expr {$reverse ? -$index : $index}] $y $unit]
  }
  set ordered {}
  set upward 1
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item index y unit
    lappend columns($index) $unit
  }
  foreach index [lsort -integer [array names columns]] {
    set column_units $columns($index)
    if {!$upward} {
      set column_units [lreverse $column_units]
    }
    lappend ordered {*}$column_units
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Windowed 2-opt: reverse a stretch of units wherever that shortens the links
# at its two ends. The first and last units stay in place.
proc untangle {sequence window} {
  set count [llength $sequence]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $sequence $i]
      set b [lindex $sequence [expr {$i + 1}]]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $sequence $j]
        set d [lindex $sequence [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set middle [lreverse [lrange $sequence [expr {$i + 1}] $j]]
          set sequence [lreplace $sequence [expr {$i + 1}] $j {*}$middle]
          set b [lindex $sequence [expr {$i + 1}]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $sequence
}

# Each chain takes a horizontal band of its domain, runs out along the band's
# lower half and back along its upper half, so it starts and ends near the
# scan pins on the left edge.
proc order_domain {insts count column} {
  set remaining [lsort -integer -index 1 [units_of $insts]]
  set total 0
  foreach unit $remaining {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
    set band {}
    set size 0
    while {$size < $target && [llength $remaining]} {
      set pick 0
      # A pair that would overfill the band waits for the next single flop
      if {$size + [llength [lindex $remaining 0 2]] > $target} {
        for {set pick 1} {$pick < [llength $remaining] && [llength [lindex $remaining $pick 2]] > 1} {incr pick} {}
        if {$pick == [llength $remaining]} {
          set pick 0
        }
      }
      lappend band [lindex $remaining $pick]
      set remaining [lreplace $remaining $pick $pick]
      incr size [llength [lindex $band end 2]]
    }
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set sequence [untangle [concat [snake $lower $column 0] [snake $upper $column 1]] $::env(SCAN_WINDOW)]
    # A synchronizer does not start a chain, where the scan input would meet its first stage
    for {set next 1} {$next < [llength $sequence] && [llength [lindex $sequence $next 2]] > 1} {incr next} {}
    if {[llength [lindex $sequence 0 2]] > 1 && $next < [llength $sequence]} {
      set sequence [linsert [lreplace $sequence $next $next] 0 [lindex $sequence $next]]
    }
    set order {}
    foreach unit $sequence {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
  }
  return $chains
}

set column [expr {int($::env(SCAN_COLUMN) * $units)}]
set domains $::env(SCAN_DOMAINS)
array unset chains_of
foreach domain [lsort -unique $domains] {
  if {![info exists members($domain)]} {
    error "no scan flops in domain $domain"
  }
  set chains_of($domain) [order_domain $members($domain) [llength [lsearch -all $domains $domain]] $column]
}
foreach domain [array names members] {
  if {$domain ni $domains} {
    error "domain $domain has no chain in SCAN_DOMAINS"
  }
}

# NEW CELLS
proc place_beside {inst anchor} {
  lassign [centre $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_cell {master name anchor} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_beside $inst $anchor
  return $inst
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc output_net {inst pin name} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [new_net $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# STITCH
set report {}
set lockups 0
set chain_index 0
array unset next_of_domain
array unset path
foreach domain $domains {
  set position [expr {[info exists next_of_domain($domain)] ? $next_of_domain($domain) : 0}]
  set next_of_domain($domain) [expr {$position + 1}]
  set order [lindex $chains_of($domain) $position]
  set tail {}
  if {$position == [llength $chains_of($domain)] - 1} {
    foreach inst $members($domain) {
      if {[info exists late($inst)]} {
        lappend tail $inst
      }
    }
    set tail [lsort -command {apply {{a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }}} $tail]
  }
  set k $chain_index
  incr chain_index

  # scan_in[k] through its buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_buffer [new_cell $::env(SCAN_BUFFER) scan_in_${k}_buffer [lindex [$in_port getBPins] 0]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous_net [new_net scan_in_${k}_buffered]
  [$in_buffer findITerm X] connect $previous_net
  set path($k) [list $in_buffer]

  set latches {}
  set previous ""
  foreach inst [concat $order $tail] {
    if {$previous ne "" && [info exists late($inst)] && ![info exists late($previous)]} {
      # Lockup latch, open while the launching flop's clock is low
      set index [llength $latches]
      set latch [new_cell $::env(LOCKUP_LATCH) scan_lockup_${k}_$index $previous]
      set tie [new_cell $::env(TIE_HIGH) scan_lockup_${k}_${index}_tie $previous]
      set tie_net [new_net scan_lockup_${k}_${index}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [pin_net $previous CLK]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net scan_lockup_${k}_${index}_q]
      [$latch findITerm Q] connect $previous_net
      lappend latches [$latch getName]
      lappend path($k) $latch
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q scan_chain_${k}_[llength $report]_q]
    set previous $inst
    lappend path($k) $inst
  }
  incr lockups [llength $latches]

  # Last flop through its buffer to scan_out[k], in place of the RTL's tie
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set out_buffer [new_cell $::env(SCAN_BUFFER) scan_out_${k}_buffer [lindex [$out_port getBPins] 0]]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm X] connect $out_net
  lappend path($k) $out_buffer

  set chain [concat $order $tail]
  lappend report [list $k $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] \
                    [expr {[llength $latches] ? [join $latches ,] : "-"}]]
}

# SCAN ENABLE
# A tree of buffers with eight loads each. The leaves group the flops of one
# chain in chain order, which keeps each group close together, and each clock
# gate joins the group of its nearest flop. Upper levels follow the same order.
set enable_port [$block findBTerm scan_en]
set enable_port_net [$enable_port getNet]
set gates [$enable_port_net getITerms]
foreach iterm $gates {
  $iterm disconnect
}
array unset chain_flops
set places {}
set placed_flops {}
foreach k [lsort -integer [array names path]] {
  foreach inst $path($k) {
    if {[[$inst getMaster] getName] in $::env(SCAN_FLOPS)} {
      lappend chain_flops($k) $inst
      lappend placed_flops $inst
      lappend places [centre $inst]
    }
  }
}
array unset gates_after
foreach iterm $gates {
  set here [centre [$iterm getInst]]
  set best 0
  set best_distance inf
  set index 0
  foreach place $places {
    set gap [distance $here $place]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  lappend gates_after([lindex $placed_flops $best]) $iterm
}

proc buffer_groups {groups level} {
  global db block
  set inputs {}
  foreach group $groups {
    set name scan_en_${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER)] ${name}_buffer]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] xi yi
      incr x $xi
      incr y $yi
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [new_net $name]
    foreach iterm $group {
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

proc groups_of_eight {items} {
  set groups {}
  for {set first 0} {$first < [llength $items]} {incr first 8} {
    lappend groups [lrange $items $first [expr {$first + 7}]]
  }
  return $groups
}

set leaves {}
foreach k [lsort -integer [array names chain_flops]] {
  set loads {}
  foreach inst $chain_flops($k) {
    lappend loads [$inst findITerm SCE]
    if {[info exists gates_after($inst)]} {
      lappend loads {*}$gates_after($inst)
    }
  }
  lappend leaves {*}[groups_of_eight $loads]
}
set sinks [buffer_groups $leaves 1]
set tree_buffers [llength $sinks]
set level 1
while {[llength $sinks] > 8} {
  incr level
  set sinks [buffer_groups [groups_of_eight $sinks] $level]
  incr tree_buffers [llength $sinks]
}
set enable_buffer [new_cell $::env(SCAN_BUFFER) scan_en_port_buffer [lindex [$enable_port getBPins] 0]]
set enable_net [new_net scan_en_buffered]
[$enable_buffer findITerm A] connect $enable_port_net
[$enable_buffer findITerm X] connect $enable_net
foreach iterm $sinks {
  $iterm connect $enable_net
}
puts "scan_en tree: $tree_buffers buffers in $level levels behind the port buffer, [llength $gates] clock gates"

# LEGALIZE
# Repair the long chain links, and the Q nets that the chains took past
# their fanout limit. scan_en is held low in the functional constraints,
# which would hide its tree from the repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHAIN REPORT
# Link length is the distance between successive cells of a chain, port buffers included
set handle [open $reports/06_chains.txt w]
puts $handle [format "%-5s %-8s %6s  %s  %s  %s  %s" chain domain length first_flop last_flop lockup_latches link_um]
foreach row $report {
  set length 0
  set cells $path([lindex $row 0])
  foreach from [lrange $cells 0 end-1] to [lrange $cells 1 end] {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $handle [format "%-5s %-8s %6s  %s  %s  %s  %.0f" {*}$row [expr {double($length) / $units}]]
}
close $handle
puts "[llength $flops] scan flops in [llength $report] chains, $lockups lockup latches"

report_design_area
write_db $out/06_stitch.odb
write_verilog $out/06_stitch.v
