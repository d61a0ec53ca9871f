set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# One corner a session, as sign-off reads it: with two loaded, OpenSTA mixes
# them in the forwarded clock's latency
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $lib
}
read_db $out/07_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
estimate_parasitics -placement

source flow/group_slack.tcl

set handle [open $reports/07_cts_timing_$corner.rpt w]
puts $handle "$corner corner, placement parasitics, propagated clocks, 5% OCV, func mode"
puts $handle [format "%-13s %10s %10s %8s %10s %10s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
lappend groups asynchronous {path delay}
foreach group $groups {
  lassign [group_slack $group max] setup setup_total setup_failing
  lassign [group_slack $group min] hold hold_total hold_failing
  if {$setup eq "" && $hold eq ""} {
    continue
  }
  puts $handle [format "%-13s %10s %10.3f %8d %10s %10.3f %8d" $group \
    [expr {$setup eq "" ? "-" : [format %.3f $setup]}] $setup_total $setup_failing \
    [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $hold_total $hold_failing]
}
close $handle
report_checks -path_delay min -to [get_ports lane_d*] -format full_clock_expanded -digits 3 >> $reports/07_cts_timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 >> $reports/07_cts_timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/07_cts_timing_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/07_cts_timing_$corner.rpt
puts [read [open $reports/07_cts_timing_$corner.rpt]]
