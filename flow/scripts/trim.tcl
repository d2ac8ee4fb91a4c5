# ============================================================================
# trim.tcl -- threshold-flavour trims on the routed block's extraction
# ============================================================================
# Two repairs that exchange a cell's threshold flavour only, so that no
# cell moves and no wire changes, and the parasitics of the ECO's result
# (5_5_eco.spef) stay valid for the database saved here:
#
# - the axil_clk root delay (load.tcl): on the third pass the trees'
#   difference at SS grew by 10 ps from the global-route estimate to
#   extraction, and on the fourth by 17 ps from the tree stage's estimate;
# - the driver of each net over the slew limit takes the fastest flavour of
#   its footprint. On the fourth pass one BUFx2 (L) repair buffer with 34
#   loads reached 343.6 ps at SS after routing, against 320 ps, though the
#   repairs before routing, with a 10% margin, had passed it.

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(OUT)/5_5_eco.odb
read_rc
read_spef -corner ss $::env(OUT)/5_5_eco.spef
read_spef -corner ff $::env(OUT)/5_5_eco.spef
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set report $::env(OUT)/reports/5_trim.txt
proc report_slack {label} {
  set stream [open $::report a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-7s %s  setup wns %8s tns %10s  hold wns %8s tns %10s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  puts $stream [format "%-7s slew %d  capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
}

# Pins over the slew limit, read from the timer's report. A line that
# names a violation but does not parse stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      utl::error FLW 43 "unread line of the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $pin]} {
    utl::error FLW 44 "pin $name of the slew report not found"
  }
  return $pin
}

proc repair_slew_by_flavour {} {
  set out [open $::report a]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    puts $out "slew round $round: [llength $pins] pins over the limit"
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
      set net [get_nets -of_objects [find_pin $name]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr changed
      puts $out "  $name: $master -> [$faster getName]"
    }
    if {!$changed} break
  }
  puts $out "slew: [llength [slew_violators]] pins over the limit after the exchanges"
  close $out
}

close [open $report w]
report_slack before
trim_clock_balance $report
repair_slew_by_flavour
report_slack after

save_design 5_6_trim
