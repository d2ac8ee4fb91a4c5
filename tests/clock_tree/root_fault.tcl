# ============================================================================
# root_fault.tcl -- delay chain at one clock pin
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

source [file join [file dirname [info script]] read_corner.tcl]
read_corner ss
read_db $::env(CHECK_DB)

set clock $::env(FAULT_CLOCK)
set bterm [[ord::get_db_block] findBTerm $clock]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  utl::error FLW 22 "no clock pin $clock in $::env(CHECK_DB)"
}

# The same delay cell as the balancing at clock tree synthesis, so the
# chain scales between corners as the tree's own delay buffers do
set net [[$bterm getNet] getName]
for {set stage 1} {$stage <= $::env(FAULT_BUFFERS)} {incr stage} {
  insert_buffer -net $net -buffer_cell [lindex $::env(CTS_DELAY_CELLS) 0] \
    -buffer_name root_fault_buffer_$stage -net_name root_fault_net_$stage
}
puts "root_fault: $::env(FAULT_BUFFERS) [lindex $::env(CTS_DELAY_CELLS) 0] at the $clock pin on $net"

write_db $::env(FAULT_DB)
