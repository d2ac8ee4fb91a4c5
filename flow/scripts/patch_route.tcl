# ============================================================================
# patch_route.tcl -- legalize, repair and route the patched cones
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/wire_shapes.tcl
source $::env(FLOW_DIR)/scripts/patch_report.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# place: fillers out, new cells legalized, the nets without wires routed.
# func, func2, shift: repair on the extraction, in which start cells keep
# their places and outlines, then the same legalization and routing. The
# repair estimates the nets that it makes or changes from the placement,
# so func2, a second functional round, repairs again on the extraction of
# func's routed result. fill: fill in the free sites of the trimmed block
# (patch_trim.tcl, which runs between shift and fill).
# Each session that routes extracts its own result from the saved database.
set step $::env(PATCH_STEP)
switch $step {
  place   { set input 5_1_patch;     set output 5_2_route }
  func    { set input 5_2_route;     set output 5_3_repair_func }
  func2   { set input 5_3_repair_func; set output 5_3_repair_func2 }
  shift   { set input 5_3_repair_func2; set output 5_4_repair_shift }
  fill    { set input 5_5_trim;      set output 5_7_fill }
  default { utl::error FLW 80 "PATCH_STEP is $step, not place, func, func2, shift or fill." }
}
set mode [expr {$step eq "shift" ? "shift" : "func"}]

set report $::env(OUT)/reports/5_patch.txt
start_report $report $step

read_libraries
read_db $::env(OUT)/$input.odb
read_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The cells of the released block, as the patch left them
set released [dict create]
set stream [open $::env(OUT)/reports/start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set released $name 1
}
close $stream

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc extract_corners {stage} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/$stage.spef
}

proc report_corners {label} {
  set stream [open $::report a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %-7s %s" $::step $label $corner]
    foreach {check min_max} {setup max hold min} {
      append line [format "  %s wns %8s tns %10s" $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
    puts $stream $line
  }
  puts $stream [format "%-6s %-7s slew %d  capacitance %d" $::step $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
}

proc routable {net} {
  expr {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1}
}

proc unwired_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} {
      lappend result $net
    }
  }
  return $result
}

proc cell_states {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc net_terminals {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getName]
    }
    dict set result [$net getName] [lsort $terminals]
  }
  return $result
}

# Nets on a cell that the repair or the legalizer changed, and nets whose
# terminals changed, lose their wires
proc unwire_changed {cells_before terminals_before} {
  set block [ord::get_db_block]
  set nets [dict create]
  dict for {name state} [cell_states] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name terminals} [net_terminals] {
    if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
      dict set nets $name [$block findNet $name]
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 86 "[dict size $nets] nets changed by the repair lose their wires."
}

# Start cells stay where they are, whatever the legalizer does with the rest
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The clock tree's non-default rule is taken off every net with wires for
# the router call, as in the block's own ECO, so that the router leaves
# those nets alone; nets routed here keep theirs.
proc route_unwired {} {
  set nets [unwired_nets]
  utl::info FLW 81 "[llength $nets] nets without wires to route."
  if {![llength $nets]} {
    return
  }
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -allow_congestion -verbose

  # A pin that loses its access point (DRT-1231) stops the router, as in the
  # block's own ECO. That pin's net loses its wires too, and the router runs
  # again.
  set drt_log $::env(OUT)/logs/patch_${::step}_drt.log
  close [open $drt_log w]
  set_thread_count $::env(DRT_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    set cleared {}
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend cleared $net $rule
        $net setNonDefaultRule NULL
      }
    }
    set failed [catch {
      tee -file $drt_log -append [list detailed_route -droute_end_iter $::env(DRT_ITERATIONS) \
        -output_drc $::env(OUT)/reports/5_patch_${::step}_drc.rpt -verbose 1]
    } message]
    foreach {net rule} $cleared {
      $net setNonDefaultRule $rule
    }
    if {!$failed} {
      break
    }
    if {$message ne "DRT-1231" || $attempt == 3} {
      utl::error FLW 82 "Detailed routing failed with $message."
    }
    set stream [open $drt_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 87 "Pin $pin without access point is not on a net."
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        utl::info FLW 88 "Rerouting [[$iterm getNet] getName], whose pin $pin lost its access point."
        odb::dbWire_destroy $wire
      }
    }
  }
  set_thread_count $::env(THREADS)
  set open [llength [unwired_nets]]
  set stream [open $::report a]
  puts $stream [format "%-6s routing  %d nets routed, %d open" $::step [llength $nets] $open]
  close $stream
  if {$open} {
    utl::error FLW 83 "$open nets are open after detailed routing."
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_design $output
  exit
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUST)
if {$step ne "place" && ![grt::have_routes]} {
  utl::error FLW 84 "$input.odb lacks route guides for some nets."
}

# Start nets whose wires on M1 to M2 run over a new cell would short its
# pins, so they lose their wires and are routed again
proc unwire_covered {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set covered 0
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {M1 M2 VIA12}} continue
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set covered 1
          break
        }
      }
      if {$covered} break
    }
    if {$covered} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 91 "$count start nets with wires over new cells lose their wires."
}

if {$step eq "place"} {
  remove_fillers
  legalize_new_cells
  unwire_covered
} else {
  source $::env(FLOW_DIR)/scripts/patch_repair.tcl
  read_spef -corner ss $::env(OUT)/$input.spef
  read_spef -corner ff $::env(OUT)/$input.spef
  read_constraints $mode
  report_corners before
  set cells_before [cell_states]
  set terminals_before [net_terminals]
  repair $mode
  legalize_new_cells
  unwire_changed $cells_before $terminals_before
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
route_unwired
save_design $output
extract_corners $output
if {$step ne "place"} {
  read_spef -corner ss $::env(OUT)/$output.spef
  read_spef -corner ff $::env(OUT)/$output.spef
  report_corners after
}
