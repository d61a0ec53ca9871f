# Shapes of a net's wires in database units, each {via VIA X Y} or
# {box LAYER X1 Y1 X2 Y2}. The path iterator leaves out the DEF's RECT
# patches, which eco/def_nets.tcl reads.
proc shape_entry {shape block_via} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    return [list via $via {*}[$shape getViaXY]]
  }
  return [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      lappend shapes [shape_entry [odb::dbWirePathShape_shape_get $path_shape] getVia]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend shapes [shape_entry $box getBlockVia]
    }
  }
  return $shapes
}
