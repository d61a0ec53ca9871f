set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, a generated clock's latency and
# the fast view's clock-to-output take the slow corner's figures.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# PARASITICS
# The kit has one set of extraction rules. The slow and fast views scale the
# capacitance up and down by the spread of the maximum and minimum RC, as
# sign-off does. A later mode of the same corner reads the file back.
set spef $views/$::env(DESIGN)_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.tmp
  set text [read [open $spef.tmp]]
  regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> unit scale
  set text [regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$unit * $::env(VIEW_CAP_SCALE)}] $scale"]
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  file delete $spef.tmp
}
read_spef $spef

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the same
# mean clock arrival as at sign-off. Port drivers are the integrator's, so
# the view counts from the pins.
set ::clock_tree_built 1
set text [read [open $::env(VIEW_SDC)]]
set sdc $views/$::env(DESIGN)_${mode}_$corner.sdc.tmp
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $handle
read_sdc $sdc
file delete $sdc

# Write the arcs without the 5% derates. A chip's timer applies its own
# on-chip variation to a block's arcs, so derated arcs would count it twice.
unset_timing_derate

# FORWARDED CLOCK
# Drop lane_clk and its budgets. The writer turns a generated clock on an
# output port into an arc from the port to itself with infinite delay.
# Without it lane_clk takes its edges from the root clock, and the chip
# declares the generated clock again at the block's pin.
unset_output_delay -clock lane_clk [get_ports lane_d*]
delete_generated_clock [get_clocks lane_clk]

# TIMING VIEW
set lib $views/$::env(VIEW_NAME).lib
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN) $lib.tmp

# The writer times lane_clk like a register output. Its rise after the
# rising edge and its fall after the falling edge are right, while the other
# two tables are infinite or half a period negative. Keep those two as one
# non-inverting arc, which a chip's tools trace a generated clock through.
set text [read [open $lib.tmp]]
file delete $lib.tmp
set start [string first "pin(\"lane_clk\")" $text]
set end [string first "\n    \}\n" $text $start]
set pin [string range $text $start $end]
regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;(.*?)\n      \}} $pin -> root rising
regexp {timing_type : falling_edge;(.*?)\n      \}} $pin -> falling
set arc "      timing() \{\n        related_pin : \"$root\";\n        timing_sense : positive_unate;\n        timing_type : combinational;"
foreach {table group} [list cell_rise $rising rise_transition $rising cell_fall $falling fall_transition $falling] {
  regexp "\n\\s*${table}\\(\\w+\\) \\{\[^\}\]*\\}" $group found
  append arc $found
}
append arc "\n      \}"
set head [string range $pin 0 [expr {[string first "      timing() \{" $pin] - 1}]]
set text [string replace $text $start $end "$head$arc\n"]
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
report_worst_slack -max
report_worst_slack -min
