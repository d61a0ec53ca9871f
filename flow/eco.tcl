set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)

# DESIGN
# The repair steps load both corners; a report step loads one, since with
# several loaded OpenSTA mixes corners in the forwarded clock's latency.
set corners [expr {$step eq "report" ? $::env(ECO_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# PARASITICS
# The kit's one rule set, with capacitance scaled for the maximum and minimum
# RC as sign-off does. New nets and nets without wires take the placement
# estimate, which every later edit updates.
#
# Extract only in sessions that write no database. OpenRCX first rewrites
# every net's wire in its own path order (odb::orderWires), and the detailed
# router misreads such a path where a bend ends on an extended point: it
# joins the path's first and last points into one diagonal segment and stops
# with DRT-1010. The repair sessions therefore read the SPEF of a session of
# their own.
set tag [expr {$step eq "report" ? "$::env(ECO_TAG)_${mode}_$::env(ECO_CORNER)" : $::env(ECO_TAG)}]
proc spef_file {corner} {
  return $::out/09_eco_$::tag.spef.$corner
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::out/09_eco_$::tag.spef
  write_spef $spef
  set text [read [open $spef]]
  file delete $spef
  regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> unit scale
  foreach corner $::corners {
    set handle [open [spef_file $corner] w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$unit * $::env(ECO_CAP_SCALE_$corner)}] $scale"]
    close $handle
  }
}

proc annotate {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner [spef_file $corner]
  }
  set ::corrections {}
}

if {$step eq "parasitics"} {
  extract
  exit
}
if {$step eq "report"} {
  extract
}
annotate

# CONSTRAINTS
# Read once the parasitics are in, as at sign-off, so that each port budget
# counts from the register nearest the mean of the extracted arrivals. Read
# before them, the mean came from unloaded wires, and in shift at fast the
# budgets counted from a register 0.14 ns before the one sign-off takes.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source flow/clock_arrival.tcl

# SCHEDULE ENTRIES
# Each entry's pin with its plan at each corner and its reference pins. The
# forwarded clock is taken at its port buffer's output beside the pin, which
# with two corners loaded stands in for the port. The schedule plans the slow
# and fast corners only.
source flow/skew_schedule.tcl
set offsets {}
set scheduled {}
foreach entry [read_skew_schedule $::env(SKEW_SCHEDULE)] {
  set reference [dict get $entry reference]
  foreach pin [schedule_pins [dict get $entry endpoints]] {
    if {$reference ne "mean"} {
      dict set scheduled [get_full_name $pin] 1
    }
    if {$mode ne "func" || "typical" in $corners} {
      continue
    }
    if {[string match drivers:* $reference]} {
      set references [lmap driver [schedule_drivers $pin [split [string range $reference 8 end] ,]] { get_full_name $driver }]
    } elseif {[string match port:* $reference]} {
      set port [string range $reference 5 end]
      set references [expr {$step eq "report" ? $port : "port_buffer_$port/X"}]
    } else {
      continue
    }
    dict set offsets [get_full_name $pin] [dict create plan [dict create slow [dict get $entry slow_ns] fast [dict get $entry fast_ns]] \
      references $references kind [lindex [split $reference :] 0]]
  }
}

set corrections {}
proc offset {name corner} {
  set entry [dict get $::offsets $name]
  set offset [expr {[arrival $name $corner] - [mean_arrival [dict get $entry references] $corner]}]
  if {[dict exists $::corrections $name $corner]} {
    set offset [expr {$offset + [dict get $::corrections $name $corner]}]
  }
  return $offset
}

# How far an offset lies outside the schedule check's band about plan, over
# the offset limit and, for the registers timed against the forwarded clock,
# under their need at fast, in ns, 0 where it keeps each
proc offset_excess {name corner offset} {
  set entry [dict get $::offsets $name]
  set band [expr {abs($offset - [dict get $entry plan $corner]) - $::env(SKEW_BAND)}]
  set limit [expr {abs($offset) - $::env(OFFSET_LIMIT)}]
  set need [expr {[dict get $entry kind] eq "port" && $corner eq "fast" ? $::env(LANE_OFFSET_NEED_FAST) - $offset : 0.0}]
  return [lmap value [list $band $limit $need] { expr {max(0.0, $value)} }]
}

# Largest distance from plan over the pins and the loaded corners, with half
# the mean distance added, so that a swap that brings one pin of a pair
# nearer counts. Ten times the excess is added, so that a swap that brings an
# offset inside its limits wins over one that only nears plan.
proc plan_error {names} {
  set worst 0.0
  set total 0.0
  foreach name $names {
    set distance 0.0
    foreach corner $::corners {
      set offset [offset $name $corner]
      set excess [tcl::mathop::+ {*}[offset_excess $name $corner $offset]]
      set distance [expr {max($distance, abs($offset - [dict get $::offsets $name plan $corner]) + 10.0 * $excess)}]
    }
    set worst [expr {max($worst, $distance)}]
    set total [expr {$total + $distance}]
  }
  return [expr {$worst + 0.5 * $total / [llength $names]}]
}

proc report_offsets {handle} {
  dict for {name entry} $::offsets {
    set line [format "%-48s" $name]
    foreach corner $::corners {
      append line [format "  %s %+.3f ns (plan %+.3f)" $corner [offset $name $corner] [dict get $entry plan $corner]]
    }
    puts $handle $line
  }
}

# TIMING SUMMARY
proc summary {handle title} {
  puts $handle "$title, mode $::mode"
  foreach corner $::corners {
    foreach side {max min} name {setup hold} {
      puts $handle [format "  %-5s %-5s worst %+.3f ns, total %+.3f ns" $corner $name \
        [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  puts $handle [format "  endpoints below zero: %d setup, %d hold" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $handle [format "  pins over their limits: %d slew, %d capacitance" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# PLACEMENT STATE
# Instances by master and place, and nets by their pins, so that the cells
# and nets that an edit touched can be found
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Unchanged cells are locked while the new and resized ones are legalized
proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement
}

# Nets whose pins changed, or whose cells are new, resized or moved, lose
# their wires so that the router builds them again
proc unroute_touched {cells nets} {
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
      continue
    }
    foreach pin $pins {
      set inst [$::block findInst [lindex $pin 0]]
      if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $cells [lindex $pin 0]]} {
        dict set touched $name 1
        break
      }
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "nets touched: [dict size $touched], wires removed: $count"
  return [dict keys $touched]
}

# HOLD LEFTOVERS
# repair_timing -hold can leave endpoints (RSZ-0064); each gets a delay cell
# in front of it. The cells are named like the repair's own hold buffers, so
# that the hold-buffer area check counts them.
proc hold_name {} {
  set index 0
  foreach inst [$::block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number)}]
    }
  }
  return hold[expr {$index + 1}]
}

proc mend_hold {margin} {
  set mended 0
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[info exists done($name)]} {
        continue
      }
      set done($name) 1
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] found x y
      set buffer [hold_name]
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {double($x) / $::um}] [expr {double($y) / $::um}]]
      incr mended
    }
  }
  puts "hold endpoints mended by a delay cell: $mended"
}

