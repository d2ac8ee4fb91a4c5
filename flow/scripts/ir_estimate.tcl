# ============================================================================
# ir_estimate.tcl -- static drop of a grid on a placed database
# ============================================================================
# Instance power from the timer is scaled so that the cells and macros sum
# to IR_POWER_MW, and each SRAM then gets IR_MACRO_MW on top, as sign-off
# adds. IR_IDEAL names layers or cut layers made ideal, so that the fall of
# the worst drop gives each layer's share.

source $::env(FLOW_DIR)/scripts/load.tcl
read_libraries
read_db $::env(IR_DB)
read_constraints
read_rc
estimate_parasitics -placement

# New grid from the current settings
if {$::env(IR_REGRID)} {
  pdngen -ripup
  source $::env(FLOW_DIR)/scripts/pdn_grid.tcl
}

foreach layer $::env(IR_IDEAL) {
  if {[string match "V*" $layer]} {
    set_layer_rc -via $layer -resistance 1e-9
  } else {
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance 0.1
  }
}

# Instance power at SS, scaled to the sign-off figure
set scene   [lindex [sta::scenes] 0]
set total   [lindex [sta::design_power $scene] 3]
set scale   [expr {$::env(IR_POWER_MW) * 1e-3 / $total}]
set macros  0
foreach inst [get_cells *] {
  set power [expr {[lindex [sta::instance_power $inst $scene] 3] * $scale}]
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    set power [expr {$power + $::env(IR_MACRO_MW) * 1e-3}]
    incr macros
  }
  set_pdnsim_inst_power -inst [$db_inst getName] -power $power -corner ss
}
utl::info FLW 40 [format "timer total %.2f mW scaled by %.3f, %d macros with %.1f mW added" \
  [expr {$total * 1e3}] $scale $macros $::env(IR_MACRO_MW)]

# Drop on each rail, fed over the top-layer straps
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY) -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0 -corner ss
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type FULL \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
