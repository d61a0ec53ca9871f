set out $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/05_place.odb"}]
set start [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$out/02_floorplan.odb"}]
read_db $placed
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::units}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {b margin} {
  lassign $b x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc points {polygon} {
  set vector [$polygon getPoints]
  set found {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend found [list [$point getX] [$point getY]]
  }
  return $found
}

proc area {corners} {
  set twice 0.0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($twice) / 2.0 / ($::units * $::units)}]
}

# Spare cells are counted apart from the logic
proc instance_area {target} {
  set cells 0.0
  set macros 0.0
  set spares 0.0
  foreach inst [$target getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + $size}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
      set cells [expr {$cells + $size}]
    }
  }
  return [list $cells $macros $spares]
}

# OUTLINE
# Fixed at RTL freeze, in um; the settings must give the same figures
set fixed_die {1896 1822}
set fixed_notch {1232 1093}
set fixed_core {17.76 18.90 1878.24 1803.06}
set fixed_core_notch {1214.40 1073.52}

proc dbu {values} {
  return [lmap value $values { expr {round($value * $::units)} }]
}

# Lower left corner of the notch at the top right of an L
proc notch_corner {corners box} {
  lassign $box left bottom right top
  set x [tcl::mathfunc::max {*}[lmap point $corners { expr {[lindex $point 1] == $top ? [lindex $point 0] : $left} }]]
  set y [tcl::mathfunc::max {*}[lmap point $corners { expr {[lindex $point 0] == $right ? [lindex $point 1] : $bottom} }]]
  return [list $x $y]
}

set die_box [box [$block getDieArea]]
lassign $die_box die_left die_bottom die_right die_top
set corners [lsort -unique [points [$block getDieAreaPolygon]]]
lassign [notch_corner $corners $die_box] notch_x notch_y
set notch [list $notch_x $notch_y $die_right $die_top]
set die_width [um [expr {$die_right - $die_left}]]
set die_height [um [expr {$die_top - $die_bottom}]]
set notch_width [um [expr {$die_right - $notch_x}]]
set notch_height [um [expr {$die_top - $notch_y}]]
verdict outline [expr {[llength $corners] == 6 && $die_box eq [dbu [concat 0 0 $fixed_die]]}] \
  [format "die %.2f x %.2f um, %d corners, box %.0f um2" $die_width $die_height [llength $corners] \
     [expr {$die_width * $die_height}]]

# The notch takes 35% of the width and 40% of the height
verdict notch [expr {[list $notch_x $notch_y] eq [dbu $fixed_notch] \
                     && abs($notch_width - 0.35 * $die_width) <= 1.0 && abs($notch_height - 0.40 * $die_height) <= 1.0}] \
  [format "%.2f x %.2f um from (%.2f, %.2f), %.1f%% of width and %.1f%% of height" $notch_width $notch_height \
     [um $notch_x] [um $notch_y] [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}]]

set core_box [box [$block getCoreArea]]
set core_corners [lsort -unique [points [$block getCoreAreaPolygon]]]
set core_notch [notch_corner $core_corners $core_box]
lassign $core_box core_left core_bottom core_right core_top
set core_l_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom) \
                       - double($core_right - [lindex $core_notch 0]) * ($core_top - [lindex $core_notch 1])}]
verdict core [expr {$core_box eq [dbu $fixed_core] && $core_notch eq [dbu $fixed_core_notch] \
                    && abs([area [points [$block getCoreAreaPolygon]]] - $core_l_area / ($units * $units)) < 1.0}] \
  [format "(%.2f, %.2f) (%.2f, %.2f), notch from (%.2f, %.2f)" {*}[lmap value [concat $core_box $core_notch] { um $value }]]

set settings [list $::env(DIE_WIDTH) $::env(DIE_HEIGHT) $::env(NOTCH_X) $::env(NOTCH_Y)]
verdict outline_settings [expr {[dbu $settings] eq [dbu [concat $fixed_die $fixed_notch]]}] \
  "DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y are $settings"

