# ============================================================================
# fill.tcl -- filler and decap cells in the free sites
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_design 5_6_trim

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_design 5_7_fill
