set out $::env(ECO_FLOW)
set reports $out/reports
file mkdir $reports
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
source $::env(CHANGE_DIR)/metal_patch.tcl

# Clock nets that the patch names as its own to reroute. Any other clock net
# that changes stops the stage.
if {![info exists metal_clock_nets]} {
  set metal_clock_nets {}
}
foreach name $metal_clock_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "clock net $name named by the patch is not in the base"
  }
}
set handle [open $reports/11_metal_named_clocks.txt w]
puts $handle [join $metal_clock_nets "\n"]
close $handle

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::um}]]
}

proc iterm_of {reference} {
  set slash [string last / $reference]
  set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin for $reference"
  }
  return $iterm
}

# Flops of the patch, each with its domain, the flop's pins and its clock
# gate's pins
if {![info exists metal_flops]} {
  set metal_flops {}
}
set patch_pins {}
foreach {name kind pins} $metal_gates {
  lappend patch_pins $pins
}
foreach {name domain flop_pins gate_pins} $metal_flops {
  lappend patch_pins $flop_pins $gate_pins
}

# BASE NETS OF THE PATCH
# Every INSTANCE/PIN is read before anything changes
set base_nets {}
foreach pins $patch_pins {
  foreach {pin reference} $pins {
    if {[string first / $reference] >= 0} {
      set net [[iterm_of $reference] getNet]
      if {$net eq "NULL"} {
        error "$reference has no net"
      }
      dict set base_nets $reference $net
    }
  }
}
foreach {reference target} $metal_moves {
  dict set base_nets $reference [[iterm_of $reference] getNet]
}

# Base nets that the patch reads or moves, whose paths are reported before
# and after the change
set handle [open $reports/11_metal_paths.txt w]
puts $handle [join [lsort -unique [lmap net [dict values $base_nets] { $net getName }]] "\n"]
close $handle

proc net_of {reference} {
  if {[dict exists $::base_nets $reference]} {
    return [dict get $::base_nets $reference]
  }
  set net [$::block findNet $reference]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $reference]
    dict set ::new_nets $reference 1
  } elseif {![dict exists $::new_nets $reference]} {
    error "new net $reference already exists in the base"
  }
  return $net
}
set new_nets {}

# PIN STATE
# Each net's pins before the change, to find the nets that the change touched
proc pin_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $state
}
set pins_before [pin_state]

# MOVES
set moved {}
foreach {reference target} $metal_moves {
  set iterm [iterm_of $reference]
  set net [net_of $target]
  $iterm disconnect
  $iterm connect $net
  lappend moved $reference [[dict get $base_nets $reference] getName] $target
}

# SPARE NAMES
# spare_CLUSTER_KIND_N, and spare_CLUSTER_DOMAIN_KIND_N in a flop group, read
# with the settings' kinds and domains, so that a kind holding an underscore
# is read whole. Each gate kind has one master.
set gate_masters {}
foreach {kind master count} $::env(SPARE_GATES) {
  dict set gate_masters $kind $master
}
set domain_muxes {}
foreach entry $::env(SPARE_DOMAINS) {
  lassign [split $entry :] domain mux
  dict set domain_muxes $domain $mux
}
set group_kinds {icg flop}
set spare_pattern "^spare_(tile\\d+)_(?:([join [dict keys $domain_muxes] |])_)?([join [concat [dict keys $gate_masters] $group_kinds tie] |])_(\\d+)\$"

proc spare_name {inst} {
  if {![regexp $::spare_pattern [$inst getName] -> cluster domain kind number]} {
    return {}
  }
  return [list $cluster $domain $kind]
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [lindex [spare_name [$driver getInst]] 2] eq "tie"} {
      return 1
    }
  }
  return 0
}

