set out $::env(ECO_FLOW)
set reports $out/reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $out/11_spliced.def
set block [ord::get_db_block]

# DONT_TOUCH MARKS OF THE BASE
foreach {kind name} [read [open $reports/11_metal_dont_touch.txt]] {
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
}

# ROUTE CHECKS
# A metal-only change may add no diode, so any antenna violation stops it
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
set antennas [check_antennas -report_file $reports/11_metal_antenna.rpt]
puts "metal final: nets without wires [llength $unrouted], antenna violations $antennas"
if {[llength $unrouted] || $antennas} {
  error "metal-only route failed: [llength $unrouted] nets without wires ([lrange $unrouted 0 9]), $antennas antenna violations"
}

write_db $out/11_metal.odb
write_def $out/11_metal.def
