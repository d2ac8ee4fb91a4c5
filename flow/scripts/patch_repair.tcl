# ============================================================================
# patch_repair.tcl -- repair of the patched block on its extraction
# ============================================================================
# Sourced by patch_route.tcl in the func, func2 and shift steps, which read
# the database, the extraction and the constraints.

# ----------------------------------------------------------------------------
# Repair on the extraction
# ----------------------------------------------------------------------------
# The repair may size, buffer and exchange the flavour of any cell. Start
# cells keep their places, so one that it gives a wider outline keeps that,
# or a narrower size of its family, only where it fits from the same
# origin. It removes no cell. In the functional mode a first setup pass may
# also swap the pins of a gate and clone it, which moves no start cell; the
# second pass, with hold, does neither, and runs again while it leaves
# start cells sized beyond their room.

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
      RSZ-3006 {
        set found [regexp -all -inline {Load pin '([^']+)' is dont_touch} $text]
        lassign [lrange $found end-1 end] line pin
      }
      ODB-0368 {
        set found [regexp -all -inline {ODB-0368\] Attempt to change master of dont_touch instance (\S+)} $text]
        lassign [lrange $found end-1 end] line name
        set pin $name/
      }
      default {
        set found {}
      }
    }
    if {![llength $found] || $attempt == 40} {
      utl::error FLW 92 "Repair failed with $message."
    }
    # A start cell held at its size that the resizer wants to buffer ahead
    # of (RSZ-3006) or size (ODB-0368) is let go; the restore after the
    # pass sizes it again
    if {$message in {RSZ-3006 ODB-0368}} {
      set held [$block findInst [file dirname $pin]]
      if {$held eq "NULL"} {
        utl::error FLW 98 "The cell of $pin is not in the block."
      }
      $held setDoNotTouch 0
      utl::info FLW 97 "[$held getName] is let go after $message."
      continue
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

# The sizes that may stand in for the repair's: cells of the sized master's
# family or of the start master's (ASAP7 names a cell by its function, then
# x and its drive, then its threshold flavour; the resizer may take a clock
# inverter for an inverter), from the sized master's width down to the
# start master's, widest first, in the sized master's flavour, with the
# same pins and outside the flow's do-not-use list
proc narrower_sizes {sized master} {
  set pattern {^(.+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$sized getName] -> family flavour]} {
    return [list $sized]
  }
  set families [list $family]
  if {[regexp $pattern [$master getName] -> start_family]} {
    lappend families $start_family
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp $pattern $name -> other_family other_flavour]
          || $other_family ni $families || $other_flavour ne $flavour
          || [$candidate getHeight] != [$sized getHeight]
          || [$candidate getWidth] > [$sized getWidth]
          || [$candidate getWidth] < [$master getWidth]} {
        continue
      }
      set barred 0
      foreach barred_pattern $::env(DONT_USE_CELLS) {
        if {[string match $barred_pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [same_pins $candidate $sized]} {
        lappend found [list $candidate [$candidate getWidth]]
      }
    }
  }
  set result {}
  foreach entry [lsort -integer -decreasing -index 1 $found] {
    lappend result [lindex $entry 0]
  }
  if {$sized ni $result} {
    set result [linsert $result 0 $sized]
  }
  return $result
}

proc same_pins {a b} {
  set pins_a {}
  foreach mterm [$a getMTerms] {
    lappend pins_a [$mterm getName]
  }
  set pins_b {}
  foreach mterm [$b getMTerms] {
    lappend pins_b [$mterm getName]
  }
  expr {[lsort $pins_a] eq [lsort $pins_b]}
}

# A start cell's outline from its own origin fits where it stays in the
# core and overlaps no macro and, with the placement padding of both
# cells, no other start cell of its row
proc fits_in_place {inst rows macros core pad} {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
    return 0
  }
  set others $macros
  if {[dict exists $rows $y0]} {
    set others [concat $others [dict get $rows $y0]]
  }
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1 oname
    if {$oname ne $name && $x0 - $pad < $ox1 && $x1 + $pad > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 0
    }
  }
  return 1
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
  set log $::env(OUT)/logs/patch_${::step}_repair.log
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
  # Start cells that the repair sized beyond their room take the size that
  # fits, and are held do-not-touch in the next pass, which then sees them
  # as they will be built and mends their paths otherwise. The passes stop
  # when no start cell is left sized beyond its room, or after three.
  set held [restore_start_sizes $masters]
  for {set round 1} {1} {incr round} {
    foreach name $held {
      [$block findInst $name] setDoNotTouch 1
    }
    repair_pass $options $log
    foreach name $held {
      [$block findInst $name] setDoNotTouch 0
    }
    set more [restore_start_sizes $masters]
    if {![llength $more] || $round == 3} {
      break
    }
    lappend held {*}$more
  }
  foreach object $::untouchable {
    $object setDoNotTouch 0
  }
}

# A start cell that the repair gave another outline takes its master back,
# and then keeps the new one, or the widest narrower size of its family,
# only where that outline fits in place (fits_in_place). New cells in its
# way are moved by the legalization after. The nets of every such cell are
# estimated again, as the exchange of masters outside the resizer leaves
# them without wires in the timer. Returns the cells that did not keep the
# repair's size.
proc restore_start_sizes {masters} {
  set block [ord::get_db_block]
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
  set smaller 0
  set undone 0
  set short {}
  foreach {inst sized} $changed {
    set name [$inst getName]
    set master [$inst getMaster]
    # The repair's size first, then the narrower sizes of its family down
    # to the start cell's own width, which takes no more room; the first
    # that fits is kept
    set fitted ""
    foreach candidate [narrower_sizes $sized $master] {
      $inst swapMaster $candidate
      if {[$candidate getWidth] == [$master getWidth]
          || [fits_in_place $inst $rows $macros $core $pad]} {
        set fitted $candidate
        break
      }
    }
    if {$fitted eq ""} {
      $inst swapMaster $master
      incr undone
      lappend short $name
      utl::info FLW 95 "$name: [$sized getName] does not fit, [$master getName] kept."
      continue
    }
    if {$fitted ne $sized} {
      utl::info FLW 96 "$name: [$sized getName] does not fit, [$fitted getName] taken."
    }
    set box [$inst getBBox]
    set row {}
    foreach other [dict get $rows [$box yMin]] {
      if {[lindex $other 4] ne $name} {
        lappend row $other
      }
    }
    lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    dict set rows [$box yMin] $row
    if {$fitted eq $sized} {
      incr kept
    } else {
      incr smaller
      lappend short $name
    }
  }
  utl::info FLW 90 "$kept new sizes of start cells kept in place, $smaller took a narrower size of the family, $undone undone."
  foreach {inst sized} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
  return $short
}

