# ============================================================================
# eco_ndr_trial.tcl -- the ECO with the clock tree's non-default rules taken
# off the kept nets for its router session
# ============================================================================
# A trial beside the flow, not a stage. A fresh router session holds the
# kept clock wires to the tree's non-default spacing, which they do not
# keep, and moves some 300 nets to clear the markers (run 16). Here every
# net that has wires when the router starts loses its non-default rule for
# that call and gets it back after; nets without wires keep their rule.
# eco.tcl runs unchanged: only detailed_route is wrapped.

rename detailed_route eco_trial_detailed_route

proc detailed_route {args} {
  set cleared {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend cleared $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 73 "[expr {[llength $cleared] / 2}] nets with wires routed without their non-default rule."
  set code [catch {uplevel 1 [list eco_trial_detailed_route {*}$args]} result options]
  foreach {net rule} $cleared {
    $net setNonDefaultRule $rule
  }
  return -options $options $result
}

source $::env(FLOW_DIR)/scripts/eco.tcl
