# ============================================================================
# pdn.tcl -- power grid from rails to the M8 and M9 mesh
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_design 2_4_taps

source $::env(FLOW_DIR)/scripts/pdn_grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS

save_design 2_5_pdn
