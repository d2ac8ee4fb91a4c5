# ============================================================================
# wire_dump.tcl -- every routable net's wire shapes and every cell's master
# ============================================================================
# An analysis, not a stage. Writes WIRE_DUMP (a text file) from WIRE_DUMP_DB:
#   dbu UNITS (database units per micron)
#   net NAME SIGTYPE RULE INSTANCE... with RULE the non-default rule or "-"
#   wire LAYER XMIN YMIN XMAX YMAX ... (the net's shapes in sorted order)
#   cell NAME MASTER
# wire_diff.py compares two such files. The shape walk is the ECO's own
# (wire_shapes.tcl).

source $::env(FLOW_DIR)/scripts/wire_shapes.tcl
read_db $::env(WIRE_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(WIRE_DUMP) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}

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
  puts $out "wire [join [wire_shapes $net] { }]"
  incr count
}
close $out
utl::info FLW 72 "$count routable nets written to $::env(WIRE_DUMP)."