# UTILIZATION
# The outline was sized on the synthesized area; placement adds scan flops,
# ties and buffers, which the placed figure shows.
set core_area [area [points [$block getCoreAreaPolygon]]]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
lassign [instance_area $start_block] start_cells start_macros
set start_core [area [points [$start_block getCoreAreaPolygon]]]
set starting [expr {100.0 * ($start_cells + $start_macros) / $start_core}]
verdict utilization [expr {$::env(CORE_UTILIZATION) == 52 && abs($starting - 52.0) <= 0.5 && abs($start_core - $core_area) < 1.0}] \
  [format "%.2f%% of the %.0f um2 L-shaped core at the floorplan (52%% wanted)" $starting $core_area]
lassign [instance_area $block] cell_area macro_area spare_area
puts [format "      %-22s %.2f%% placed (cells %.0f um2, spare cells %.0f um2, macros %.0f um2)" "" \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}] $cell_area $spare_area $macro_area]

# NOTCH
# A routed wire's getBBox returns a std::optional, which Tcl cannot read, so
# each segment and via of the wire is tested instead
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc wire_in_notch {wire notch} {
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set shape [$::wire_shape cget -shape]
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $notch]} {
        return 1
      }
    }
  }
  return 0
}

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $notch]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $notch]} {
    lappend inside "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[overlaps [box $shape] $notch]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch]} {
        lappend inside "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_in_notch $wire $notch]} {
    lappend inside "wire of [$net getName]"
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[box $shape] eq $notch} {
    lappend blocked [[$shape getTechLayer] getName]
  }
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
verdict notch_empty [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] objects, first [lindex $inside 0]" : "no cell, row, pin or wire"}]
set open {}
foreach layer $layers {
  if {$layer ni $blocked} {
    lappend open $layer
  }
}
verdict notch_blocked [expr {![llength $open]}] \
  [expr {[llength $open] ? "no obstruction on $open" : "obstructions on every layer from Metal1 to TopMetal2"}]

