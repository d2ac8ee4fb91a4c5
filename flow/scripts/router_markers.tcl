# ============================================================================
# router_markers.tcl -- markers that a fresh router session sees on a routed
# database
# ============================================================================
# An analysis, not a stage: nothing is saved back to the flow. The routed
# database is read as it stands, the detailed router runs its first
# iterations on it with every wire kept, and its marker report is written
# with a table of every net's signal type and non-default rule, which
# router_markers.py reads. With MARKERS_NDR = clear, the nets lose their
# non-default rules (the clock tree's double spacing) first, so that the
# two reports show which markers come from those rules.

if {$::env(MARKERS_NDR) ni {keep clear}} {
  utl::error FLW 70 "MARKERS_NDR must be keep or clear, not $::env(MARKERS_NDR)."
}
read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
set out $::env(MARKERS_OUT)

set table [open $out/nets.txt w]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  puts $table "[$net getName] [$net getSigType] $name"
  if {$rule ne "NULL" && $::env(MARKERS_NDR) eq "clear"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
close $table
utl::info FLW 71 "Non-default rules: $::env(MARKERS_NDR), $cleared nets cleared."

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -droute_end_iter $::env(MARKERS_ITER) \
  -output_drc      $out/markers.rpt \
  -verbose 1