# FREE SPARES
# A gate is free when its output is open. A flop group is free when its
# clock gate's enables are tied and every flop's output is open: its GCLK
# is always wired, so a clock gate is judged by its enables. Its domain is
# the clock mux that its CLK reaches through the tree. The floorplan check
# counts every gate and flop that no change used in the reach of its kind.
set free {}
set free_groups {}
set reach_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [spare_name $inst] cluster domain kind
  if {$kind eq ""} {
    error "[$inst getName] names no cluster, domain and kind of the settings"
  }
  if {$kind ni {tie icg}} {
    set box [$inst getBBox]
    dict lappend reach_spares [expr {$kind eq "flop" ? "${domain}_flop" : $kind}] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  if {$kind eq "tie" || $kind eq "flop"} {
    continue
  }
  if {$kind eq "icg"} {
    set enables [lmap pin {GATE SCE} { tied [$inst findITerm $pin] }]
    set flops [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? [$load getInst] : [continue]}
    }]
    set open 1
    foreach flop $flops {
      if {[lindex [spare_name $flop] 2] ne "flop" || [[$flop findITerm Q] getNet] ne "NULL"} {
        set open 0
      }
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [$driver getName] eq [dict get $domain_muxes $domain]} {
        break
      }
      set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      set net [expr {[$driver findITerm $input] eq "NULL" ? "NULL" : [[$driver findITerm $input] getNet]}]
    }
    if {$driver eq "" || [$driver getName] ne [dict get $domain_muxes $domain]} {
      error "[$inst getName]/CLK does not reach [dict get $domain_muxes $domain], the clock mux of domain $domain"
    }
    if {$enables eq {1 1} && $open && [llength $flops]} {
      set first [lindex [lsort -dictionary -index 0 [lmap flop $flops { list [$flop getName] $flop }]] 0 1]
      dict lappend free_groups $domain [list $first $inst]
    }
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $gate_masters $kind]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not the $kind kind's [dict get $gate_masters $kind]"
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# PLACE OF EACH SPARE
# The mean of the pins that the spare joins: each base net counted by its
# pins, each new net by the pins moved onto it and the spares that the patch
# mapped before, other spares left out
set mapped {}
proc spare_target {name pins} {
  set points {}
  foreach {pin reference} $pins {
    if {$reference eq "tie"} {
      continue
    }
    set net [net_of $reference]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]] || [dict exists $::mapped [$inst getName]]} {
        lappend points [inst_point $inst]
      }
    }
  }
  if {![llength $points]} {
    error "$name joins no placed pin: list it after a spare or move that its nets reach"
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# PIN ACCESS OF THE SPARES
# A new wire leaves a pin by a via onto the lowest routing layer, and every
# other net keeps its wires. The base's router ran other nets over the open
# pins of some spares (in release 2.0, a Metal2 wire of
# banks\[0\].bank.write_data\[1\] covers spare_tile16_line_flop_0/Q), so a
# spare is passed over when a pin that the patch wires leaves no room for the
# landing of a default via at the layer's spacing from other nets' shapes.
source eco/pin_access.tcl
set tech [ord::get_db_tech]
set access_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set access_cut [$access_layer getLowerLayer]
set pin_layer [$access_cut getLowerLayer]
set access_spacing [$access_layer getSpacing]
set access_pads {}
foreach via [$tech getVias] {
  set cut 0
  set pad {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $access_cut} {
      set cut 1
    } elseif {[$box getTechLayer] eq $access_layer} {
      set pad [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
    }
  }
  if {[$via isDefault] && $cut && [llength $pad]} {
    lappend access_pads $pad
  }
}
if {![llength $access_pads]} {
  error "no default via from [$pin_layer getName] to [$access_layer getName] in the technology"
}

# Shapes of every net on the lowest routing layer, by bins of 10 um
set bin [expr {round(10 * $um)}]
set access_shapes {}
proc add_access_shape {net x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      dict lappend ::access_shapes "$bx $by" [list $net $x1 $y1 $x2 $y2]
    }
  }
}
proc add_access_via {net via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::access_layer} {
      add_access_shape $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}
source eco/wire_shapes.tcl
foreach net [$block getNets] {
  set shapes [special_shapes $net]
  if {[$net getWire] ne "NULL"} {
    lappend shapes {*}[wire_shapes [$net getWire]]
  }
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      add_access_via [$net getName] {*}[lrange $shape 1 end]
    } elseif {[lindex $shape 1] eq $access_layer} {
      add_access_shape [$net getName] {*}[lrange $shape 2 end]
    }
  }
}