# MACROS
proc macro_slot {name} {
  if {![regexp {bank\D*(\d)} $name -> bank] || ![regexp {bank\D*\d\D+(\d)} $name -> memory]} {
    return {}
  }
  return [list $bank $memory]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
array unset slot
foreach inst $macros {
  set key [macro_slot [$inst getName]]
  if {$key eq "" || [info exists slot($key)]} {
    verdict macro_name 0 "cannot place [$inst getName] by bank and memory"
    continue
  }
  set slot($key) $inst
}
set channels {}
set facing {}
set wrong {}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![info exists slot([list $bank 0])] || ![info exists slot([list $bank 1])]} {
    verdict bank_$bank 0 "missing a macro"
    continue
  }
  set upper $slot([list $bank 0])
  set lower $slot([list $bank 1])
  foreach inst [list $upper $lower] orient {R0 MX} {
    if {[$inst getOrient] ne $orient} {
      lappend wrong "[$inst getName] is [$inst getOrient], not $orient"
    }
    # Signal pins must lie along the macro's edge that faces the channel
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set shape [$iterm getBBox]
        lappend ys [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set edge [expr {$orient eq "R0" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
    lappend facing [expr {abs($mean - $edge) < $units}]
  }
  set upper_box [box [$upper getBBox]]
  set lower_box [box [$lower getBBox]]
  set channel [um [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]]
  lappend channels [format %.1f $channel]
  if {[lindex $upper_box 0] != [lindex $lower_box 0] || $channel < 60 || $channel > 80} {
    lappend wrong "bank $bank pair is not aligned across a 60 to 80 um channel"
  }
  set pair($bank) [list [lindex $lower_box 0] [lindex $lower_box 1] [lindex $upper_box 2] [lindex $upper_box 3]]
  if {[lindex $upper_box 3] > $notch_y} {
    lappend wrong "bank $bank reaches above the notch's lower edge"
  }
}
verdict macro_orientation [expr {![llength $wrong] && [lsearch $facing 0] < 0}] \
  [expr {[llength $wrong] ? [lindex $wrong 0] : "R0 over MX in each bank, pins facing channels of $channels um"}]
if {[array size pair] == 4} {
  lassign $pair(0) left0 bottom0 right0 top0
  lassign $pair(1) left1 bottom1 right1 top1
  lassign $pair(2) left2 bottom2 right2 top2
  lassign $pair(3) left3 bottom3 right3 top3
  set spine [um [expr {$left2 - $right0}]]
  set ok [expr {$left0 == $left1 && $left2 == $left3 && $bottom0 > $top1 && $bottom2 > $top3 && $left2 > $right0 \
                && $bottom0 == $bottom2 && $bottom1 == $bottom3 && $spine >= 80 && $spine <= 100}]
  verdict macro_banks $ok [format "bank 0 upper left, 1 lower left, 2 upper right, 3 lower right, spine %.1f um" $spine]
}

# KEEP-OUTS
set halo [expr {$::env(MACRO_HALO) * $units}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [box [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $cell [grow [box [$macro getBBox]] $halo]]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
verdict keep_out [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $::env(MACRO_HALO) um of a macro"}]

# PINS
proc side {shape} {
  global die_left die_bottom die_right die_top notch_x notch_y
  lassign $shape x0 y0 x1 y1
  if {$x0 == $die_left} { return left }
  if {$y0 == $die_bottom} { return bottom }
  if {$y1 == $die_top} { return top }
  if {$x1 == $die_right} { return right }
  return notch
}
proc wanted_side {name} {
  if {[regexp {^(eoc_|frame_sync|row_)} $name]} { return top }
  if {[regexp {^lane_} $name]} { return bottom }
  return left
}
set misplaced {}
set pin_layers {}
array unset along
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
  if {![llength $shapes]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set shape [lindex $shapes 0]
  lappend pin_layers [[$shape getTechLayer] getName]
  set found [side [box $shape]]
  if {$found ne [wanted_side $name]} {
    lappend misplaced "$name on the $found edge"
  }
  set along($name) [expr {$found in {top bottom} ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
}
proc span {pattern} {
  set values [lmap name [array names ::along $pattern] { set ::along($name) }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set order [list [span row_*] [span frame_sync]]
for {set bank 0} {$bank < 4} {incr bank} {
  lappend order [span eoc_b${bank}_*]
}
lassign [lindex $order 0] row_low row_high
lassign [lindex $order 1] sync_low sync_high
set previous [expr {max($row_high, $sync_high)}]
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lindex $order [expr {$bank + 2}]] low high
  if {$low <= $previous} {
    lappend misplaced "eoc_b$bank pins are not right of the pins before them"
  }
  set previous $high
}
if {$previous >= $notch_x} {
  lappend misplaced "top-edge pins reach the notch"
}
lassign [span lane_*] low high
set middle [expr {($die_left + $die_right) / 2.0}]
if {abs($low - $middle) > 50 * $units || abs($high - $middle) > 50 * $units} {
  lappend misplaced "lane pins are not at the middle of the bottom edge"
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults, first [lindex $misplaced 0]" : "row and eoc pins on top by bank, lanes at the bottom middle, the rest on the left"}]

# ROUTING LAYERS
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set stray {}
foreach layer [lsort -unique $pin_layers] {
  if {$layer ni $signal_layers} {
    lappend stray $layer
  }
}
verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5" && ![llength $stray]}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on [lsort -unique $pin_layers]"

# Wide TopMetal2 straps keep 5 um apart over parallel runs of 50 um (TM2.bR)
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [box $shape]
      }
    }
  }
}
set close {}
set widest 0
foreach a $straps {
  lassign $a ax0 ay0 ax1 ay1
  set widest [expr {max($widest, $ay1 - $ay0)}]
  if {$ay1 - $ay0 <= 5 * $units} {
    continue
  }
  foreach b $straps {
    lassign $b bx0 by0 bx1 by1
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$a ne $b && $run > 50 * $units && $gap >= 0 && $gap < 5 * $units} {
      lappend close $a
    }
  }
}
verdict tm2_spacing [expr {[llength $straps] && ![llength $close]}] \
  [format "%d TopMetal2 straps, widest %.2f um, %d too close" [llength $straps] [um $widest] [llength $close]]

# SCAN
set plain 0
set scan 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
verdict scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops, $spare_flops spare flops apart"

# CHAINS
# A chain runs from scan_in[i] through SCD and Q pins, lockup latches and
# buffers to scan_out[i]. Buffers and delay cells pass a net on unchanged.
source flow/scan_trace.tcl

# Port registers of lane_d, which the clock schedule clocks late
proc late_register {inst} {
  set pending [list [net_of $inst Q]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[string match lane_d* [$port getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes [$iterm getInst]]} {
        lappend pending [net_of [$iterm getInst] X]
      }
    }
  }
  return 0
}

set stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)}]
set chain_report [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$out/reports/06_chains.txt"}]
set faults {}
set lengths {}
array unset seen
array unset reported
if {$stitched} {
  if {[catch {open $chain_report} handle]} {
    lappend faults "no chain report $chain_report"
  } else {
    gets $handle
    while {[gets $handle line] >= 0} {
      # Instance names hold backslashes, so split on spaces rather than as a list
      set fields [regexp -all -inline {\S+} $line]
      set reported([lindex $fields 0]) $fields
    }
    close $handle
  }
}
array unset domain_lengths
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set domains {}
  set latches {}
  set previous ""
  set latched 0
  set ending ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        lappend faults "chain $chain forks after [llength $flops] flops"
      }
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[info exists seen($object)]} {
      lappend faults "chain $chain reaches [$object getName] a second time"
      break
    }
    if {[string match spare_* [$object getName]]} {
      lappend faults "chain $chain takes spare [$object getName]"
    }
    set seen($object) 1
    if {$kind eq "latch"} {
      set clock [clock_port [net_of $object GATE_N]]
      if {$previous eq "" || $clock ne [clock_port [net_of $previous CLK]]} {
        lappend faults "lockup latch [$object getName] is not clocked by the flop before it"
      }
      set tied 0
      set reset [net_of $object RESET_B]
      if {$reset ne "NULL"} {
        foreach iterm [$reset getITerms] {
          if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "L_HI"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "lockup latch [$object getName] has RESET_B not tied high"
      }
      lappend latches $object
      set latched 1
    } else {
      set clock [clock_port [net_of $object CLK]]
      if {$previous ne "" && !$latched && [late_register $object] && ![late_register $previous]} {
        lappend faults "chain $chain steps into late register [$object getName] without a lockup latch"
      }
      if {$previous ne "" && $clock ne [clock_port [net_of $previous CLK]]} {
        lappend faults "chain $chain changes clock domain at [$object getName]"
      }
      lappend flops $object
      lappend domains $clock
      set previous $object
      set latched 0
    }
    set net [net_of $object Q]
  }
  set length [llength $flops]
  lappend lengths $length
  set domain [lindex $domains 0]
  if {!$stitched} {
    continue
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {!$length} {
    continue
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend faults "chain $chain spans clocks [lsort -unique $domains]"
  }
  if {[string match *.first_stage* [[lindex $flops end] getName]]} {
    lappend faults "chain $chain ends on a synchronizer's first stage"
  }
  lappend domain_lengths($domain) $length
  if {![info exists reported($chain)]} {
    lappend faults "chain $chain is not in the chain report"
    continue
  }
  lassign $reported($chain) index listed_domain listed_length first last listed_latches
  set names [expr {[llength $latches] ? [join [lmap latch $latches { $latch getName }] ,] : "-"}]
  if {$listed_domain ne $domain || $listed_length != $length || $first ne [[lindex $flops 0] getName] \
        || $last ne [[lindex $flops end] getName] || $listed_latches ne $names} {
    lappend faults "chain $chain differs from the chain report"
  }
}
set spread 0
foreach domain [array names domain_lengths] {
  set values $domain_lengths($domain)
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
}
if {$spread > 2} {
  lappend faults "chain lengths within a domain differ by $spread flops"
}

