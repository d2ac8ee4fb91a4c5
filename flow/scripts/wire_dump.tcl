# ============================================================================
# wire_dump.tcl -- every routable net's wire shapes and every cell's master
# ============================================================================
# An analysis, not a stage. Writes WIRE_DUMP (a text file) from WIRE_DUMP_DB:
#   dbu UNITS (database units per micron)
#   net NAME SIGTYPE RULE INSTANCE... with RULE the non-default rule or "-"
#   wire LAYER XMIN YMIN XMAX YMAX ... (the net's shapes in sorted order)
#   cell NAME MASTER
# wire_diff.py compares two such files. The shape walk repeats wire_shapes
# of eco.tcl, a stage input that this analysis leaves as it is; the two
# should share one file at the ECO's next change.

read_db $::env(WIRE_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(WIRE_DUMP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [[$iterm getInst] getName]
  }
  puts $out "net [$net getName] [$net getSigType] [expr {$rule eq {NULL} ? {-} : [$rule getName]}] $insts"
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set layer [[$shape getTechVia] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  puts $out "wire [join [lsort $shapes] { }]"
  incr count
}
close $out
utl::info FLW 72 "$count routable nets written to $::env(WIRE_DUMP)."