# Nets that the patch rewires lose their wires, so they block no landing
proc pin_reachable {iterm free_nets} {
  set box [$iterm getBBox]
  set pads {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $::pin_layer} {
      lappend pads [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set near {}
  for {set bx [expr {([$box xMin] - $::bin) / $::bin}]} {$bx <= ([$box xMax] + $::bin) / $::bin} {incr bx} {
    for {set by [expr {([$box yMin] - $::bin) / $::bin}]} {$by <= ([$box yMax] + $::bin) / $::bin} {incr by} {
      if {[dict exists $::access_shapes "$bx $by"]} {
        foreach shape [dict get $::access_shapes "$bx $by"] {
          if {[lindex $shape 0] ni $free_nets} {
            lappend near [lrange $shape 1 end]
          }
        }
      }
    }
  }
  foreach pad $::access_pads {
    lassign $pad half_x half_y
    set holes [lmap shape [lsort -unique $near] {
      lassign $shape x1 y1 x2 y2
      list [expr {$x1 - $half_x - $::access_spacing}] [expr {$y1 - $half_y - $::access_spacing}] \
        [expr {$x2 + $half_x + $::access_spacing}] [expr {$y2 + $half_y + $::access_spacing}]
    }]
    foreach box $pads {
      if {[llength [box_minus $box $holes]]} {
        return 1
      }
    }
  }
  return 0
}

# Pins of a candidate that the patch wires and no via can reach. A candidate
# is a list of spares, each with the patch's pins for it.
proc blocked_pins {spares pin_lists} {
  set free_nets [lmap net [dict values $::base_nets] { $net getName }]
  foreach inst $spares pins $pin_lists {
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {$reference ne "tie" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend free_nets [[$iterm getNet] getName]
      }
    }
  }
  set blocked {}
  foreach inst $spares pins $pin_lists {
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {$reference ne "tie" && $iterm ne "NULL" && ![pin_reachable $iterm $free_nets]} {
        lappend blocked "[$inst getName]/$pin"
      }
    }
  }
  return $blocked
}

# REACH LEFT BY A CHOICE
# A spare is near when it lies within its kind's reach of the pins' mean.
# Of the near spares the stage takes one whose use keeps every logic cell
# within reach of another unused spare of the kind, then the nearest, and
# passes over a spare whose wired pins no via reaches. The floorplan check
# holds the changed block to that reach, whose rules both read from
# scripts/spare_reach.tcl. Logic cells and their domains are the base's.
source flow/clock_domains.tcl
source scripts/spare_reach.tcl
set logic [logic_domains $block $domain_muxes]
set reach_cache {}
set taken {}

# Reach of a kind once the patch's spares and NAMES are used, as
# reach_worst gives it
proc reach_after {kind names} {
  if {![dict exists $::reach_cache $kind]} {
    dict set ::reach_cache $kind [reach_nearest [reach_cells $::logic $kind] [dict get $::reach_spares $kind]]
  }
  return [reach_worst [dict get $::reach_cache $kind] [dict get $::reach_spares $kind] [reach_limit $kind $::um] [concat $::taken $names]]
}