# ELECTRICAL LEFTOVERS
# repair_design buffers a net on its placement estimate, which falls short of
# the extracted coupling on dense nets. Drivers of pins still over their slew
# or capacitance limit are sized up one step, twice at most, and a driver of
# the largest size of its kind gets a buffer.
proc limit_drivers {} {
  set file $::out/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set text [read [open $file]]
  file delete $file
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set term [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$term eq "" || $term eq "NULL"} {
      continue
    }
    set driver [driver_term [$term getNet]]
    if {$driver ne "" && ![[$driver getInst] isBlock]} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  return [dict keys $drivers]
}

proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other] && $other > $size && $name ni $::env(DONT_USE)
          && ($best eq "" || $other < [lindex $best 1])} {
        set best [list $name $other]
      }
    }
  }
  return [lindex $best 0]
}

proc size_up_drivers {} {
  set sized 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach name [limit_drivers] {
      set inst [$::block findInst $name]
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        replace_cell $name $bigger
      } else {
        # The largest size of its kind drives a buffer instead
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        lassign [term_point $output] x y
        insert_buffer -net [[$output getNet] getName] -buffer_cell $::env(ECO_BUFFER) -location [list $x $y] \
          -buffer_name limit_buffer_$sized -net_name limit_buffer_${sized}_net
      }
      incr sized
    }
  }
  puts "drivers sized up for slew and capacitance: $sized"
}

# CLOCK BRANCHES
# Delay elements from the clock-tree stage, with their delay in ns at the slow
# and the fast corner. Elements of two cells far apart (CELL@SPACING) are left
# out: before routing their long wire is estimated at less than half of its
# extracted delay.
set delay_elements {}
foreach {element slow fast} $::env(SKEW_CELLS) {
  if {![string match *@* $element]} {
    lappend delay_elements [list $element $slow $fast]
  }
}

# The set of up to three elements that leaves the smallest error over both corners
proc element_set {slow fast} {
  set best [list [expr {max(abs($slow), abs($fast))}] {}]
  set sets [list {}]
  for {set size 1} {$size <= 3} {incr size} {
    set larger {}
    foreach set $sets {
      for {set index [expr {[llength $set] ? [lindex $set end] : 0}]} {$index < [llength $::delay_elements]} {incr index} {
        lappend larger [concat $set $index]
      }
    }
    foreach set $larger {
      set left_slow $slow
      set left_fast $fast
      foreach index $set {
        lassign [lindex $::delay_elements $index] name element_slow element_fast
        set left_slow [expr {$left_slow - $element_slow}]
        set left_fast [expr {$left_fast - $element_fast}]
      }
      set error [expr {max(abs($left_slow), abs($left_fast))}]
      if {$error < [lindex $best 0] - 0.005} {
        set best [list $error [lmap index $set { lindex $::delay_elements $index 0 }]]
      }
    }
    set sets $larger
  }
  return [lindex $best 1]
}

