set database $::env(CHECK_DB)
set diode_master $::env(ANTENNA_DIODE)
set reach_um $::env(MACRO_DIODE_REACH)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PINS THAT NEED A DIODE
# Every signal input of a macro, and every standard-cell input on a net that
# a macro output drives
set macros 0
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$term getIoType] {
      INPUT {
        lappend pins $term
      }
      OUTPUT {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load getIoType] eq "INPUT" && ![$master isBlock] && [$master getName] ne $diode_master} {
            lappend pins $load
          }
        }
      }
    }
  }
}
if {$macros == 0 || [llength $pins] == 0} {
  puts "FAIL $database: $macros macros, [llength $pins] pins to protect"
  exit 1
}

# NEAREST DIODE ON EACH PIN'S NET
# Distance from the pin's shapes to the diode's, in um
set misses {}
set farthest 0.0
set diodes {}
foreach term $pins {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lappend misses "[[$term getInst] getName]/[[$term getMTerm] getName] without shapes"
    continue
  }
  set nearest inf
  foreach other [[$term getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $diode_master} {
      continue
    }
    lassign [$other getAvgXY] found diode_x diode_y
    set distance [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($units)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_diode [[$other getInst] getName]
    }
  }
  if {$nearest > $reach_um} {
    lappend misses "[[$term getInst] getName]/[[$term getMTerm] getName] [expr {$nearest eq "inf" ? "no diode" : [format %.1f $nearest]}]"
    continue
  }
  dict set diodes $nearest_diode 1
  set farthest [expr {max($farthest, $nearest)}]
}

puts [format "%s: %d macros, %d pins to protect, %d diodes beside them, farthest %.1f um" \
  $database $macros [llength $pins] [dict size $diodes] $farthest]
foreach miss [lrange $misses 0 19] {
  puts "  $miss"
}
if {[llength $misses]} {
  puts "FAIL [llength $misses] pins have no diode within $reach_um um"
  exit 1
}
puts "PASS every pin has a diode within $reach_um um"
