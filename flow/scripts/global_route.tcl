# ============================================================================
# global_route.tcl -- global routing and timing on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts func placement

# Slew and capacitance on the placed tree, ahead of routing. Inside the
# incremental routing below, repair_design left the router's edge usage
# corrupt (GRT-0229), so it runs here.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_UM) -verbose
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUST)
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $::env(OUT)/reports/5_congestion.rpt \
  -verbose

estimate_parasitics -global_routing

# The axil_clk delay chain is not trimmed here: after exchanges of its
# flavours ahead of the incremental route below, repair_timing stopped with
# 'inconsistent parasitics state' (EST-0104), even after a new estimate.
# It is trimmed after the tree's legalization and on the extraction.

# Repair on the routed estimate, then route again what the repair moved
global_route -start_incremental
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_MARGIN_PS) \
  -hold_margin  $::env(HOLD_MARGIN_PS) \
  -repair_tns 100 \
  -verbose
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(OUT)/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing

set report $::env(OUT)/reports/5_global_route.txt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report

save_design 5_1_global_route
