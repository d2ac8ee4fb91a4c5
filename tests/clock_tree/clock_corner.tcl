# ============================================================================
# clock_corner.tcl -- clock arrivals at the sinks at one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source [file join [file dirname [info script]] read_corner.tcl]

proc fail {message} {
  puts "CLOCK CHECK FAIL: $message"
  exit 1
}

set corner   $::env(CHECK_CORNER)
set label    [string toupper $corner]
set database $::env(CHECK_DB)
if {![file isfile $database]} {
  fail "no database '$database'"
}

# ----------------------------------------------------------------------------
# Libraries, design and constraints
# ----------------------------------------------------------------------------
read_corner $corner
read_db $database
read_rc

# Insertion delay is the bare tree's, so the OCV derates are taken off
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read after the constraints, because the timer applies a later set_load
# only once the SPEF is read again. ASAP7 has one RC set for all corners.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics file $spef"
  }
  read_spef -corner $corner $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Arrivals at the sinks
# ----------------------------------------------------------------------------
# Every register and SRAM clock pin is a sink, and clock gates are not.
# The latest rising arrival at each is its latency, as every sink captures
# on the rising edge.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
  fail "no register or SRAM clock pins in $database at $label"
}

set unclocked {}
set unreached {}
set arrivals [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached $name
    continue
  }
  set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "srams" : "registers"}]
  foreach clock $clocks {
    dict lappend arrivals [list [get_name $clock] $group] [list $arrival $name]
  }
}

set failures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks have no clock at $label, first [lindex $unclocked 0]"
}
if {[llength $unreached]} {
  lappend failures "[llength $unreached] sinks have no arrival at $label, first [lindex $unreached 0]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc row {clock group ranked} {
  set sum 0.0
  foreach entry $ranked {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set earliest [lindex $ranked 0 0]
  set latest   [lindex $ranked end 0]
  puts [format "%-10s %-10s %6d %9.2f %12.2f %10.2f %8.2f" $clock $group [llength $ranked] \
    [expr {$sum / [llength $ranked]}] $earliest $latest [expr {$latest - $earliest}]]
}

puts "Clock trees at $label, $parasitics, [file tail $database]"
puts [format "%-10s %-10s %6s %9s %12s %10s %8s" \
  clock sinks count "mean ps" "earliest ps" "latest ps" "skew ps"]
foreach clock [lmap defined [all_clocks] {get_name $defined}] {
  set everything {}
  foreach group {registers srams} {
    if {![dict exists $arrivals [list $clock $group]]} continue
    set ranked [lsort -real -index 0 [dict get $arrivals [list $clock $group]]]
    row $clock $group $ranked
    lappend everything {*}$ranked
  }
  if {![llength $everything]} continue
  set ranked [lsort -real -index 0 $everything]
  row $clock all $ranked
  puts "  earliest at [lindex $ranked 0 1]"
  puts "  latest at [lindex $ranked end 1]"
}

foreach failure $failures {
  puts "CLOCK CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK CORNER DONE $label"
