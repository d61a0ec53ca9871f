# Worst slack, total negative slack and failing endpoints of a path group
proc group_slack {group side} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}
