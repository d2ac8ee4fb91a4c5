# ============================================================================
# clock_trim.tcl -- the axil_clk root delay trimmed on extracted parasitics
# ============================================================================
# The routed block's parasitics (eco_extract, 5_3_antenna.spef) move the
# trees' mean insertion again: on the third pass the difference at SS grew
# by 10 ps from the global-route estimate to extraction. Only the flavours
# of the delay chain change here, so no cell moves and no wire changes, and
# the parasitics stay valid for the database that this stage saves.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(OUT)/5_3_antenna.odb
read_rc
read_spef -corner ss $::env(OUT)/5_3_antenna.spef
read_spef -corner ff $::env(OUT)/5_3_antenna.spef
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set report $::env(OUT)/reports/5_clock_trim.txt
proc report_slack {label} {
  set stream [open $::report a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-7s %s  setup wns %8s tns %10s  hold wns %8s tns %10s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  close $stream
}

close [open $report w]
report_slack before
trim_clock_balance $report
report_slack after

save_design 5_3_clock_trim