# The candidate to use, with its distance, place and the reach it leaves
set passed_over {}
proc choose {candidates target pin_lists kind} {
  lassign $target target_x target_y
  set limit [reach_limit $kind 1.0]
  set ranked {}
  foreach candidate $candidates {
    lassign [inst_point [lindex $candidate 0]] x y
    lappend ranked [list $candidate [expr {abs($x - $target_x) + abs($y - $target_y)}] [list $x $y]]
  }
  set ordered {}
  set index 0
  foreach entry [lsort -real -index 1 $ranked] {
    set near [expr {$index == 0 || [lindex $entry 1] <= $limit}]
    set reach [expr {$near ? [reach_after $kind [lmap inst [lindex $entry 0] { $inst getName }]] : {}}]
    lappend ordered [list {*}$entry $reach [expr {!$near}] [expr {$near ? [lindex $reach 1] : 0}]]
    incr index
  }
  foreach entry [lsort -integer -index 4 [lsort -integer -index 5 [lsort -real -index 1 $ordered]]] {
    lassign $entry candidate distance point reach
    set name [[lindex $candidate 0] getName]
    set blocked [blocked_pins $candidate $pin_lists]
    if {[llength $blocked]} {
      lappend ::passed_over [format "%s at %.2f um, no via reaches %s" $name $distance [join $blocked " "]]
      continue
    }
    foreach other $ordered {
      lassign $other other_candidate other_distance other_point other_reach
      if {$other_distance < $distance && [llength $other_reach] && [lindex $other_reach 1] > [lindex $reach 1]} {
        lassign $other_reach cells beyond worst
        lappend ::passed_over [format "%s at %.2f um, leaves %d of %d logic cells beyond %.0f um of an unused %s, worst %.1f um" \
          [[lindex $other_candidate 0] getName] $other_distance $beyond $cells $limit $kind [expr {$worst / $::um}]]
      }
    }
    lappend ::taken {*}[lmap inst $candidate { $inst getName }]
    return [list $candidate $distance $point]
  }
  return {}
}

# CONNECTIONS
# The listed pins of a spare leave their tie for the patch's nets, and pins
# that the patch leaves out, or names "tie", keep their net. Every signal pin
# goes into the used-spare list, kept ones too.
set used_rows {}
proc connect_spare {inst pins fixed} {
  lassign [spare_name $inst] cluster domain kind
  set point [inst_point $inst]
  set listed {}
  foreach {pin reference} $pins {
    if {$pin in $fixed} {
      error "[$inst getName]/$pin belongs to the spare's clock and is not the patch's to move"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    dict set listed $pin $reference
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set old [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    if {[dict exists $listed $pin] && [dict get $listed $pin] ne "tie"} {
      set net [net_of [dict get $listed $pin]]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect $net
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 1
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] pin $pin is left open"
    }
    set new [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    lappend ::used_rows [list [$inst getName] $kind $cluster {*}[lmap value $point { format %.2f $value }] $pin $old $new]
  }
  dict set ::mapped [$inst getName] 1
}

proc output_loads {inst} {
  set loads {}
  set point [inst_point $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [inst_point [$load getInst]] x y
          lappend loads [format "%s/%s %.1f um" [[$load getInst] getName] [[$load getMTerm] getName] \
            [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
        }
      }
    }
  }
  return $loads
}

# FLOPS
# Each flop takes a free group of its domain, chosen by its first flop, and
# loads through the group's clock gate, whose enable the patch wires. The clock pins stay on the tree, so the flop was a sink before.
set mapping {}
foreach {name domain flop_pins gate_pins} $metal_flops {
  if {![dict exists $domain_muxes $domain]} {
    error "flop $name names domain $domain, which has no spare flops"
  }
  set target [spare_target $name [concat $flop_pins $gate_pins]]
  if {![dict exists $free_groups $domain] || ![llength [dict get $free_groups $domain]]} {
    error "no free spare flop group of domain $domain left for $name"
  }
  set best [choose [dict get $free_groups $domain] $target [list $flop_pins $gate_pins] ${domain}_flop]
  if {![llength $best]} {
    error "no free spare flop group of domain $domain left for $name whose pins a via reaches"
  }
  lassign $best group distance point
  dict set free_groups $domain [lsearch -all -inline -not -exact [dict get $free_groups $domain] $group]
  lassign $group flop clock_gate
  connect_spare $clock_gate $gate_pins {CLK GCLK}
  connect_spare $flop $flop_pins {CLK}
  lappend mapping $name "$domain flop" [$flop getName] $point $target $distance [output_loads $flop]
  lappend mapping "" "clock gate" [$clock_gate getName] [inst_point $clock_gate] $target \
    [expr {abs([lindex [inst_point $clock_gate] 0] - [lindex $target 0]) + abs([lindex [inst_point $clock_gate] 1] - [lindex $target 1])}] {}
}

# GATES
foreach {name kind pins} $metal_gates {
  if {![dict exists $gate_masters $kind]} {
    error "gate $name names kind $kind, which is no spare gate kind"
  }
  set target [spare_target $name $pins]
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "no unused spare of kind $kind left for $name"
  }
  set best [choose [lmap inst [dict get $free $kind] { list $inst }] $target [list $pins] $kind]
  if {![llength $best]} {
    error "no unused spare of kind $kind left for $name whose pins a via reaches"
  }
  lassign $best candidate distance point
  set best [lindex $candidate 0]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  # Spares and their ties are dont_touch against the repairs, and stay so
  $best setDoNotTouch 0
  connect_spare $best $pins {}
  $best setDoNotTouch 1
  lappend mapping $name $kind [$best getName] $point $target $distance [output_loads $best]
}

