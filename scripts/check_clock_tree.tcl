set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(CHECK_DB)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set failures 0

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $text"
  if {!$ok} {
    incr ::failures
  }
}

# DESIGN AT ONE CORNER IN ONE MODE
switch $corner {
  slow {
    set libs $::env(SLOW_LIBS)
  }
  fast {
    set libs $::env(FAST_LIBS)
  }
  default {
    error "CORNER is slow or fast, not $corner"
  }
}
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source flow/rc.tcl
# Clock wires as the tree stage estimates them, where nothing is routed
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) \
  -capacitance [expr {$::env(CLOCK_WIRE_CAP) * $::env(CLOCK_WIRE_CAP_[string toupper $corner])}]

source scripts/clock_parasitics.tcl
puts "$database, $mode mode, $corner corner, $parasitics"

# SINKS
# Flop and macro clock pins by clock; the schedule's offset endpoints are
# left out of the skew but not of the insertion
source flow/skew_schedule.tcl
set scheduled {}
foreach entry [read_skew_schedule $::env(SKEW_SCHEDULE)] {
  if {[dict get $entry reference] ne "mean"} {
    foreach pin [schedule_pins [dict get $entry endpoints]] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
}
# A spare flop sits behind a spare clock gate whose enable is tied off, so
# no clock reaches it; once a change enables the gate it is an ordinary sink.
source scripts/spare_clocks.tcl
lassign [spare_clock_faults [ord::get_db_block]] spare_faults enabled spare_flops spare_gates
foreach fault $spare_faults {
  verdict 0 "spare clock: $fault"
}
# all_registers leaves the clock gates out, so their CLK pins are found by name
set spare_gate_times {}
set spare_gate_pins [get_pins -quiet spare_*_icg_*/CLK]
if {[llength $spare_gate_pins] != $spare_gates} {
  verdict 0 "[llength $spare_gate_pins] spare clock gate CLK pins found by name for $spare_gates spare clock gates"
}
foreach pin $spare_gate_pins {
  set clocks [get_property $pin clocks]
  set name [get_full_name $pin]
  if {[llength $clocks] != 1} {
    verdict 0 "$name: a spare clock gate reached by [llength $clocks] clocks"
  } elseif {[set time [arrival $pin]] ne ""} {
    dict lappend spare_gate_times [get_name [lindex $clocks 0]] $time
  } else {
    verdict 0 "$name: no arrival at a spare clock gate"
  }
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set name [get_full_name $pin]
  if {[string match spare_* $name] && [regexp {^(spare_tile\d+_[a-z]+)_flop_} $name -> group]
        && ![dict exists $enabled ${group}_icg_0]} {
    if {[llength $clocks]} {
      verdict 0 "$name: a spare flop behind a disabled clock gate reached by [get_name [lindex $clocks 0]]"
    }
    continue
  }
  if {[llength $clocks] != 1} {
    verdict 0 "[get_full_name $pin]: reached by [llength $clocks] clocks"
    continue
  }
  dict lappend sinks [get_name [lindex $clocks 0]] $pin
}
if {![dict size $sinks]} {
  verdict 0 "no clock reaches a register"
}
if {![llength $spare_faults]} {
  verdict 1 "$spare_flops spare flops behind $spare_gates spare clock gates, [dict size $enabled] gates enabled"
}
dict for {clock times} $spare_gate_times {
  puts [format "INFO %s %s %-9s spare clock gates %.3f to %.3f ns over %d pins" $mode $corner $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# INSERTION AND SKEW
dict for {clock pins} $sinks {
  set latest {0 ""}
  set window {}
  set unmeasured 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      incr unmeasured
      continue
    }
    if {$time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
    if {![dict exists $scheduled [get_full_name $pin]]} {
      lappend window [list $time [get_full_name $pin]]
    }
  }
  if {$unmeasured} {
    verdict 0 "$clock: no arrival at $unmeasured of [llength $pins] clock pins"
  }
  verdict [expr {[lindex $latest 0] <= $insertion_limit}] [format "%-9s insertion at most %.3f ns (%s), limit %.1f" \
    $clock {*}$latest $insertion_limit]
  # In shift every tree carries scan_clk, and chains keep to one tree
  set window [lsort -real -index 0 $window]
  if {$mode eq "func" && [llength $window]} {
    set skew [expr {[lindex $window end 0] - [lindex $window 0 0]}]
    verdict [expr {$skew <= $skew_limit}] [format "%-9s skew %.3f ns over %d unscheduled pins, %.3f to %.3f ns (%s to %s), limit %.1f" \
      $clock $skew [llength $window] [lindex $window 0 0] [lindex $window end 0] [lindex $window 0 1] [lindex $window end 1] $skew_limit]
  }
}

# DOMAINS IN SHIFT
# scan_clk reaches each domain's tree through its own mux. A path between
# two domains holds while their mean arrivals differ by less than a
# register's clock to Q less the hold uncertainty.
if {$mode eq "shift"} {
  set balance $::env(SHIFT_BALANCE_$corner)
  set block [ord::get_db_block]
  set means {}
  foreach domain {line readout apb} {
    set frontier [list [[[$block findInst ${domain}_clock_mux.mux] findITerm X] getNet]]
    set seen {}
    set times {}
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
          if {[$term getIoType] ne "INPUT"} {
            continue
          }
          set inst [$term getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
          }
          if {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
            set time [arrival [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]]
            if {$time eq ""} {
              verdict 0 "[$inst getName]: no scan_clk arrival"
            } else {
              lappend times $time
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {![llength $times]} {
      verdict 0 "$domain: no register below ${domain}_clock_mux"
      continue
    }
    dict set means $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "INFO %s %s %-8s insertion %.3f to %.3f ns, mean %.3f ns over %d registers" $mode $corner $domain \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $means $domain] [llength $times]]
  }
  if {[dict exists $means line]} {
    foreach domain {readout apb} {
      if {[dict exists $means $domain]} {
        set gap [expr {[dict get $means line] - [dict get $means $domain]}]
        verdict [expr {abs($gap) <= $balance}] [format "%-8s mean %.3f ns from the line domain's, at most %.2f" $domain $gap $balance]
      }
    }
  }
}

# CLOCK SLEW
# Only where the mode's constraints set a slew limit on clock paths: every
# pin from each clock's source through buffers, gates and muxes to the sinks
set handle [open $sdc]
set text [read $handle]
close $handle
set limit ""
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string match *-clock_path* $words]} {
    regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> limit
  }
}
if {$limit eq ""} {
  puts "NOTE $mode $corner $sdc sets no slew limit on clock paths, so clock slew is not checked"
} else {
  set visited {}
  set pins {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier $source
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      if {[get_property $driver is_port]} {
        set nets [get_nets -quiet [[[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet] getName]]
      } else {
        set nets [get_nets -quiet -of_objects $driver]
      }
      foreach net [lsearch -all -inline -not $nets NULL] {
        set name [get_full_name $net]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          lappend pins $load
          set cell [get_cells -of_objects $load]
          if {[get_property $load is_register_clock] || [get_property $cell is_macro]} {
            continue
          }
          foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            lappend pins $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  set worst {0 ""}
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  verdict [expr {$over == 0 && [llength $pins] > 0}] [format "clock slew at most %.3f ns (%s) over %d pins, %d over the limit of %s" \
    {*}$worst [llength $pins] $over $limit]
}

if {$failures} {
  puts "check_clock_tree: $failures failures in $mode at $corner"
  exit 1
}
puts "check_clock_tree: clean in $mode at $corner"
