# ============================================================================
# shift_hold.tcl -- hold repair in scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 5_1_global_route shift global_routing

set report $::env(OUT)/reports/5_shift_hold.txt
report_wns -min > $report
report_tns -min >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report

# Hold only, since the functional setup was repaired in the stage before
global_route -start_incremental
repair_timing -hold \
  -hold_margin $::env(HOLD_MARGIN_PS) \
  -allow_setup_violations \
  -verbose
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(OUT)/reports/5_congestion_shift.rpt
estimate_parasitics -global_routing

report_wns -min >> $report
report_tns -min >> $report

save_design 5_1_shift_hold