# Every scan enable reaches the scan_en port through buffers only
set enables 0
set stray_enables 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr enables
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16 && "scan_en" ni [lmap port [$net getBTerms] { $port getName }]} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [passes [$driver getInst]]} {
        set next [net_of [$driver getInst] A]
      }
    }
    set net $next
  }
  if {$net eq "NULL" || "scan_en" ni [lmap port [$net getBTerms] { $port getName }]} {
    incr stray_enables
  }
}

set total [tcl::mathop::+ {*}$lengths]
if {$stitched} {
  if {$total != $scan} {
    lappend faults "$total of $scan scan flops are in chains"
  }
  if {$stray_enables} {
    lappend faults "$stray_enables of $enables scan enable pins are not on scan_en"
  }
  verdict scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : "lengths $lengths over $scan scan flops, one clock each, spread $spread within a domain, $enables enables on scan_en"}]
} else {
  verdict scan_chains [expr {$total == 0}] \
    "not stitched yet, as the flow settings say; chain lengths $lengths"
}

# SPARE CELLS
# Each cluster holds at most the settings' gates of each kind and, for each
# clock domain, one spare clock gate with its flops, all of the kinds'
# masters. Every logic cell has an unused spare gate of each kind within
# SPARE_GATE_REACH and an unused spare flop of each of its domains within
# SPARE_FLOP_REACH, in Manhattan distance between cell centres. A spare that
# a metal-only change used keeps its name and has every pin in the used-spare
# list, on the net that the list gives. Every other spare has every input
# tied by one of its cluster's tie cells, but a clock gate's CLK, on its
# domain's tree, and a flop's CLK, on its clock gate's output, and every
# output open but the clock gate's. Unused gates, tie cells and gated clock
# nets are dont_touch, clock gates and flops are left free.
proc signal_terms {inst io} {
  return [lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq $io && [$mterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Failing checks print their first faults below the verdict
proc spare_verdict {name faults detail} {
  verdict $name [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults, first [lindex $faults 0]" : $detail}]
  foreach fault [lrange $faults 1 4] {
    puts [format "      %-22s %s" "" $fault]
  }
}

set spare_kinds {}
foreach {kind master count} $::env(SPARE_GATES) {
  dict set spare_kinds $kind [list $master $count]
}
set domain_names {}
foreach entry $::env(SPARE_DOMAINS) {
  lappend domain_names [lindex [split $entry :] 0]
}
set group_kinds [list icg [list $::env(SPARE_CLOCK_GATE) 1] flop [list $::env(SPARE_FLOP) $::env(SPARE_FLOPS)]]
set pattern "^spare_(tile\\d+)_(?:([join $domain_names |])_)?([join [concat [dict keys $spare_kinds] icg flop tie] |])_(\\d+)\$"
array unset spare_members
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp $pattern $name -> cluster domain kind index] || ($domain eq "") != ($kind ni {icg flop})} {
    lappend spare_faults "$name names no cluster, domain and kind"
    continue
  }
  lappend spare_members($cluster) [list [expr {$domain eq "" ? $kind : "${domain}_$kind"}] $inst]
}
set clusters {}
foreach cluster [lsort -dictionary [array names spare_members]] {
  dict set clusters $cluster 1
}

# USED-SPARE LIST
# Written by the metal-only change, one row for each pin of each used spare.
# Unset means that no spare is used. The placement stage never reads it.
set used_columns {spare kind cluster x_um y_um pin old_net new_net}
set used {}
set listed_nets {}
set used_faults {}
if {![info exists ::env(USED_SPARES)]} {
  set used_source "USED_SPARES unset"
} elseif {[catch {
  set handle [open $::env(USED_SPARES)]
  set lines [split [read -nonewline $handle] \n]
  close $handle
} problem]} {
  set used_source $::env(USED_SPARES)
  lappend used_faults "used-spare list $::env(USED_SPARES) cannot be read: $problem"
} else {
  set used_source $::env(USED_SPARES)
  if {[lindex $lines 0] ne [join $used_columns \t]} {
    lappend used_faults "used-spare list $used_source does not begin with the header [join $used_columns {, }]"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields spare kind cluster x y pin old_net new_net
    if {[llength $fields] != [llength $used_columns] || ![string is double -strict $x] || ![string is double -strict $y] \
          || [lsearch -exact $fields ""] >= 0} {
      lappend used_faults "line $number of $used_source does not parse: '$line'"
      continue
    }
    if {[dict exists $used $spare pins $pin]} {
      lappend used_faults "line $number of $used_source repeats $spare/$pin"
      continue
    }
    if {[dict exists $used $spare] && [dict get $used $spare row] ne [list $kind $cluster $x $y]} {
      lappend used_faults "line $number of $used_source gives $spare another kind, cluster or place"
    }
    dict set used $spare row [list $kind $cluster $x $y]
    dict set used $spare pins $pin $new_net
    dict set listed_nets $old_net 1
    dict set listed_nets $new_net 1
  }
}

# Clock trees run from the clock ports through buffers, inverters, delay
# cells, muxes and clock gates to the registers' and macros' clock pins
set clock_nets {}
set pending {}
foreach port {clk_line clk_ro pclk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend used_faults "no clock port $port"
    continue
  }
  lappend pending [list [$bterm getNet] $port]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net port
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $port
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ([$inst findITerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK")} {
      continue
    }
    foreach output [signal_terms $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $port]
      }
    }
  }
}

