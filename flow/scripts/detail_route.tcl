# ============================================================================
# detail_route.tcl -- detailed routing
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 5_1_shift_hold func global_routing

# Functional timing after the shift-mode hold repair
set report $::env(OUT)/reports/5_detail_route.txt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report

# The router alone runs on more threads than the other stages
set_thread_count $::env(DRT_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -droute_end_iter      $::env(DRT_ITERATIONS) \
  -output_drc           $::env(OUT)/reports/5_route_drc.rpt \
  -verbose 1

save_design 5_2_detail_route
