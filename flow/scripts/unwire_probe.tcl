# ============================================================================
# unwire_probe.tcl -- which edits on the routed block cost a net its wires
# ============================================================================
# An analysis for the ECO, which saves nothing. The session is the ECO's
# func step up to its repair (the routed database before the ECO, its
# extraction at SS and FF, the func constraints). Cells of the threshold
# flavour named by PROBE_FROM that lie on no kept net (clock or more than
# ECO_MAX_FANOUT loads) are exchanged for their PROBE_TO twin, whose pins
# and obstructions on routing and cut layers are the same, in three ways:
#
#   plain       replace_cell, outside any global route
#   incremental replace_cell between global_route -start_incremental and
#               -end_incremental, as the resizer edits on a routed block
#   undone      as incremental, but each exchange is taken back before
#               -end_incremental, as after a trial move that the resizer
#               undoes
#
# For each way the probe counts the nets of the exchanged cells that lost
# their wires, and nets elsewhere that lost theirs. Each way starts from the
# database as read.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/wire_shapes.tcl
set ::clock_tree_built 1

set input   $::env(PROBE_DB)
set spef    $::env(PROBE_SPEF)
set count   $::env(PROBE_CELLS)
set from    $::env(PROBE_FROM)
set to      $::env(PROBE_TO)
set report  $::env(PROBE_REPORT)

proc routable {net} {
  expr {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1}
}

proc wired_nets {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[routable $net] && [$net getWire] ne "NULL"} {
      dict set result [$net getName] 1
    }
  }
  return $result
}

proc kept {net} {
  expr {[$net getSigType] eq "CLOCK" || [$net getITermCount] > $::env(ECO_MAX_FANOUT)}
}

# The first COUNT cells, in name order, of the flavour FROM whose twin of
# flavour TO exists and whose nets are all wired and none kept
proc probe_cells {count from to} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![regsub "_$from\$" $master "_$to" twin]} continue
    if {[$db findMaster $twin] eq "NULL"} continue
    set usable 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[kept $net] || ![routable $net] || [$net getWire] eq "NULL"} {
        set usable 0
        break
      }
    }
    if {$usable} {
      lappend cells [list [$inst getName] $master $twin]
      if {[llength $cells] == $count} break
    }
  }
  return $cells
}

proc cell_nets {cells} {
  set block [ord::get_db_block]
  set result [dict create]
  foreach cell $cells {
    foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set result [$net getName] 1
      }
    }
  }
  return $result
}

proc load_session {} {
  read_libraries
  read_db $::input
  read_rc
  read_spef -corner ss $::spef
  read_spef -corner ff $::spef
  read_constraints func
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUST)
  if {![grt::have_routes]} {
    utl::error FLW 91 "$::input lacks route guides."
  }
}

set way $::env(PROBE_WAY)
load_session
set cells [probe_cells $count $from $to]
if {[llength $cells] != $count} {
  utl::error FLW 92 "Only [llength $cells] cells of flavour $from with a $to twin on unkept nets."
}
set nets [cell_nets $cells]
set before [wired_nets]
set block [ord::get_db_block]

switch $way {
  plain {
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 2]
    }
  }
  incremental {
    global_route -start_incremental
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 2]
    }
    global_route -end_incremental
  }
  undone {
    global_route -start_incremental
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 2]
    }
    foreach cell $cells {
      replace_cell [lindex $cell 0] [lindex $cell 1]
    }
    global_route -end_incremental
  }
  default {
    utl::error FLW 93 "PROBE_WAY is $way, not plain, incremental or undone."
  }
}

set after [wired_nets]
set lost_own 0
set lost_other 0
dict for {name _} $before {
  if {![dict exists $after $name]} {
    if {[dict exists $nets $name]} {
      incr lost_own
    } else {
      incr lost_other
    }
  }
}
set stream [open $report a]
puts $stream [format "%-12s %3d cells %s to %s, %4d nets on them: %4d lost their wires; %4d other nets lost theirs" \
  $way [llength $cells] $from $to [dict size $nets] $lost_own $lost_other]
close $stream
