# ============================================================================
# eco.tcl -- timing repair and incremental routing on the routed block
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/wire_shapes.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# The ECO repairs what the extraction of the routed block still misses
# (hold at SS and FF in both modes, setup and slew in func), with the
# margins ECO_HOLD_MARGIN_PS and ECO_SETUP_MARGIN_PS, and routes again only
# the nets whose wires the repair took. The detailed router keeps the
# wires of every other net (its first three iterations skip the nets that
# already have wires), and moves them later only to clear a violation.
#
# One session for each step: extract, func, shift. Extraction rewrites every
# wire of the database in memory (about one net in twenty changes shape), and
# a detailed route after it in the same session breaks hundreds of untouched
# nets. Parasitics are therefore extracted only from a saved database, either
# in a session of their own or after the session has saved its result.
set step $::env(ECO_STEP)
switch $step {
  extract { set input 5_3_antenna;  set output "" }
  func    { set input 5_3_antenna;  set output 5_4_eco_func }
  shift   { set input 5_4_eco_func; set output 5_5_eco }
  default { utl::error FLW 21 "ECO_STEP is $step, not extract, func or shift." }
}

set mode [expr {$step eq "shift" ? "shift" : "func"}]

set report $::env(OUT)/reports/5_eco.txt
if {$step eq "extract"} {
  close [open $report w]
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so each gets the kit's
# figure before extraction, as sign-off does
proc extract_corners {stage} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/$stage.spef
}

proc read_corners {stage} {
  read_spef -corner ss $::env(OUT)/$stage.spef
  read_spef -corner ff $::env(OUT)/$stage.spef
}

