set out $::env(ECO_FLOW)
set reports $out/reports

# The patched database keeps every attribute of the base that a DEF does not
# carry, such as the core's L-shaped polygon and the masters' sequential
# marks, so the routed wires go into it and not the other way round
read_db $out/11_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROUTED ENTRIES OF THE TOUCHED NETS
set touched [split [string trim [read [open $reports/11_metal_touched.txt]]] "\n"]
source eco/def_nets.tcl
proc add_entry {net line} {
  if {$net in $::touched} {
    dict append ::entries $net " $line"
  }
}
set entries {}
read_def_nets $out/11_spliced.def add_entry

# WIRES
# Each statement of the DEF's routing becomes one path of the wire, as the
# DEF reader encodes it
proc encode_route {net text} {
  set start [string first "+ ROUTED " $text]
  if {$start < 0} {
    error "[$net getName] has no routing in the spliced DEF"
  }
  set routing [string trimright [string range $text [expr {$start + 9}] end] " ;"]
  if {[string first "+" $routing] >= 0} {
    error "[$net getName] has attributes after its routing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    error "[$net getName] still has a wire in the patched database"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement [split [string map {" NEW " "\x01"} $routing] "\x01"] {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    set layer [$::tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "[$net getName]: no layer in '$statement'"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    for {set i 1} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set values {}
        while {[set token [lindex $tokens [incr i]]] ne ")"} {
          lappend values $token
        }
        if {[llength $values] != 2} {
          error "[$net getName]: point with extension in '$statement'"
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        $encoder addPoint $x $y
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] left bottom right top
        $encoder addRect $left $bottom $right $top
        incr i 6
      } elseif {[set via [$::tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$::block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "[$net getName]: '$token' in '$statement'"
      }
    }
  }
  $encoder end
}

foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    error "touched net $name is missing"
  }
  encode_route $net [dict get $entries $name]
}

# ROUTE CHECKS
# A metal-only change may add no diode, so any antenna violation stops it
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
set antennas [check_antennas -report_file $reports/11_metal_antenna.rpt]
puts "metal final: [llength $touched] nets wired, nets without wires [llength $unrouted], antenna violations $antennas"
if {[llength $unrouted] || $antennas} {
  error "metal-only route failed: [llength $unrouted] nets without wires ([lrange $unrouted 0 9]), $antennas antenna violations"
}

write_db $out/11_metal.odb
write_def $out/11_metal.def