# Each listed spare exists, stands where the list places it and has each of
# its pins listed once, on the listed net. It joins no clock tree and no
# chain, and no input is open or on a net that nothing drives.
dict for {spare entry} $used {
  lassign [dict get $entry row] kind cluster x y
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    lappend used_faults "$spare is listed but does not exist"
    continue
  }
  if {![regexp $pattern $spare -> named_cluster named_domain named_kind] || $named_cluster ne $cluster || $named_kind ne $kind} {
    lappend used_faults "$spare is listed as $kind of $cluster"
    continue
  }
  if {$kind eq "tie"} {
    lappend used_faults "$spare is a tie cell, which is never used"
    continue
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set point [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  if {[lindex $point 0] < $x0 || [lindex $point 0] > $x1 || [lindex $point 1] < $y0 || [lindex $point 1] > $y1} {
    lappend used_faults [format "%s is listed at (%s, %s) um but stands at (%.3f, %.3f) um" $spare $x $y [um $x0] [um $y0]]
  }
  set pins [dict get $entry pins]
  set terms [concat [signal_terms $inst INPUT] [signal_terms $inst OUTPUT]]
  set names [lmap iterm $terms { [$iterm getMTerm] getName }]
  foreach pin [dict keys $pins] {
    if {$pin ni $names} {
      lappend used_faults "$spare has no pin $pin"
    }
  }
  foreach iterm $terms {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![dict exists $pins $pin]} {
      lappend used_faults "$spare/$pin is not listed"
    } elseif {[net_name $net] ne [dict get $pins $pin]} {
      lappend used_faults "$spare/$pin is on [net_name $net], listed on [dict get $pins $pin]"
    }
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} {
        lappend used_faults "$spare/$pin is open"
      }
      continue
    }
    # A used clock gate keeps its CLK on the tree and a used flop its CLK on
    # its own clock gate's output
    set own_clock [expr {($kind eq "icg" && $pin eq "CLK") || ($kind eq "flop" && $pin eq "CLK" \
                           && [string match spare_${cluster}_*_clock [$net getName]])}]
    if {[dict exists $clock_nets [$net getName]] && !$own_clock && !($kind eq "icg" && $pin eq "GCLK")} {
      lappend used_faults "$spare/$pin joins the clock tree of [dict get $clock_nets [$net getName]] on [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      set drivers [llength [lsearch -all -exact [lmap term [$net getITerms] { $term isOutputSignal }] 1]]
      incr drivers [llength [lsearch -all -exact [lmap port [$net getBTerms] { $port getIoType }] INPUT]]
      if {!$drivers} {
        lappend used_faults "$spare/$pin is on [$net getName], which nothing drives"
      }
      if {$pin eq "SCD" && ![regexp "^spare_${cluster}_tie_\\d+_net\$" [$net getName]]} {
        lappend used_faults "$spare/SCD is on [$net getName], not on a tie of $cluster"
      }
    } elseif {[llength [scan_loads $net]]} {
      lappend used_faults "$spare/$pin drives a scan chain"
    }
  }
}

