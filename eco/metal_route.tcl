set out $::env(ECO_FLOW)
set reports $out/reports
set pass $::env(ROUTE_PASS)
set_thread_count $::env(ROUTE_THREADS)

# SCRATCH SESSION
# Read from the patched DEF. The sign-off tool's closing notes (ECOs) report
# that the router crashes on nets made special after read_db.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
# The first pass routes every touched net on the patched DEF. A second
# pass, if needed, routes again the nets whose detailed routes break the
# antenna rule, on the first pass's DEF.
if {$pass == 1} {
  set input $out/11_patched.def
  set nets_file $reports/11_metal_touched.txt
} else {
  set input $out/11_route_1.def
  set nets_file $reports/11_route_1_antenna_nets.txt
}
read_def $input
set block [ord::get_db_block]

set touched {}
foreach name [split [string trim [read [open $nets_file]]] "\n"] {
  dict set touched $name 1
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# PATCHES
# RECT patches of each net in the DEF's NETS section, which the wire's path
# iterator does not return
source eco/def_nets.tcl
proc add_patch {net line} {
  # A wire of a non-default rule writes TAPER after its layer
  if {[regexp {(?:ROUTED|NEW) (\S+)[^(]*\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y left bottom right top]} {
    dict lappend ::patches $net [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  }
}
set patches {}
read_def_nets $input add_patch

proc hold_box {swire layer x1 y1 x2 y2} {
  if {$layer eq "NULL"} {
    error "patch at $x1 $y1 on no known layer"
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  lappend ::held_blockages [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
  incr ::held_shapes
}

# SPACING TO TRUNKS AND CLOCK NETS
# A special wire keeps no rule of its net, so the routers would put a new
# wire at the layer's minimum spacing beside a trunk that its non-default
# rule spaces wider. Each shape of such a net therefore also stands, through
# detailed routing, as an obstruction grown by the rule's spacing less the
# minimum. Every other clock net is held so at METAL_CLOCK_SPACING times the
# minimum, to keep new wires from coupling to it. The first pass lists the
# nets and their rules for the second, whose DEF holds them as special nets.
source eco/clock_nets.tcl
set rule_nets {}
set clock_spacing $::env(METAL_CLOCK_SPACING)
if {$pass == 1} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[dict exists $touched [$net getName]]} {
      continue
    }
    if {$rule ne "NULL"} {
      dict set rule_nets [$net getName] [$rule getName]
    } elseif {[clock_net $net] && $clock_spacing > 1} {
      dict set rule_nets [$net getName] -clock
    }
  }
  set handle [open $reports/11_route_rule_nets.txt w]
  dict for {name rule} $rule_nets {
    puts $handle [list $name $rule]
  }
  close $handle
} else {
  foreach line [split [string trim [read [open $reports/11_route_rule_nets.txt]]] "\n"] {
    dict set rule_nets {*}$line
  }
}
set rule_blockages {}
set rule_shapes 0
source eco/pin_access.tcl
set access {}
foreach name [dict keys $touched] {
  lappend access {*}[access_boxes [$block findNet $name] [expr {round($::env(METAL_PIN_ACCESS_UM) * [$block getDbUnitsPerMicron])}]]
}
set access_cuts 0
proc hold_rule_spacing {net layer x1 y1 x2 y2} {
  if {![dict exists $::rule_nets [$net getName]] || [$layer getType] ne "ROUTING"} {
    return
  }
  set name [dict get $::rule_nets [$net getName]]
  if {$name eq "-clock"} {
    set grow [expr {round(($::clock_spacing - 1) * [$layer getSpacing])}]
  } else {
    set rule [$::block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
      error "rule $name of [$net getName] is not in the DEF"
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      return
    }
    set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  }
  if {$grow <= 0} {
    return
  }
  set grown [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  set pieces [expr {$name eq "-clock" ? [box_minus $grown $::access] : [list $grown]}]
  if {$pieces ne [list $grown]} {
    incr ::access_cuts
  }
  foreach piece $pieces {
    lappend ::rule_blockages [odb::dbObstruction_create $::block $layer {*}$piece]
  }
  incr ::rule_shapes
}

# Metal shapes of a via at X Y
proc hold_via_spacing {net via x y} {
  foreach box [$via getBoxes] {
    hold_rule_spacing $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# HELD NETS
# Every other net becomes special, with its wire's shapes as special wires,
# so that neither router moves it. The shapes are typed STRIPE, since the
# detailed router extends both ends of an untyped special wire by half its
# width. The global router takes no account of held signal wires, so each
# also stands as an obstruction until global routing is done.
source eco/wire_shapes.tcl
set tech [ord::get_db_tech]
set held 0
set held_shapes 0
set held_blockages {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # Nets that the first pass held are special already
  if {[$net isSpecial]} {
    foreach shape [special_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        hold_via_spacing $net {*}[lrange $shape 1 end]
      } else {
        set box [lrange $shape 1 end]
        lappend held_blockages [odb::dbObstruction_create $block {*}$box]
        hold_rule_spacing $net {*}$box
      }
    }
    incr held
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        hold_via_spacing $net $via $x $y
        incr held_shapes
      } else {
        hold_box $swire {*}[lrange $shape 1 end]
        hold_rule_spacing $net {*}[lrange $shape 1 end]
      }
    }
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        hold_box $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2
        hold_rule_spacing $net [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route pass $pass: [dict size $touched] nets to route, $held held nets with $held_shapes shapes"
set clock_nets [llength [lsearch -all [dict values $rule_nets] -clock]]
puts "metal route pass $pass: [expr {[dict size $rule_nets] - $clock_nets}] held nets of non-default rules and $clock_nets other clock nets, $rule_shapes shapes grown by their extra spacing, $access_cuts of them cut back around [llength $access] pins of the touched nets"

# GLOBAL ROUTE
# In the first pass Metal2 and Metal3 keep the flow's adjustments, which
# stand for the pin access around the cells, and long runs go up to Metal4
# and Metal5. A jumper can break a vertical run on Metal2 alone, by Metal4,
# since a vertical run on Metal4 would need a jumper above Metal5. So the
# second pass leaves Metal2 and Metal3 open. Above them the held wires show
# all other nets in full, and no adjustment is needed. Without
# -allow_congestion an overflow stops the stage (GRT-0116).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$pass == 1} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    if {$layer in {Metal2 Metal3}} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
global_route -congestion_report_file $reports/11_route_${pass}_congestion.rpt

# ANTENNAS
# A metal-only change may add no diode, so long new wires get jumpers to a
# higher layer on their global routes instead. The margin covers detailed
# routes that run longer than their global routes.
repair_antennas -jumper_only -ratio_margin 30 -iterations 3
foreach blockage $held_blockages {
  odb::dbObstruction_destroy $blockage
}

# DETAILED ROUTE
file delete $reports/11_route_${pass}_drc.rpt
detailed_route -output_drc $reports/11_route_${pass}_drc.rpt -verbose 1

# ROUTE CHECKS
set markers 0
if {[file exists $reports/11_route_${pass}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/11_route_${pass}_drc.rpt]]]
}
set unrouted [lmap name [dict keys $touched] {
  set net [$block findNet $name]
  expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $name : [continue]}
}]
set antennas [check_antennas -report_file $reports/11_route_${pass}_antenna.rpt]
set antenna_nets [regexp -all -inline -line {^Net: \S+} [read [open $reports/11_route_${pass}_antenna.rpt]]]
set handle [open $reports/11_route_${pass}_antenna_nets.txt w]
puts -nonewline $handle [join [lmap line $antenna_nets { string range $line 5 end }] "\n"]
close $handle
puts "metal route pass $pass: router markers $markers, nets without wires [llength $unrouted], antenna violations $antennas on [llength $antenna_nets] nets"
foreach blockage $rule_blockages {
  odb::dbObstruction_destroy $blockage
}
write_def $out/11_route_${pass}.def
if {$markers || [llength $unrouted] || ($antennas && $pass > 1)} {
  error "metal-only route failed: $markers markers, [llength $unrouted] nets without wires ($unrouted), $antennas antenna violations"
}