# TOUCHED NETS
# Every net whose pins changed loses its wire and is routed again
set pins_after [pin_state]
set touched {}
dict for {net pins} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    lappend touched $net
  }
}
dict for {net pins} $pins_before {
  if {![dict exists $pins_after $net]} {
    error "net $net disappeared"
  }
}
# A clock gate's output counts as a clock, although the tree stage left the
# spare clock gates' nets as signal nets
source eco/clock_nets.tcl
foreach name $touched {
  if {[clock_net [$block findNet $name]] && $name ni $metal_clock_nets} {
    error "the patch touches clock net $name without naming it in metal_clock_nets"
  }
}
set handle [open $reports/11_metal_touched.txt w]
puts $handle [join [lsort $touched] "\n"]
close $handle
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $touched] nets touched, [dict size $new_nets] new"

# GOAL ON REROUTED NETS
# Sign-off must count exactly the touched nets as rerouted. The change's
# configuration includes this file.
set handle [open $out/11_metal_goals.toml w]
puts $handle "\[\[goal\]\]\nfigure = \"nets_rerouted\"\nmin = [llength $touched]\nmax = [llength $touched]"
close $handle

# USED-SPARE LIST AND CHANGE REPORT
set handle [open $::env(USED_SPARES) w]
puts $handle [join {spare kind cluster x_um y_um pin old_net new_net} "\t"]
foreach row $used_rows {
  puts $handle [join $row "\t"]
}
close $handle
set handle [open $reports/11_metal.rpt w]
puts $handle [format "%-12s %-10s %-30s %18s %18s %9s" gate kind spare "spare at um" "pins' mean at um" "distance"]
foreach {name kind spare point target distance loads} $mapping {
  puts $handle [format "%-12s %-10s %-30s %8.2f %8.2f  %8.2f %8.2f %8.2f um" $name $kind $spare {*}$point {*}$target $distance]
  foreach load $loads {
    puts $handle "             load $load"
  }
}

# Reach that each used spare's kind keeps, on the changed block's logic cells
puts $handle ""
puts $handle "Reach kept by the kind of each used spare"
set logic [logic_domains $block $domain_muxes]
set reach_cache {}
foreach {name kind spare point target distance loads} $mapping {
  if {$kind eq "clock gate"} {
    continue
  }
  set reach_kind [expr {[string match "* flop" $kind] ? "[lindex $kind 0]_flop" : $kind}]
  lassign [reach_after $reach_kind {}] cells beyond worst cell nearest
  puts $handle [format "  %-30s %-10s worst %.1f um from %s to %s over %d logic cells, %d beyond %.0f um" \
    $spare $reach_kind [expr {$worst / $um}] $cell $nearest $cells $beyond [reach_limit $reach_kind 1.0]]
}
puts $handle ""
puts $handle "Spares passed over"
foreach line $passed_over {
  puts $handle "  $line"
}
puts $handle ""
puts $handle "Moves"
foreach {reference old new} $moved {
  puts $handle [format "  %-64s %s -> %s" $reference $old $new]
}
puts $handle ""
puts $handle "Touched nets [llength $touched]"
close $handle
puts [read [open $reports/11_metal.rpt]]

write_db $out/11_patched.odb
write_def $out/11_patched.def
