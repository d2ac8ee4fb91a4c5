# ============================================================================
# wire_shapes.tcl -- the shapes of a net's wires, in sorted order
# ============================================================================
# Shared by the ECO (which compares every net's shapes before and after its
# router call) and by wire_dump.tcl (which writes them for wire_diff.py).
# Each shape is a list: LAYER XMIN YMIN XMAX YMAX, with LAYER the routing
# layer or, for a via, the via's name. A net without wires gives no shapes.

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}