proc report_corners {label} {
  set stream [open $::report a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %-7s %s" $::mode $label $corner]
    foreach {check min_max} {setup max hold min} {
      append line [format "  %s wns %8s tns %10s" $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
    puts $stream $line
  }
  puts $stream [format "%-6s %-7s slew %d  capacitance %d" $::mode $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
}

proc routable {net} {
  expr {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1}
}

proc expect_wires {net} {
  set name [$net getName]
  expr {[routable $net] && (![dict exists $::shapes_before $name]
                            || [dict get $::shapes_before $name] ne "")}
}

proc all_wire_shapes {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[routable $net]} {
      dict set result [$net getName] [wire_shapes $net]
    }
  }
  return $result
}

# The shapes that a master shows the router: its size, its pins and its
# obstructions on routing and cut layers. The kit's threshold flavours of
# one cell draw the same such shapes and differ only in the implant layers
# that their LEF draws as obstructions (LVTN, SLVTP and the like), which no
# wire meets; so a flavour exchange leaves every wire valid (as in the trim
# stage), while a change of drive strength does not.
proc master_shapes {master} {
  set name [$master getName]
  if {[info exists ::master_shapes_cache($name)]} {
    return $::master_shapes_cache($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  set ::master_shapes_cache($name) $shapes
  return $shapes
}

# What the router sees of each cell: the shapes of its master, its place
# and its orientation
proc cell_states {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] \
      [list [master_shapes [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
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

# ----------------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------------
read_libraries
read_db $::env(OUT)/$input.odb
read_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {$step eq "extract"} {
  extract_corners $input
  exit
}

# The port budgets take as reference the register nearest the mean clock
# arrival, which the timer finds right only once the parasitics are read,
# so the constraints come after them. The report after routing keeps
# these references.
read_corners $input
read_constraints $mode
report_corners before
set start [clock seconds]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set cells_before [cell_states]
set terminals_before [net_terminals]
set shapes_before [all_wire_shapes]

# On a routed block the resizer buffers along global routes, which the router
# reads back from the guides in the database
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUST)
if {![grt::have_routes]} {
  utl::error FLW 29 "$input.odb lacks route guides for some nets."
}

# The repair leaves alone every clock net and every net of more than
# ECO_MAX_FANOUT loads: none is buffered or split, and a cell on one of
# them keeps the shapes of its master (a flavour exchange is kept, a new
# size is undone below). A new size would cost the whole net its wires: in
# run 08 a resized scan flip-flop took the wires of a scan enable branch of
# 60 pins, whose routing then stopped on a pin without access point
# (DRT-1231). The marks are the ECO's own and are taken off before saving.
set kept_nets {}
set kept_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] ne "CLOCK" && [$net getITermCount] <= $::env(ECO_MAX_FANOUT)} continue
  if {[$net isDoNotTouch]} {
    utl::error FLW 33 "[$net getName] is already marked do-not-touch."
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
  foreach iterm [$net getITerms] {
    dict set kept_cells [[$iterm getInst] getName] [[$iterm getInst] getMaster]
  }
}
utl::info FLW 32 "[llength $kept_nets] clock or high-fanout nets with [dict size $kept_cells] cells are kept as they are."

if {$mode eq "func"} {
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) -verbose
  repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -hold_margin  $::env(ECO_HOLD_MARGIN_PS) \
    -repair_tns 100 \
    -verbose
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
}

# A cell on a kept net that the repair gave other shapes takes its master
# back
set undone 0
dict for {name master} $kept_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 34 "The repair removed $name, a cell on a kept net."
  }
  if {[master_shapes [$inst getMaster]] ne [master_shapes $master]} {
    $inst swapMaster $master
    incr undone
  }
}
utl::info FLW 35 "$undone new sizes of cells on kept nets undone."

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [master_shapes [$inst getMaster]]} {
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

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set cells_after [cell_states]
set terminals_after [net_terminals]
set changed_cells 0
set changed_nets [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name terminals} $terminals_after {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
    dict set changed_nets $name [$block findNet $name]
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
utl::info FLW 22 "$changed_cells cells changed, [dict size $changed_nets] nets lose their wires."

# Only the changed nets are routed globally, around the wires of all others.
# The incremental router would instead rewrite the guides of every net, and
# without congestion allowed it rips up the wires in each overflowing gcell,
# which a routed block shows wherever its own wires are dense.
if {[dict size $changed_nets] > 0} {
  global_route -allow_congestion -verbose
}

# A net without wires and without guides is left open by the detailed router
# without a message. Trial moves that the resizer undid also cost some nets
# their wires, though their pins and guides are unchanged.
set unwired 0
foreach net [$block getNets] {
  if {[expect_wires $net] && [$net getWire] eq "NULL"} {
    incr unwired
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 23 "Net [$net getName] has neither wires nor route guides."
    }
  }
}
utl::info FLW 24 "$unwired nets to route: [dict size $changed_nets] changed by the repair,\
  [expr {$unwired - [dict size $changed_nets]}] unwired by its undone trials."

# ----------------------------------------------------------------------------
# Detailed routing of the nets without wires
# ----------------------------------------------------------------------------
# The clock tree's nets carry the tree builder's non-default rule (double
# spacing), which their routed wires do not keep next to the rails; a fresh
# router session reports every such spot (509 markers on the routed block,
# none without the rules) and moves some 300 untouched nets to clear them.
# Each net that has wires when the router starts therefore loses its rule
# for the router call and gets it back after it, so that the router routes
# the nets without wires and leaves the rest as they are; a net routed
# again keeps its rule.
proc clear_kept_rules {} {
  set cleared {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend cleared $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 73 "[expr {[llength $cleared] / 2}] nets with wires routed without their non-default rule."
  return $cleared
}

# A pin that loses its access point (DRT-1231) stops the router, even on a net
# that the repair did not touch. That net loses its wires too, and the router
# runs again.
set_thread_count $::env(DRT_THREADS)
set drt_log $::env(OUT)/logs/eco_${step}_drt.log
close [open $drt_log w]
set route_start [clock seconds]
for {set attempt 1} {$unwired > 0} {incr attempt} {
  set cleared [clear_kept_rules]
  set failed [catch {
    tee -file $drt_log -append [list detailed_route \
      -droute_end_iter $::env(DRT_ITERATIONS) \
      -output_drc      $::env(OUT)/reports/5_eco_${step}_drc.rpt \
      -verbose 1]
  } message]
  foreach {net rule} $cleared {
    $net setNonDefaultRule $rule
  }
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 3} {
    utl::error FLW 25 "Detailed routing failed with $message."
  }
  set stream [open $drt_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 26 "Pin $pin without access point is not on a net."
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      utl::info FLW 27 "Rerouting [[$iterm getNet] getName], whose pin $pin lost its access point."
      odb::dbWire_destroy $wire
    }
  }
}
set route_time [expr {[clock seconds] - $route_start}]
set violations {}
set stream [open $drt_log]
foreach {line count} [regexp -all -inline {Number of violations = (\d+)} [read $stream]] {
  lappend violations $count
}
close $stream

# ----------------------------------------------------------------------------
# Wiring check
# ----------------------------------------------------------------------------
# Every other net keeps its wires unless the detailed router moved it to clear
# a violation; with the non-default rules off the nets with wires, none is
# expected to move.
set shapes_after [all_wire_shapes]
set kept 0
set rerouted 0
set open 0
dict for {name shapes} $shapes_after {
  if {$shapes eq ""} {
    if {[expect_wires [$block findNet $name]]} {
      incr open
    }
  } elseif {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shapes} {
    incr kept
  } else {
    incr rerouted
  }
}
set stream [open $report a]
puts $stream [format "%-6s routing  %d of %d nets with new wires (%d changed by the repair), %d kept, %d open" \
  $mode $rerouted [dict size $shapes_after] [dict size $changed_nets] $kept $open]
puts $stream [format "%-6s routing  violations by iteration: %s" $mode $violations]
puts $stream [format "%-6s routing  %d s in detailed routing, %d s in all" \
  $mode $route_time [expr {[clock seconds] - $start}]]
close $stream
if {$open > 0} {
  utl::error FLW 28 "$open nets are open after detailed routing."
}

# ----------------------------------------------------------------------------
# Save, and timing on the new wiring
# ----------------------------------------------------------------------------
foreach net $kept_nets {
  $net setDoNotTouch 0
}
save_design $output
extract_corners $output
read_corners $output
report_corners after
