# DIODES AT THE MACROS
# The macro abstracts carry neither the wires nor the gates inside the SRAM,
# so check_antennas and repair_antennas judge a net into or out of a macro
# without them. Each signal input of a macro, and each standard-cell input
# that a macro output drives, gets an antenna diode of its own beside it, so
# that a short low wire joins the diode to the gate whatever the route above.

# Pins that need a diode beside them
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term getIoType] eq "INPUT"} {
        lappend pins $term
        continue
      }
      if {[$term getIoType] ne "OUTPUT"} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load getIoType] eq "INPUT" && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_DIODE)} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

# Manhattan distance in database units from a pin to the nearest diode on its net
proc diode_distance {term} {
  lassign [$term getAvgXY] found x y
  set nearest inf
  foreach other [[$term getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      continue
    }
    lassign [$other getAvgXY] found diode_x diode_y
    set nearest [expr {min($nearest, abs($diode_x - $x) + abs($diode_y - $y))}]
  }
  return $nearest
}

# A diode for each pin without one within reach, at the pin, or for a macro
# pin just outside the halo on the macro's side that the pin lies on.
# Returns the new diodes, which still need global_connect and legalizing.
proc add_macro_diodes {block} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(MACRO_DIODE_REACH) * $units}]
  set halo [expr {round($::env(MACRO_HALO) * $units)}]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  set added {}
  foreach term [macro_diode_pins $block] {
    if {[diode_distance $term] <= $reach} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set x [expr {$x - $width / 2}]
    set y [expr {$y - $height / 2}]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sides [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $height}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $width}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
      lassign [lindex [lsort -integer -stride 2 -index 0 $sides] 1] x y
    }
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$term getNet]
    lappend added $diode
  }
  return $added
}

# Pins without a diode within reach stop the stage once the new diodes are legal
proc report_macro_diodes {block added} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(MACRO_DIODE_REACH) * $units}]
  set pins [macro_diode_pins $block]
  set farthest 0
  set misses {}
  foreach term $pins {
    set distance [diode_distance $term]
    if {$distance > $reach} {
      lappend misses "[[$term getInst] getName]/[[$term getMTerm] getName] [expr {$distance eq "inf" ? "none" : $distance / double($units)}]"
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "macro diodes: %d added, %d pins, farthest %.1f um, %d beyond reach" \
    [llength $added] [llength $pins] [expr {$farthest / double($units)}] [llength $misses]]
  if {[llength $misses]} {
    error "[llength $misses] pins without a diode within $::env(MACRO_DIODE_REACH) um: [lrange $misses 0 9]"
  }
}
