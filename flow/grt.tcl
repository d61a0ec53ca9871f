set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set mode $::env(GRT_MODE)

# The stage runs one session a mode, since the functional SDC's port delays
# cannot be taken back for the shift SDC: func repairs and writes
# 08_grt_func.odb, shift repairs hold on that and routes. Both corners are
# loaded in each, so that hold is repaired at fast as well as slow.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db [expr {$mode eq "func" ? "$out/07_cts.odb" : "$out/08_grt_func.odb"}]
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
source flow/rc.tcl
set_dont_use $::env(DONT_USE)

# LANE DATA DELAY
# The delay cells in front of the lane port buffers carry part of the lane_d
# hold at fast, so no repair of the session resizes or removes them
set lane_delays [get_cells -quiet port_delay_lane_*]
if {[llength $lane_delays] != [llength [get_ports lane_d*]]} {
  error "[llength $lane_delays] lane data delay cells for [llength [get_ports lane_d*]] lane outputs"
}
set_dont_touch $lane_delays

# ROUTING RESOURCES
# Metal2 carries most pin access, so global routing leaves more of it free
# for the detailed router; the lighter upper layers take the long wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DIODES AT THE MACROS
# Placed before the first global route, so that the repairs see their load
source flow/macro_diodes.tcl
if {$mode eq "func"} {
  set added [add_macro_diodes [ord::get_db_block]]
  global_connect
  detailed_placement
  report_macro_diodes [ord::get_db_block] $added
}

# GLOBAL ROUTE FOR PARASITICS
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# With flow/rc.tcl global-route setup still reads up to 0.55 ns above
# sign-off on the macro read data, whose millimetre of Metal5 couples more
# than the median net (runs/estimates.rst), and routes lengthen a little
# after the repair, so slew, capacitance and setup keep their margins.
# scan_en switches in shift mode, but the functional SDC holds it at 0 and
# repair_design leaves constant nets alone, so it is freed for that repair:
# unbuffered, its net to the clock gates crosses the die and antenna repair
# loads it with hundreds of diodes.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
}

# HOLD REPAIR
# The lane outputs are left alone: their hold against the forwarded clock is
# what the lane offset and the lane data delay provide, and with two corners
# loaded OpenSTA mixes them in the forwarded clock's latency (-0.9 ns at
# lane_d[0], which stops the repair everywhere). Their hold check is dropped
# in this session only and judged one corner a session in the reports after
# the stage.
set_false_path -hold -to [get_ports lane_d*]
proc repair_hold {} {
  set lane_cells [get_cells port_buffer_lane_*]
  set lane_nets [get_nets -of_objects [get_pins -of_objects [concat $lane_cells $::lane_delays]]]
  set_dont_touch $lane_nets
  set_dont_touch $lane_cells
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  unset_dont_touch $lane_nets
  unset_dont_touch $lane_cells
}
repair_hold
detailed_placement

if {$mode eq "func"} {
  unset_dont_touch $lane_delays
  write_db $out/08_grt_func.odb
  exit
}

# An incremental route that ends with overflow (GRT-0116) is followed by a
# route of every net with the main route's iterations: on release 2.0's
# trees the incremental route after the antenna repair stopped on overflow.
# Overflow left after that stops the stage.
proc end_incremental {report} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
    return
  }
  puts "incremental route ended with overflow, every net routed again: $message"
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -verbose -congestion_report_file $report
  set text [utl::teeStringEnd]
  set first [lindex [lsearch -all -regexp [split $text \n] {Final congestion report}] end]
  if {$first eq "" || ![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "no congestion report after routing every net again"
  }
  if {$overflow > 0} {
    error "global route overflow of $overflow after routing every net again"
  }
}

# GLOBAL ROUTE
# Congestion is allowed through the run so that its report is written; any
# overflow left at the end stops the stage.
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/08_grt_congestion.rpt
set lines [split [utl::teeStringEnd] \n]
set first [lindex [lsearch -all -regexp $lines {Final congestion report}] end]
set last [lsearch -start [expr {$first eq "" ? 0 : $first}] -regexp $lines {^Total\s+\d}]
set usage [join [lrange $lines $first+1 $last] \n]
set handle [open $reports/08_grt_usage.rpt w]
puts $handle $usage
close $handle
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $usage -> overflow] || $overflow > 0} {
  write_db $out/08_grt_congested.odb
  error "global route left overflow, see $reports/08_grt_usage.rpt"
}

# REPAIR ON THE FINAL ROUTES
# The func session judged each net on its own global route, and this route
# takes some nets a longer way round the macros: on release 1.0 a buf_1
# net by bank 0 went from 734 to 1,656 um and reached 302.6 fF against 300
# at sign-off. Slew and capacitance are therefore repaired again on these
# routes; the nets that the repair changes are routed again in the same
# session, and those that legalization moves after it.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
global_route -start_incremental
detailed_placement
end_incremental $reports/08_grt_repair_congestion.rpt

# Hold is repaired once more on the final routes: with the repair above and
# hold judged only on the first route, a scan path into bank 1's capture
# register read -0.008 ns at fast in the stage's report.
estimate_parasitics -global_routing
repair_hold
global_route -start_incremental
detailed_placement
end_incremental $reports/08_grt_hold_congestion.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
check_placement

