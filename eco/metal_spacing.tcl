read_db $::env(SPACING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set touched [split [string trim [read [open $::env(SPACING_NETS)]]] "\n"]

# SPACED NETS
# Each net of a non-default rule needs the rule's spacing, and every other
# clock net SPACING_CLOCK times the layer's minimum
set clock_spacing $::env(SPACING_CLOCK)
source eco/clock_nets.tcl
set spaced {}
set rule_count 0
foreach net [$block getNets] {
  if {[$net getName] in $touched} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set spaced [$net getName] [$net getNonDefaultRule]
    incr rule_count
  } elseif {[clock_net $net]} {
    dict set spaced [$net getName] -clock
  }
}
if {!$rule_count} {
  puts "FAIL spacing: no net of a non-default rule in $::env(SPACING_DB)"
  exit 1
}

# PATCHES
# RECT patches of each net in the DEF's NETS section, which the wire's path
# iterator does not return
source eco/def_nets.tcl
proc add_patch {net line} {
  if {[regexp {(?:ROUTED|NEW) (\S+)[^(]*\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y left bottom right top]} {
    dict lappend ::patches $net [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  }
}
set patches {}
read_def_nets $::env(SPACING_DEF) add_patch

# Routing-layer shapes of a net's wire, vias and patches as {LAYER X1 Y1 X2 Y2}
source eco/wire_shapes.tcl
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    lappend shapes {*}[dict get $::patches [$net getName]]
  }
  return [lsearch -all -inline -index 0 -regexp $shapes {^(Metal|TopMetal)}]
}

# SHAPES OF THE SPACED NETS
# Each shape goes into every bin of a grid that it reaches with its spacing
set bin 20000
set bins {}
set spaced_shapes 0
proc need {net layer} {
  set kind [dict get $::spaced [$net getName]]
  if {$kind eq "-clock"} {
    return [expr {round($::clock_spacing * [$layer getSpacing])}]
  }
  set layer_rule [$kind getLayerRule $layer]
  return [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
}
dict for {name kind} $spaced {
  set net [$block findNet $name]
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    set need [need $net [$tech findLayer $layer]]
    if {$need <= 0} {
      continue
    }
    incr spaced_shapes
    for {set i [expr {($x1 - $need) / $bin}]} {$i <= ($x2 + $need) / $bin} {incr i} {
      for {set j [expr {($y1 - $need) / $bin}]} {$j <= ($y2 + $need) / $bin} {incr j} {
        dict lappend bins "$layer $i $j" [list $name $need $x1 $y1 $x2 $y2]
      }
    }
  }
}

# SPACING OF EACH NEW WIRE
# Distance between two shapes on one layer, corner to corner where they do
# not face each other. Around the touched nets' pins, where the route cut
# back the clock spacing, a new wire is measured against the trunks alone.
source eco/pin_access.tcl
set access {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL spacing: touched net $name is not in $::env(SPACING_DB)"
    exit 1
  }
  lappend access {*}[access_boxes $net [expr {round($::env(SPACING_PIN_ACCESS) * $um)}]]
}
set new_shapes 0
set access_shapes 0
set faults {}
set closest {}
foreach name $touched {
  set net [$block findNet $name]
  foreach shape [net_shapes $net] {
    lassign $shape layer a1 b1 a2 b2
    incr new_shapes
    set outside [box_minus [lrange $shape 1 end] $access]
    if {$outside ne [list [lrange $shape 1 end]]} {
      incr access_shapes
    }
    for {set i [expr {$a1 / $bin}]} {$i <= $a2 / $bin} {incr i} {
      for {set j [expr {$b1 / $bin}]} {$j <= $b2 / $bin} {incr j} {
        if {![dict exists $bins "$layer $i $j"]} {
          continue
        }
        foreach item [dict get $bins "$layer $i $j"] {
          lassign $item other need x1 y1 x2 y2
          set kind [expr {[dict get $spaced $other] eq "-clock" ? "clock" : "rule"}]
          set distance inf
          foreach piece [expr {$kind eq "clock" ? $outside : [list [list $a1 $b1 $a2 $b2]]}] {
            lassign $piece c1 d1 c2 d2
            set dx [expr {max(0, max($x1, $c1) - min($x2, $c2))}]
            set dy [expr {max(0, max($y1, $d1) - min($y2, $d2))}]
            set distance [expr {min($distance, hypot($dx, $dy))}]
          }
          if {$distance == inf} {
            continue
          }
          if {![dict exists $closest "$kind $layer"] || $distance < [lindex [dict get $closest "$kind $layer"] 0]} {
            dict set closest "$kind $layer" [list $distance $need $name $other]
          }
          if {$distance < $need} {
            dict set faults "$name $layer $a1 $b1 $other" [format "%s on %s %.3f um from %s, which needs %.3f um, at %.3f %.3f um" \
              $name $layer [expr {$distance / $um}] $other [expr {$need / $um}] [expr {$a1 / $um}] [expr {$b1 / $um}]]
          }
        }
      }
    }
  }
}

# REPORT
# The closest spaced shape on each layer within a bin of a new shape
foreach key [lsort [dict keys $closest]] {
  lassign $key kind layer
  lassign [dict get $closest $key] distance need name other
  puts [format "closest %-5s net on %-7s %8.3f um (needs %.3f um), %s to %s" $kind $layer [expr {$distance / $um}] \
    [expr {$need / $um}] $name $other]
}
foreach fault [dict values $faults] {
  puts "FAULT $fault"
}
if {[dict size $faults]} {
  puts "FAIL spacing: [dict size $faults] new shapes closer to a trunk or clock net than its spacing"
  exit 1
}
puts "PASS spacing: $new_shapes shapes of [llength $touched] touched nets keep the spacing of $rule_count nets of non-default rules\
 and [expr {[dict size $spaced] - $rule_count}] clock nets ($spaced_shapes shapes), $access_shapes shapes reaching within $::env(SPACING_PIN_ACCESS) um of [llength $access] touched pins measured outside that"
