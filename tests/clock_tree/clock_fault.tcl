# ============================================================================
# clock_fault.tcl -- delay chain on one clock leaf net
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

source [file join [file dirname [info script]] read_corner.tcl]
read_corner ss
read_db $::env(CHECK_DB)

# Leaf net of the tree with the most register clock pins
set clock $::env(FAULT_CLOCK)
set leaf ""
set most 0
foreach net [[ord::get_db_block] getNets] {
  if {![regexp "^clknet_leaf_\\d+_${clock}_" [$net getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set leaf $net
    set most $sinks
  }
}
if {$leaf eq ""} {
  utl::error FLW 20 "no leaf net of $clock in $::env(CHECK_DB)"
}

# Each buffer goes in between the leaf net and the buffer driving it, so
# the registers stay on the leaf net behind the whole chain. The tool
# appends a number to every name it is given.
set net [$leaf getName]
for {set stage 1} {$stage <= $::env(FAULT_BUFFERS)} {incr stage} {
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name clock_fault_buffer_$stage -net_name clock_fault_net_$stage
}
puts "clock_fault: $::env(FAULT_BUFFERS) buffers ahead of $net, which clocks $most registers"

# Names of the delayed sinks, as the timer writes them
set file [open $::env(FAULT_PINS) w]
foreach pin [get_pins -of_objects [get_nets $net]] {
  if {[get_property $pin direction] eq "input"} {
    puts $file [get_full_name $pin]
  }
}
close $file

write_db $::env(FAULT_DB)