proc term_point {term} {
  lassign [$term getAvgXY] found x y
  return [list [expr {double($x) / $::um}] [expr {double($y) / $::um}]]
}

# A new delay cell in front of the loads, named after its branch's elements
# from the clock-tree stage
proc add_element {name master loads} {
  set index 0
  while {[$::block findInst ${name}_delay_$index] ne "NULL" || [$::block findInst ${name}_delay_${index}_0] ne "NULL"} {
    incr index
  }
  set point [term_point [lindex $loads 0]]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_delay_$index]
  $inst setLocation [expr {round([lindex $point 0] * $::um)}] [expr {round([lindex $point 1] * $::um)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_delay_${index}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[lindex $loads 0] getNet]
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  puts [format "%-40s %s added" $name $master]
}

# Cells of a pin's own branch: its delay elements up to and including the
# buffer of its macro pair
proc branch_cells {name} {
  set cells {}
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match {*_delay_*} [$driver getName]] && ![string match {*_macro_pair_*} [$driver getName]]} {
      break
    }
    lappend cells $driver
    if {[string match {*_macro_pair_*} [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# A delay cell taken out of its branch: its loads move to its input net.
# Returns the loads, so that the cell can be put back.
proc bypass {inst} {
  set source [[$inst findITerm A] getNet]
  set loads [lmap term [[[$inst findITerm X] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  foreach term $loads {
    $term disconnect
    $term connect $source
  }
  return $loads
}

proc restore {inst loads} {
  foreach term $loads {
    $term disconnect
    $term connect [[$inst findITerm X] getNet]
  }
}

# Masters that a cell of a branch is tried as
proc swap_masters {inst} {
  # Pair buffers and the cells of a spaced element drive long wires
  if {[regexp {_macro_pair_\d+$|_delay_\d+_\d+$} [$inst getName]]} {
    return $::env(ECO_PAIR_MASTERS)
  }
  return [concat $::env(ECO_DELAY_MASTERS) bypass]
}

# A net whose pins a trial changed loses its extracted wires to the placement
# estimate for the rest of the session. Before a search, every trial's
# change is made and undone once, and each pin's offset is then corrected by
# what the estimate misses against the extraction, so that the first score
# and every trial are judged alike. Without this, a search on a branch 0.1 ns
# past plan kept the cells it started from, scoring them 0.029 ns.
proc calibrate {names cells} {
  set ::corrections {}
  set extracted {}
  foreach name $names {
    foreach corner $::corners {
      dict set extracted $name $corner [offset $name $corner]
    }
  }
  foreach inst $cells {
    set current [[$inst getMaster] getName]
    foreach master [swap_masters $inst] {
      if {$master eq "bypass"} {
        restore $inst [bypass $inst]
      } elseif {$master ne $current} {
        replace_cell [$inst getName] $master
      }
    }
    replace_cell [$inst getName] $current
  }
  set corrections {}
  foreach name $names {
    foreach corner $::corners {
      dict set corrections $name $corner [expr {[dict get $extracted $name $corner] - [offset $name $corner]}]
    }
  }
  set ::corrections $corrections
  puts [format "%-40s estimate corrected by %s" [lindex $names 0] [join [lmap corner $::corners {
    format "%+.3f ns at %s" [dict get $corrections [lindex $names 0] $corner] $corner
  }] ", "]]
}

# Each cell of a branch is tried as each master of its kind, and a delay cell
# also taken out, one change at a time. The change that brings the branch's
# offsets nearest their plan at both corners is kept, until none gains 3 ps.
proc swap_search {names cells} {
  calibrate $names $cells
  set error [plan_error $names]
  for {set round 0} {$round < 2 * [llength $cells]} {incr round} {
    set best [list $error {} {}]
    foreach inst $cells {
      set current [[$inst getMaster] getName]
      foreach master [swap_masters $inst] {
        if {$master eq $current} {
          continue
        }
        if {$master eq "bypass"} {
          set loads [bypass $inst]
          set trial [plan_error $names]
          restore $inst $loads
        } else {
          replace_cell [$inst getName] $master
          set trial [plan_error $names]
        }
        if {$trial < [lindex $best 0]} {
          set best [list $trial $inst $master]
        }
      }
      replace_cell [$inst getName] $current
    }
    if {[lindex $best 1] eq "" || [lindex $best 0] > $error - 0.003} {
      break
    }
    lassign $best error inst master
    puts [format "%-40s %s to %s, score %.3f ns" [$inst getName] [[$inst getMaster] getName] $master $error]
    if {$master eq "bypass"} {
      set output [[$inst findITerm X] getNet]
      bypass $inst
      set cells [lsearch -all -inline -not -exact $cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      replace_cell [$inst getName] $master
    }
  }
  return $error
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc pin_name {name} {
  return [string map {[ _ ] {} / _ . _} $name]
}

proc report_file {name} {
  set handle [open $::reports/$name w]
  return $handle
}

# CHECK REPORTS
proc check_types {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators -digits 3
  return [sta::redirect_string_end]
}

proc violations {text} {
  return [regexp -all {\(VIOLATED\)} $text]
}

# Loads of a driver's net, antenna diodes aside
proc fanout_loads {name} {
  set term [sta::sta_to_db_pin [sta::find_pin $name]]
  if {$term in {"" NULL}} {
    set term [$::block findBTerm $name]
  }
  set loads 0
  foreach load [[$term getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      incr loads
    }
  }
  foreach port [[$term getNet] getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# FUNCTIONAL MODE: CLOCK, DESIGN, SETUP AND HOLD
if {$step eq "func"} {
  set cells_before [cell_state]
  set nets_before [net_state]
  set handle [report_file 09_eco_func.rpt]
  summary $handle "Before the ECO, extracted routes"
  puts $handle "Offsets before the ECO"
  report_offsets $handle
  flush $handle

  # CLOCK ECO
  # Only the branches of offsets that a before-report names are retuned. A
  # search over branches that are in band moved two B_CLK pairs 0.12 ns off
  # plan on a block that needed hold alone.
  set named {}
  foreach {line pin} [regexp -all -inline -line {^needed: \S+ \S+ offset (\S+) } [read [open $reports/09_eco_needs.txt]]] {
    dict set named $pin 1
  }
  puts "clock ECO: [expr {[dict size $named] ? "[dict size $named] offsets outside their limits" : {every offset within its limits, branches left alone}}]"
  proc any_named {names} {
    return [llength [lmap name $names { expr {[dict exists $::named $name] ? $name : [continue]} }]]
  }

  # READ REGISTERS
  # The read registers' own branch is set later, so that the latest B_CLK
  # is on plan against them; earlier pins are set later by cells of their own.
  set read_pins [lmap name [dict keys $offsets] { expr {[string match */B_CLK $name] ? $name : [continue]} }]
  if {[any_named $read_pins]} {
    set read_root [[$block findInst $::env(ECO_READ_ROOT)] findITerm X]
    set needed [lmap corner $corners {
      expr {[tcl::mathfunc::max {*}[lmap name $read_pins { offset $name $corner }]] - [dict get $offsets [lindex $read_pins 0] plan $corner]}
    }]
    puts [format "read registers short of plan by %.3f ns at slow and %.3f ns at fast" {*}$needed]
    foreach element [element_set {*}$needed] {
      set loads [lmap term [[$read_root getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      add_element read_registers $element $loads
    }
    annotate

    # Pins still earlier than plan
    foreach name $read_pins {
      set needed [lmap corner $corners { expr {[dict get $offsets $name plan $corner] - [offset $name $corner]} }]
      if {max([lindex $needed 0], [lindex $needed 1]) < $::env(SKEW_TOLERANCE)} {
        continue
      }
      foreach element [element_set {*}$needed] {
        add_element [pin_name $name] $element [list [sta::sta_to_db_pin [sta::find_pin $name]]]
      }
    }
  }

  # LANE REGISTERS
  # Registers timed against the forwarded clock's port share one branch.
  # When their mean is short of plan, delay cells go in front of all of them.
  # When it is past plan, the swaps below take delay out, by a faster master
  # or a delay cell taken out of the branch.
  set late_pins [lmap name [dict keys $offsets] { expr {[dict get $offsets $name kind] eq "port" ? $name : [continue]} }]
  if {[any_named $late_pins]} {
    set needed [lmap corner $corners {
      set total 0.0
      foreach name $late_pins {
        set total [expr {$total + [dict get $offsets $name plan $corner] - [offset $name $corner]}]
      }
      expr {$total / [llength $late_pins]}
    }]
    puts [format "lane registers short of plan by %.3f ns at slow and %.3f ns at fast" {*}$needed]
    if {max([lindex $needed 0], [lindex $needed 1]) >= $::env(SKEW_TOLERANCE)} {
      set loads [lmap name $late_pins { sta::sta_to_db_pin [sta::find_pin $name] }]
      foreach element [element_set {*}$needed] {
        add_element lane_registers $element $loads
      }
    }
  }
  if {[dict size $named]} {
    legalize $cells_before
    annotate

    # SWAPS
    # Pins that share a pair buffer are tuned together, and every B_CLK pin
    # together with the read registers' branch. Only groups with a named pin
    # are searched.
    set groups {}
    foreach name [dict keys $offsets] {
      set cells [branch_cells $name]
      set key [[lindex $cells end] getName]
      if {[string match */B_CLK $name]} {
        set key read
      }
      dict lappend groups $key $name
      foreach inst $cells {
        dict set group_cells $key [$inst getName] $inst
      }
    }
    set groups [dict filter $groups script {key names} { any_named $names }]
    foreach inst [$block getInsts] {
      if {[string match read_registers_delay_* [$inst getName]]} {
        dict set group_cells read [$inst getName] $inst
      }
    }
    # Legalizing moves the resized cells, so the search runs again on their
    # legal places
    foreach pass {placed legalized} {
      dict for {key names} $groups {
        set cells [lmap name [dict keys [dict get $group_cells $key]] {
          expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]}
        }]
        set error [swap_search $names $cells]
        puts [format "%-40s %d pins, score %.3f ns after the %s search" $key [llength $names] $error $pass]
      }
      legalize $cells_before
      annotate
    }
  }
  puts $handle "\nOffsets after the clock ECO, new wires estimated"
  report_offsets $handle
  flush $handle

  # DESIGN AND SETUP
  # The lane outputs are left alone: their hold against the forwarded clock
  # is the lane offset's and the lane data delay's, and with two corners
  # loaded OpenSTA misjudges it. scan_en is freed as in the global-route
  # stage.
  set lane_nets {}
  set lane_buffers {}
  foreach port [get_ports lane_d*] {
    set buffer [[driver_term [[$block findBTerm [get_full_name $port]] getNet]] getInst]
    set delay [[driver_term [[$buffer findITerm A] getNet]] getInst]
    foreach cell [list $buffer $delay] {
      if {$cell ne $buffer && ![string match port_delay_* [$cell getName]]} {
        error "lane port buffer [$buffer getName] is not driven by its data delay cell"
      }
      lappend lane_buffers [$cell getName]
      foreach pin {A X} {
        lappend lane_nets [[[$cell findITerm $pin] getNet] getName]
      }
    }
  }
  set_dont_touch [get_nets $lane_nets]
  set_dont_touch [get_cells $lane_buffers]
  # Hold the nets that are over the fanout limit only with their antenna
  # diodes, which sign-off counts as capacitance alone. repair_design counts
  # the diodes as loads and split 11 such nets of release 2.0's first routed
  # block with sg13g2_buf_1, one of which then drove 333 fF over 700 um
  # against the 300 fF limit. The limit is read from the mode's SDC, since
  # report_check_types left out one of the 11 nets.
  set handle_sdc [open constraints/$mode.sdc]
  if {![regexp -line {^set_max_fanout\s+(\d+)\s+\[current_design\]} [read $handle_sdc] -> fanout_limit]} {
    error "no set_max_fanout on the design in constraints/$mode.sdc"
  }
  close $handle_sdc
  set diode_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        incr diodes
      } else {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
      lappend diode_nets $net
      $net setDoNotTouch 1
    }
  }
  puts "nets held from repair_design, over the fanout limit of $fanout_limit only with antenna diodes: [llength $diode_nets]"
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  foreach net $diode_nets {
    $net setDoNotTouch 0
  }
  size_up_drivers
  repair_timing -setup -repair_tns 100
  summary $handle "\nAfter design and setup repair"
  flush $handle

  # HOLD
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  mend_hold $::env(ECO_HOLD_TARGET)
  unset_dont_touch [get_nets $lane_nets]
  unset_dont_touch [get_cells $lane_buffers]
  legalize $cells_before
  summary $handle "\nAfter hold repair, repaired nets estimated"
  puts $handle "\nOffsets after the repairs"
  report_offsets $handle
  close $handle
  unroute_touched $cells_before $nets_before
  write_db $::env(ECO_OUTPUT)
}

proc unrouted_nets {} {
  return [lmap net [$::block getNets] {
    expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}
  }]
}

# GUIDES FOR NETS WITHOUT WIRES
# The incremental global route takes a dirty net again only when its pins
# moved on the routing grid, so a net that the functional session left
# without wires kept no guides, and the detailed router skipped it without a
# message. A full global route routes every net without wires, and only
# those: the routed nets keep their wires and guides.
proc guide_unrouted {} {
  set count [llength [unrouted_nets]]
  # Without -allow_congestion any overflow left stops the stage (GRT-0116)
  global_route -congestion_report_file $::reports/09_eco_congestion.rpt
  puts "nets without wires guided: $count"
}

# DETAILED ROUTE
proc route_detailed {} {
  guide_unrouted
  detailed_route -output_drc $::reports/09_eco_drc.rpt -verbose 1
}

# SHIFT MODE: HOLD AND THE ROUTE
if {$step eq "shift"} {
  set cells_before [cell_state]
  set nets_before [net_state]
  set handle [report_file 09_eco_shift.rpt]
  summary $handle "Before shift-mode hold repair, nets without wires estimated"
  flush $handle

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  mend_hold $::env(ECO_HOLD_TARGET)
  # A repair can come between a macro pin and its diode
  source flow/macro_diodes.tcl
  set added [add_macro_diodes $block]
  global_connect
  legalize $cells_before
  report_macro_diodes $block $added
  summary $handle "\nAfter shift-mode hold repair, repaired nets estimated"
  close $handle
  unroute_touched $cells_before $nets_before

  # DETAILED ROUTE AND ANTENNAS
  # A wire in OpenRCX's path order would stop the router with DRT-1010
  # minutes into the run, so such wires stop the stage before it starts.
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_thread_count $::env(ROUTE_THREADS)
  file delete $reports/09_eco_drc.rpt
  set ordered [lmap net [$block getNets] { expr {[$net isWireOrdered] ? [$net getName] : [continue]} }]
  if {[llength $ordered]} {
    error "[llength $ordered] nets carry wires in extraction order: [lrange $ordered 0 4]"
  }
  route_detailed
  set round 0
  while {[check_antennas] > 0 && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
    route_detailed
    incr round
  }
  check_antennas -report_file $reports/09_eco_antenna.rpt

  # ROUTER MARKERS
  set markers 0
  if {[file exists $reports/09_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $reports/09_eco_drc.rpt]]]
  }
  puts "router markers: $markers"
  set unrouted [lmap net [unrouted_nets] { $net getName }]
  if {[llength $unrouted]} {
    write_db $out/09_eco_unrouted.odb
    error "[llength $unrouted] nets have no wires after detailed route: [lrange $unrouted 0 9]"
  }
  if {$markers} {
    write_db $out/09_eco_markers.odb
    error "detailed route left $markers markers, see $reports/09_eco_drc.rpt"
  }
  write_db $::env(ECO_OUTPUT)
}

# FIGURES BEHIND THE LIMITS
proc is_buffer {master} {
  if {![info exists ::buffers($master)]} {
    set cells [get_lib_cells -quiet */$master]
    set ::buffers($master) [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
  }
  return $::buffers($master)
}

proc drives_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [llength [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] clocks]]} {
      return 1
    }
  }
  return 0
}

# Clock pin of the register that a pin belongs to
proc clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Clock arrival at a register's clock pin midway between early and late, in ns
proc clock_time {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Register clock pins below a clock mux, through buffers, gates and delay cells
proc domain_registers {mux} {
  set frontier [list [[[$::block findInst $mux] findITerm X] getNet]]
  set seen {}
  set pins {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$term getIoType] ne "INPUT" || [$master isBlock]} {
          continue
        }
        if {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
          lappend pins [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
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
  if {![llength $pins]} {
    error "no register below $mux"
  }
  return $pins
}

# Hold buffers, named as repair_timing names them, in percent of the
# standard-cell area: macros, fill and spare cells are left out
proc hold_buffer_share {} {
  set um2 [expr {double($::um) ** 2}]
  set cells 0.0
  set hold 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [expr {100.0 * $hold / $cells}]
}

# ONE MODE AND CORNER ON EXTRACTED ROUTES
if {$step eq "report"} {
  set corner $::env(ECO_CORNER)
  set name $reports/09_eco_$::env(ECO_TAG)_${mode}_$corner.rpt
  set handle [open $name w]
  summary $handle "[file tail $::env(ECO_INPUT)], $corner corner, extracted routes"
  if {[dict size $offsets]} {
    puts $handle "Schedule offsets"
    report_offsets $handle
  }

  # NEED FOR AN ECO
  # Every limit that sign-off or one of our own checks holds at this corner
  # in this mode. Each figure is listed, and each limit broken is a need.
  set needs {}
  puts $handle "\nLimits"

  # SKEW SCHEDULE
  dict for {pin entry} $offsets {
    set offset [offset $pin $corner]
    lassign [offset_excess $pin $corner $offset] band limit need
    if {$band > 0.0} {
      lappend needs [format "offset %s %+.3f ns from plan" $pin [expr {$offset - [dict get $entry plan $corner]}]]
    }
    if {$limit > 0.0} {
      lappend needs [format "offset %s %+.3f ns, over the %.2f ns limit" $pin $offset $::env(OFFSET_LIMIT)]
    }
    if {$need > 0.0} {
      lappend needs [format "offset %s %+.3f ns, under the lane registers' need of %+.3f ns" $pin $offset $::env(LANE_OFFSET_NEED_FAST)]
    }
  }

  # SLACK
  # Setup and hold include recovery, removal and clock gating. Hold is
  # needed up to its target, which keeps a margin over sign-off's zero.
  foreach side {max min} check {setup hold} target [list 0.0 $::env(ECO_HOLD_TARGET)] {
    set slack [sta::worst_slack -$side -corner $corner]
    if {$slack < $target} {
      lappend needs [format "%s %+.3f ns, %d endpoints below zero" $check $slack [sta::endpoint_violation_count $side]]
    }
  }
  set count [violations [check_types -min_pulse_width -min_period]]
  puts $handle "  pulse width and period: $count pins below their minimum"
  if {$count} {
    lappend needs "pulse width or period below the minimum at $count pins"
  }

  # ELECTRICAL
  # Slew and capacitance as the libraries and constraints limit them.
  # Fanout leaves the antenna diodes out, as sign-off does, which counts them
  # as capacitance only.
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set text [check_types -max_fanout]
  set rows [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)\s*$} $text]
  if {[llength $rows] / 3 != [violations $text]} {
    error "cannot read [violations $text] fanout violators from:\n$text"
  }
  set fanout {}
  foreach {line pin limit} $rows {
    set loads [fanout_loads $pin]
    if {$loads > $limit} {
      lappend fanout [list $loads $pin $limit]
    }
  }
  set fanout [lsort -integer -decreasing -index 0 $fanout]
  puts $handle "  slew, capacitance: $slew and $capacitance pins over their limits"
  puts $handle "  fanout: [llength $rows] drivers over the limit with antenna diodes, [llength $fanout] without"
  if {$slew} {
    lappend needs "slew over the limit at $slew pins"
  }
  if {$capacitance} {
    lappend needs "capacitance over the limit at $capacitance pins"
  }
  if {[llength $fanout]} {
    lassign [lindex $fanout 0] loads pin limit
    lappend needs [format "fanout over the limit at %d drivers, %s with %d loads, limit %d" [llength $fanout] $pin $loads $limit]
  }

  # PORT BUFFERS
  # A buffer between each signal port and the logic, antenna diodes aside.
  # The clock ports meet the clock muxes at the roots of the trees.
  set bare {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach term [[$port getNet] getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {$master ne $::env(ANTENNA_DIODE) && ![is_buffer $master] && ![drives_clock [$term getInst]]} {
        lappend bare [$port getName]
        break
      }
    }
  }
  puts $handle "  port buffers: [llength $bare] ports meet logic without one"
  if {[llength $bare]} {
    lappend needs "port-buffer missing at [llength $bare] ports: [join [lrange $bare 0 4] {, }]"
  }

  # PORT SKEW
  # Registers on timed port paths, but those that the schedule clocks apart,
  # against the mean arrival of their clock, from which the port budgets count
  set port_registers {}
  foreach {side ports count} [list -from [all_inputs -no_clocks] 1 -to [all_outputs] 100] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count $count -unique_paths_to_endpoint] {
      set clock [get_property $path [expr {$side eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]
      set other [get_property $path [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
      if {$clock in {"" NULL} || $other in {"" NULL}} {
        continue
      }
      set pin [clock_pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]]
      if {$pin ne "" && ![dict exists $scheduled [get_full_name $pin]]} {
        dict set port_registers [get_name $clock] [get_full_name $pin] 1
      }
    }
  }
  dict for {clock pins} $port_registers {
    set mean [mean_clock_arrival $clock]
    set worst {0.0 ""}
    foreach pin [dict keys $pins] {
      set distance [expr {abs([arrival $pin $corner] - $mean)}]
      if {$distance >= [lindex $worst 0]} {
        set worst [list $distance $pin]
      }
    }
    set limit [expr {max($::env(ECO_PORT_SKEW_SHARE) * [get_property [get_clocks $clock] period], $::env(ECO_PORT_SKEW_FLOOR))}]
    puts $handle [format "  port skew %s: %.3f ns at %s, %d registers, mean %.3f ns, limit %.3f ns" $clock {*}$worst [dict size $pins] $mean $limit]
    if {[lindex $worst 0] > $limit} {
      lappend needs [format "port-skew %s %.3f ns at %s, over %.3f ns" $clock {*}$worst $limit]
    }
  }

  # CLOCK-PIN SLEW
  # Sign-off holds it at typical only
  if {$corner eq "typical"} {
    set worst {0.0 ""}
    set over 0
    foreach pin [all_registers -clock_pins] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::env(ECO_CLOCK_SLEW)} {
        incr over
      }
      if {$slew >= [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    puts $handle [format "  clock-pin slew: %.3f ns at %s, %d pins over %.3f ns" {*}$worst $over $::env(ECO_CLOCK_SLEW)]
    if {$over} {
      lappend needs [format "clock-pin slew %.3f ns at %s, %d pins over %.3f ns" {*}$worst $over $::env(ECO_CLOCK_SLEW)]
    }
  }

  # CLOCK TREES
  # As our own clock-tree check holds them at slow and fast: insertion to
  # every register, skew within a domain apart from the schedule in func,
  # and in shift each domain's mean arrival against the line domain's
  if {$corner ne "typical"} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set clocks [get_property $pin clocks]
      # Spare flops sit behind spare clock gates with their enables tied off
      if {[string match spare_* [get_full_name $pin]]} {
        if {[llength $clocks]} {
          lappend needs "clock-tree [get_full_name $pin] is a spare flop on [get_name [lindex $clocks 0]]"
        }
        continue
      }
      if {[llength $clocks] > 1} {
        lappend needs "clock-tree [get_full_name $pin] reached by [llength $clocks] clocks"
      }
      if {[llength $clocks] == 1} {
        dict lappend sinks [get_name [lindex $clocks 0]] $pin
      }
    }
    dict for {clock pins} $sinks {
      set times [lmap pin $pins { list [clock_time $pin] [get_full_name $pin] }]
      set latest [lindex [lsort -real -index 0 $times] end]
      puts $handle [format "  insertion %s: %.3f ns at %s, limit %.2f ns" $clock {*}$latest $::env(INSERTION_LIMIT)]
      if {[lindex $latest 0] > $::env(INSERTION_LIMIT)} {
        lappend needs [format "insertion %s %.3f ns at %s, over %.2f ns" $clock {*}$latest $::env(INSERTION_LIMIT)]
      }
      set window [lsort -real -index 0 [lmap time $times { expr {[dict exists $scheduled [lindex $time 1]] ? [continue] : $time} }]]
      if {$mode eq "func" && [llength $window]} {
        set skew [expr {[lindex $window end 0] - [lindex $window 0 0]}]
        puts $handle [format "  skew %s: %.3f ns over %d unscheduled pins, limit %.2f ns" $clock $skew [llength $window] $::env(CLOCK_SKEW_LIMIT)]
        if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
          lappend needs [format "skew %s %.3f ns, %s to %s, over %.2f ns" $clock $skew [lindex $window 0 1] [lindex $window end 1] $::env(CLOCK_SKEW_LIMIT)]
        }
      }
    }
    if {$mode eq "shift"} {
      set means {}
      foreach domain {line readout apb} {
        set times [lmap pin [domain_registers ${domain}_clock_mux.mux] { clock_time $pin }]
        dict set means $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }
      foreach domain {readout apb} {
        set gap [expr {[dict get $means line] - [dict get $means $domain]}]
        puts $handle [format "  balance %s: mean %.3f ns from the line domain's, limit %.2f ns" $domain $gap $::env(SHIFT_BALANCE_$corner)]
        if {abs($gap) > $::env(SHIFT_BALANCE_$corner)} {
          lappend needs [format "balance %s mean %+.3f ns from the line domain's, over %.2f ns" $domain $gap $::env(SHIFT_BALANCE_$corner)]
        }
      }
    }
  }

  # HOLD BUFFERS
  # Their area against the standard-cell area, as our own check counts it
  set share [hold_buffer_share]
  puts $handle [format "  hold buffers: %.2f%% of the standard-cell area, limit %s%%" $share $::env(HOLD_BUFFER_LIMIT)]
  if {$share >= $::env(HOLD_BUFFER_LIMIT)} {
    lappend needs [format "hold-buffer area %.2f%% of the standard-cell area, limit %s%%" $share $::env(HOLD_BUFFER_LIMIT)]
  }

  puts $handle ""
  if {![llength $needs]} {
    puts $handle "needed: nothing"
  }
  foreach need $needs {
    puts $handle "needed: $mode $corner $need"
  }

  # PATHS THROUGH NAMED NETS
  # A metal-only change names the base nets that it reads or moves, so that
  # their worst paths are compared before and after it
  if {[info exists ::env(ECO_PATH_NETS)]} {
    puts $handle ""
    foreach net_name [split [string trim [read [open $::env(ECO_PATH_NETS)]]] "\n"] {
      foreach side {max min} check {setup hold} {
        set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay $side] 0]
        set slack unconstrained
        set endpoint -
        if {$path ne ""} {
          set slack [format %+.3f [get_property $path slack]]
          set endpoint [get_full_name [get_property $path endpoint]]
        }
        puts $handle [format "path %s %s %-5s %-13s %-12s to %s" $mode $corner $check $slack $net_name $endpoint]
      }
    }
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $name
  report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $name
  report_checks -path_delay max -digits 3 -fields {slew cap} >> $name
  report_checks -path_delay min -digits 3 >> $name
  report_check_types -max_slew -max_capacitance -violators -digits 3 >> $name
  puts [read [open $name]]
}

if {$step eq "report"} {
  foreach corner $corners {
    file delete [spef_file $corner]
  }
}
