# ============================================================================
# patch_trim.tcl -- threshold-flavour trim of the ECO's routed block
# ============================================================================
# The repairs of func and func2 judge the nets that they change from the
# placement, so their routed result can fall a few picoseconds short of
# what they saw (func2 of run 26: +5.8 ps seen, -0.4 ps routed at SS).
# This step reads the routed block of shift with its extraction and the
# functional constraints. Each combinational cell on a path under the
# setup margin at SS takes the SL flavour of its own cell, which has the
# same outline and pins, so no cell moves, no wire changes and the
# extraction stays valid for the database saved here. Flip-flops, clock
# cells and cells already of the SL flavour are left alone. A round whose
# exchanges bring hold at FF under the hold margin, or under its value
# before the round where that was lower, is taken back and ends the trim.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/patch_report.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(OUT)/5_4_repair_shift.odb
read_rc
read_spef -corner ss $::env(OUT)/5_4_repair_shift.spef
read_spef -corner ff $::env(OUT)/5_4_repair_shift.spef
read_constraints func
set block [ord::get_db_block]

set report $::env(OUT)/reports/5_patch.txt
set setup_margin $::env(PATCH_SETUP_MARGIN_PS)
set hold_margin $::env(PATCH_HOLD_MARGIN_PS)

proc worst {corner min_max} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc report_slack {label} {
  set stream [open $::report a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %-7s %s" trim $label $corner]
    foreach {check min_max} {setup max hold min} {
      append line [format "  %s wns %8s tns %10s" $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
    puts $stream $line
  }
  close $stream
}

# The cells of the worst path to each endpoint under the margin that may
# take the SL flavour
proc trim_candidates {margin} {
  set found [dict create]
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $found $name]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq ""} {
        utl::error FLW 100 "Cell $name of a path under the margin is not in the block."
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]
          || [$faster getHeight] != [$master getHeight]} {
        continue
      }
      dict set found $name [list $inst $master $faster]
    }
  }
  return [list [llength $paths] $found]
}

start_report $report trim
report_slack before
set stream [open $report a]
for {set round 1} {$round <= 5} {incr round} {
  lassign [trim_candidates $setup_margin] endpoints found
  if {!$endpoints} {
    puts $stream "trim   round $round: no endpoint under $setup_margin ps"
    break
  }
  if {![dict size $found]} {
    puts $stream "trim   round $round: $endpoints endpoints under $setup_margin ps, no cell to exchange"
    break
  }
  set hold_before [worst ff min]
  dict for {name entry} $found {
    lassign $entry inst master faster
    $inst swapMaster $faster
  }
  set hold_after [worst ff min]
  set floor [expr {min($hold_before, $hold_margin)}]
  if {$hold_after < $floor} {
    dict for {name entry} $found {
      lassign $entry inst master faster
      $inst swapMaster $master
    }
    puts $stream [format "trim   round %d: %d endpoints under %s ps; %d exchanges taken back, hold at FF %.1f ps" \
                    $round $endpoints $setup_margin [dict size $found] $hold_after]
    break
  }
  puts $stream [format "trim   round %d: %d endpoints under %s ps; %d cells to SL: %s" \
                  $round $endpoints $setup_margin [dict size $found] [lsort [dict keys $found]]]
}
close $stream
report_slack after

save_design 5_5_trim
