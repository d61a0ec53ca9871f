set database $::env(CHECK_DB)
set limit_pct $::env(HOLD_BUFFER_LIMIT)

read_db $database
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# AREAS
# Hold buffers carry the names that repair_timing gives them; macros and
# fill cells are no standard-cell area, and spare cells are counted apart
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area <= 0} {
  puts "FAIL $database has no standard cells"
  exit 1
}

set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.0f um2 of %.0f um2 standard-cell area, %.2f%%" $database $hold_count $hold_area $cell_area $percent]
puts [format "  %d spare cells, %.0f um2, not in the standard-cell area" $spare_count $spare_area]
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
if {$percent >= $limit_pct} {
  puts [format "FAIL hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $percent $limit_pct]
  exit 1
}
puts [format "PASS hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $percent $limit_pct]
