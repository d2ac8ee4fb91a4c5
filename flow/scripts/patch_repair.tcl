# ============================================================================
# patch_repair.tcl -- repair of the patched block on its extraction
# ============================================================================
# Sourced by patch_route.tcl in the func and shift steps, which read the
# database, the extraction and the constraints.

# ----------------------------------------------------------------------------
# Repair on the extraction
# ----------------------------------------------------------------------------
# The repair may size, buffer and exchange the flavour of any cell. Start
# cells keep their places, so one that it gives a wider outline keeps that
# only where it fits from the same origin. It removes no cell. In the functional mode a
# first setup pass may also swap the pins of a gate and clone it, which
# moves no start cell; the second pass, with hold, does neither.

# The resizer stops (RSZ-0074) on a net whose kept route guides miss one
# of its pins. That net and its driver are left alone, and the repair runs
# again from where it stopped.
proc repair_pass {options log} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $log -append [list repair_timing {*}$options]} message]} {
      break
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    switch -- $message {
      RSZ-0074 {
        set found [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '([^']+)' and net '([^']+)'} $text]
        lassign [lrange $found end-2 end] line pin name
      }
      default {
        set found {}
      }
    }
    if {![llength $found] || $attempt == 40} {
      utl::error FLW 92 "Repair failed with $message."
    }
    set net [$block findNet $name]
    set driver [$block findInst [file dirname $pin]]
    if {$net eq "NULL" || $driver eq "NULL"} {
      utl::error FLW 93 "Net $name or the cell of $pin is not in the block."
    }
    $net setDoNotTouch 1
    $driver setDoNotTouch 1
    lappend ::untouchable $net $driver
    utl::info FLW 94 "Net $name and its driver are left out of the repair, their guides miss a pin."
  }
}

proc repair {mode} {
  set block [ord::get_db_block]
  set ::untouchable {}

  # A net that the repair makes or changes is estimated from the placement,
  # since with the extraction alone the resizer takes such nets by wire
  # load (EST-0027), without their wires. Every other net keeps the
  # extraction, read again over the estimate.
  estimate_parasitics -placement
  read_spef -corner ss $::env(OUT)/$::input.spef
  read_spef -corner ff $::env(OUT)/$::input.spef
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      dict set masters [$inst getName] [$inst getMaster]
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT) -verbose
  }
  set log $::env(OUT)/logs/patch_${mode}_repair.log
  close [open $log w]
  if {$mode eq "func"} {
    repair_pass [list -setup -setup_margin $::env(PATCH_SETUP_MARGIN_PS) -repair_tns 100 \
                   -skip_buffer_removal -verbose] $log
    report_corners "swaps"
  }
  set options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose \
                 -hold_margin $::env(PATCH_HOLD_MARGIN_PS)]
  if {$mode eq "func"} {
    lappend options -setup -hold -setup_margin $::env(PATCH_SETUP_MARGIN_PS) -repair_tns 100
  } else {
    lappend options -hold
  }
  repair_pass $options $log
  foreach object $::untouchable {
    $object setDoNotTouch 0
  }
  # A start cell that the repair gave another outline takes its master
  # back, and then keeps the new one only where that outline, from the same
  # origin, stays in the core and overlaps no macro and, with the placement
  # padding of both cells, no other start cell. New cells in its way are moved by the
  # legalization after.
  set changed {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 89 "The repair removed $name, a start cell."
    }
    set sized [$inst getMaster]
    if {$sized ne $master && ([$sized getWidth] != [$master getWidth]
                              || [$sized getHeight] != [$master getHeight])} {
      $inst swapMaster $master
      lappend changed $inst $sized
    }
  }
  set rows [dict create]
  set macros {}
  dict for {name master} $masters {
    set box [[$block findInst $name] getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    if {[$master isBlock]} {
      lappend macros $extent
    } else {
      dict lappend rows [$box yMin] $extent
    }
  }
  set core [$block getCoreArea]
  set pad [expr {2 * $::env(PLACE_PAD) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set kept 0
  set undone 0
  foreach {inst sized} $changed {
    set name [$inst getName]
    set master [$inst getMaster]
    $inst swapMaster $sized
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set fits [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    set others $macros
    if {[dict exists $rows $y0]} {
      set others [concat $others [dict get $rows $y0]]
    }
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1 oname
      if {$oname ne $name && $x0 - $pad < $ox1 && $x1 + $pad > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set row {}
      foreach other [dict get $rows $y0] {
        if {[lindex $other 4] ne $name} {
          lappend row $other
        }
      }
      lappend row [list $x0 $y0 $x1 $y1 $name]
      dict set rows $y0 $row
      incr kept
    } else {
      $inst swapMaster $master
      incr undone
    }
  }
  utl::info FLW 90 "$kept new sizes of start cells kept in place, $undone undone."
}