set count_faults {}
set tie_faults {}
set touch_faults {}
set spare_total 0
set spare_total_area 0.0
set usage {}
set usable {}
dict for {cluster flag} $clusters {
  set members $spare_members($cluster)

  # Cells by kind and master, and how many of each are used
  set found {}
  foreach member $members {
    lassign $member kind inst
    dict lappend found $kind $inst
  }
  set row {}
  foreach kind [concat [dict keys $spare_kinds] [lmap domain $domain_names { set domain ${domain}_flop }]] {
    set insts [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    set taken [llength [lmap inst $insts { expr {[dict exists $used [$inst getName]] ? 1 : [continue]} }]]
    lappend row "$taken/[expr {[llength $insts] - $taken}]"
  }
  lappend usage [list $cluster $row]
  dict for {kind insts} $found {
    if {$kind eq "tie"} {
      continue
    }
    if {[dict exists $spare_kinds $kind]} {
      lassign [dict get $spare_kinds $kind] master count
    } else {
      lassign [dict get $group_kinds [lindex [split $kind _] end]] master count
    }
    set masters [lsort -unique [lmap inst $insts { [$inst getMaster] getName }]]
    if {[llength $insts] > $count || $masters ne $master} {
      lappend count_faults "$cluster has [llength $insts] $kind ($masters), not at most $count $master"
    }
    foreach inst $insts {
      if {![dict exists $used [$inst getName]]} {
        set bounds [$inst getBBox]
        dict lappend usable $kind [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}] \
          [$inst getName]]
      }
    }
  }

  set area 0.0
  foreach member $members {
    set inst [lindex $member 1]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {![$inst isPlaced]} {
      lappend count_faults "[$inst getName] is not placed"
    }
  }
  incr spare_total [llength $members]
  set spare_total_area [expr {$spare_total_area + $area}]

  # Ties, open outputs, clocks and dont_touch of the unused spares. A tie
  # net that the list names may have lost dont_touch, since odb moves no pin
  # off a dont_touch net.
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    if {[dict exists $used $name]} {
      continue
    }
    if {$kind eq "tie"} {
      set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$net eq "NULL" || ![$inst isDoNotTouch] || (![$net isDoNotTouch] && ![dict exists $listed_nets [$net getName]])} {
        lappend touch_faults "$name or its net is not dont_touch"
        continue
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
      if {[llength $loads] > $::env(SPARE_TIE_FANOUT) || [llength [$net getBTerms]]} {
        lappend tie_faults "$name drives [llength $loads] pins and [llength [$net getBTerms]] ports"
      }
      foreach iterm $loads {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend tie_faults "$name drives [[$iterm getInst] getName] outside its cluster"
        }
      }
      continue
    }
    set free [expr {[string match *_icg $kind] || [string match *_flop $kind]}]
    if {$free ? [$inst isDoNotTouch] : ![$inst isDoNotTouch]} {
      lappend touch_faults "unused $name is [expr {[$inst isDoNotTouch] ? "" : "not "}]dont_touch"
    }
    regexp {^(spare_tile\d+_[a-z]+)_} $name -> group
    foreach iterm [signal_terms $inst INPUT] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[string match *_icg $kind] && $pin eq "CLK"} {
        if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
          lappend tie_faults "unused $name/CLK is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], on no clock tree"
        }
        continue
      }
      if {[string match *_flop $kind] && $pin eq "CLK"} {
        if {$net eq "NULL" || [$net getName] ne "${group}_clock" || ![$net isDoNotTouch]} {
          lappend tie_faults "unused $name/CLK is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], not on ${group}_clock held dont_touch"
        }
        continue
      }
      set ties [expr {$net eq "NULL" ? {} : [lmap driver [$net getITerms] {
        expr {[$driver getInst] ne $inst && [regexp "^spare_${cluster}_tie_\\d+\$" [[$driver getInst] getName]] ? $driver : [continue]}
      }]}]
      if {[llength $ties] != 1 || [clock_port $net] ne ""} {
        lappend tie_faults "unused $name/$pin is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], not tied by a tie cell of $cluster"
      }
    }
    if {[string match *_icg $kind]} {
      continue
    }
    foreach iterm [signal_terms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend tie_faults "unused $name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}

# Used and left of each kind, in each cluster
puts [format "      %-22s %-9s %s" "" "used/left" [join [lmap kind [concat [dict keys $spare_kinds] $domain_names] { format " %8s" $kind }] ""]]
foreach entry $usage {
  lassign $entry cluster row
  puts [format "      %-22s %-9s %s" "" $cluster [join [lmap cell $row { format " %8s" $cell }] ""]]
}

# REACH
# From every logic cell to the nearest unused spare of each gate kind and
# of each of its domains' flops, by the rules of scripts/spare_reach.tcl,
# which the metal-only stage shares
source flow/clock_domains.tcl
source scripts/spare_reach.tcl
set roots {}
foreach entry $::env(SPARE_DOMAINS) {
  lassign [split $entry :] domain mux
  lappend roots $domain $mux
}
set logic [logic_domains $block $roots]
set reach_faults {}
set reach_report {}
foreach kind [concat [dict keys $spare_kinds] [lmap domain $domain_names { set domain ${domain}_flop }]] {
  set limit [reach_limit $kind $units]
  set cells [reach_cells $logic $kind]
  if {![llength $cells]} {
    lappend reach_faults "no logic cell in domain [reach_domain $kind]"
    continue
  }
  set spares [expr {[dict exists $usable $kind] ? [dict get $usable $kind] : {}}]
  lassign [reach_worst [reach_nearest $cells $spares] $spares $limit] count beyond distance name spare
  set text [expr {$spare eq "" ? "no unused $kind for $name" : [format "%.1f um from %s to %s" [um $distance] $name $spare]}]
  puts [format "      %-22s %-13s worst %s over %d logic cells, limit %.0f" "" $kind $text $count [um $limit]]
  if {$beyond} {
    lappend reach_faults "$beyond of $count logic cells lie beyond [um $limit] um of an unused $kind, worst $text"
  }
  lappend reach_report [format "%s %.1f" $kind [expr {$spare eq "" ? -1 : [um $distance]}]]
}
set undomained [llength [lmap cell $logic { expr {[llength [lindex $cell 3]] ? [continue] : 1} }]]

set count_faults [concat $spare_faults $count_faults]
set tie_faults [concat $tie_faults $touch_faults]
spare_verdict spare_cells $count_faults \
  [format "%d clusters, %d cells, %.1f um2 (%.2f%% of the %.0f um2 of logic cells)" [dict size $clusters] $spare_total \
     $spare_total_area [expr {100.0 * $spare_total_area / $cell_area}] $cell_area]
spare_verdict spare_reach $reach_faults \
  "worst in um over [llength $logic] logic cells ($undomained in no domain): [join $reach_report {, }]"
spare_verdict spare_ties $tie_faults \
  "every input of the unused spares tied in its cluster or on its clock, at most $::env(SPARE_TIE_FANOUT) pins a tie, outputs open"
spare_verdict spare_used $used_faults \
  [expr {[dict size $used] ? "[dict size $used] of $spare_total spares used as listed ($used_source), off [dict size $clock_nets] clock-tree nets and the chains" : \
    "no spare used ($used_source), [dict size $clock_nets] clock-tree nets"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
