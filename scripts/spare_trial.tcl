# SETTINGS
# The spare and halo settings of flow/settings.mk, as make would export them
set handle [open flow/settings.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^(SPARE_\w+|MACRO_HALO)\s*=\s*(.*)$} $line -> name value]} {
    set ::env($name) [string trim $value]
  }
}
close $handle

# SPARES REMOVED
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]]} {
    $object setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# SPARES PLANNED AGAIN
set start [clock seconds]
source flow/spares.tcl
set area 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    incr count
  }
}
puts [format "spare trial: %d cells, %.1f um2, planned in %d s" $count $area [expr {[clock seconds] - $start}]]
