# ============================================================================
# block.tcl -- port figures of the routed netlist at one corner
# ============================================================================

source [file join [file dirname [info script]] measure.tcl]

set corner $::env(CHECK_CORNER)
set kit [string toupper $corner]
define_corners $corner
foreach lib [concat $::env(${kit}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_spef -corner $corner $::env(CHECK_SPEF)

# Every driver that drives anything has its wires. Unread input ports and
# the tree's dummy loads drive nothing.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      if {![port_loads $port]} continue
    } elseif {[[get_pins $name] net] eq "NULL"} {
      continue
    }
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "MODEL CHECK FAIL: $corner [llength $bare] drivers have no parasitics in $::env(CHECK_SPEF), first [lindex $bare 0]"
  exit 1
}

# The shift paths belong to the model too, so scan_en stays free
measure_ports $::env(CHECK_FIGURES)
measure_insertion $::env(CHECK_FIGURES)