# REPAIR AFTER THE ANTENNA ROUTES
# Antenna repair routes each net that gets a diode again. On 449483f it took
# a buf_1 net by bank 0, like release 1.0's, from 814 to 1,339 um round the
# macros, and the pin reached 317 fF at sign-off. Slew and capacitance are repaired
# again on the routes that the detailed router follows, then antennas on the
# nets that this repair changed.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
global_route -start_incremental
detailed_placement
end_incremental $reports/08_grt_antenna_repair_congestion.rpt

# SPARE FIX-UP
# The repairs of this stage add repeaters after the spares were planned, and
# some lie beyond reach of a spare gate or of a spare flop of their domain
# (on release 2.0 a buf_8 on the lane 3 register's Q net 221.5 um from the
# nearest gates). Each such cell gets a cluster at the free spot nearest it,
# as at placement. A new flop group's clock gate joins the nearest leaf net of
# its domain that has room, so the tree gains one sink and no branch.
source flow/clock_domains.tcl
source scripts/spare_clocks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set roots {}
foreach entry $::env(SPARE_DOMAINS) {
  lassign [split $entry :] domain mux
  lappend roots $domain $mux
}
set logic [logic_domains $block $roots]
source flow/spare_sites.tcl

# Existing clusters: boxes blocked, spares by kind
set tiles {}
set spare_sites {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(tile(\d+))_(.+)_\d+$} [$inst getName] -> tile index kind]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $tiles $index]} {
    lassign [dict get $tiles $index] x0 y0 x1 y1
    set corners [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                   [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
  dict set tiles $index $corners
  dict lappend spare_sites $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lappend blocked {*}[dict values $tiles]
set next_tile [expr {[tcl::mathfunc::max {*}[dict keys $tiles]] + 1}]

proc distances_to {cells kind} {
  set distances [lrepeat [llength $cells] inf]
  foreach site [dict get $::spare_sites $kind] {
    set distances [nearer $cells $distances $site]
  }
  return $distances
}

# Gate clusters for the cells beyond reach of any gate kind
set gate_reach [expr {$::env(SPARE_GATE_REACH) * $units}]
set gate_plan [expr {($::env(SPARE_GATE_REACH) - $::env(SPARE_GATE_MARGIN)) * $units}]
set distances [lrepeat [llength $logic] 0]
foreach {kind master count} $gate_kinds {
  set distances [lmap distance $distances nearest [distances_to $logic $kind] { expr {max($distance, $nearest)} }]
}
set gate_sites [cover_far $logic $distances $gate_reach $gate_plan [cluster_area {}]]

# Flop groups for the cells of each domain beyond reach of its spare flops
set flop_reach [expr {$::env(SPARE_FLOP_REACH) * $units}]
set flop_plan [expr {($::env(SPARE_FLOP_REACH) - $::env(SPARE_FLOP_MARGIN)) * $units}]
set group_area [expr {double($flop_width + $tie_width) * $row_height / $::env(SPARE_DENSITY)}]
set flop_sites {}
foreach domain [dict keys $roots] {
  set cells [lmap cell $logic { expr {$domain in [lindex $cell 3] ? $cell : [continue]} }]
  foreach site [cover_far $cells [distances_to $cells ${domain}_flop] $flop_reach $flop_plan $group_area] {
    lappend flop_sites $domain $site
  }
}

lassign [clock_domains $block $roots] registers macro_ports clock_cells
source flow/spare_leaves.tcl

# Inserted, legalized, supplied and routed in one incremental route
set held {}
set spare_count 0
global_route -start_incremental
foreach site $gate_sites {
  incr spare_count [insert_cluster tile$next_tile $site 1 {}]
  incr next_tile
}
foreach {domain site} $flop_sites {
  incr spare_count [insert_cluster tile$next_tile $site 0 [dict create $domain [nearest_leaf $domain {*}$site]]]
  incr next_tile
}
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
detailed_placement
end_incremental $reports/08_grt_spare_congestion.rpt
puts "spare fix-up: $spare_count cells in [llength $gate_sites] gate clusters and [expr {[llength $flop_sites] / 2}] flop groups"
set clock_faults [lindex [spare_clock_faults $block] 0]
if {[llength $clock_faults]} {
  error "spare clock gates after the fix-up: [join $clock_faults {; }]"
}
write_spare_report $reports/08_grt_spares.txt

# DIODES AT THE MACROS AFTER THE REPAIRS
# A repeater or hold buffer can come between a macro pin and its diode
global_route -start_incremental
set added [add_macro_diodes $block]
global_connect
detailed_placement
end_incremental $reports/08_grt_diode_congestion.rpt
report_macro_diodes $block $added

# ANTENNAS ON THE REPAIRED AND SPARE NETS
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
check_placement
check_antennas -report_file $reports/08_grt_antenna.rpt

# LIMITS ON THE FINAL ROUTES
# A pin over its capacitance or slew limit on these routes stops the stage.
estimate_parasitics -global_routing
set over_capacitance [sta::max_capacitance_violation_count]
set over_slew [sta::max_slew_violation_count]
puts "pins over their limits on the final routes: $over_capacitance capacitance, $over_slew slew"
if {$over_capacitance > 0 || $over_slew > 0} {
  report_check_types -max_capacitance -max_slew -violators
  write_db $out/08_grt_over_limits.odb
  error "pins over their capacitance or slew limits on the final global routes"
}

# ROUTES AND PARASITICS FOR COMPARISON WITH EXTRACTION
estimate_parasitics -global_routing
report_wire_length -net * -global_route -verbose -file $reports/08_grt_wire_length.txt
report_design_area

unset_dont_touch $lane_delays
write_db $out/08_grt.odb
