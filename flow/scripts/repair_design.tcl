# ============================================================================
# repair_design.tcl -- port buffers, slew, capacitance and fanout
# ============================================================================

# Shift mode leaves every input live, scan_en among them, so that each port
# gets its buffer and the scan enable tree gets repaired
source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_3_scan_stitch shift

# Ties, one beside each load
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  set lib_cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set library  [get_name [get_property $lib_cell library]]
  repair_tie_fanout $library/[lindex $tie 0]/[lindex $tie 1]
}

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_UM) -verbose

report_floating_nets -verbose
save_design 3_4_repair_design
