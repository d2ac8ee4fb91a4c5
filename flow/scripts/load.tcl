# ============================================================================
# load.tcl -- libraries, corners and design for every stage
# ============================================================================

set_thread_count $::env(THREADS)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  # The RVT buffer of the constraints has no LEF, and is rightly unusable
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message ORD 2056

  # The SRAM macros have one typical view, read once for each corner
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $::env(SS_DRIVER_LIB) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(FF_DRIVER_LIB) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# Each mode reads exactly the constraint files that sign-off reads for it
proc read_constraints {{mode func}} {
  switch -- $mode {
    func {
      source $::env(FUNC_SDC)
      source $::env(FUNC_SCAN_SDC)
    }
    shift {
      source $::env(SHIFT_SDC)
    }
    default {
      utl::error FLW 30 "unknown mode $mode"
    }
  }
}

proc read_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance 0.1
  set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance 0.1
}

# The port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read, so once the tree is built the
# parasitics come first. Read before them, the reference lay 25.5 ps early.
proc load_design {stage {mode func} {parasitics none}} {
  read_libraries
  read_db $::env(OUT)/$stage.odb
  read_rc
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
      estimate_parasitics -global_routing
    }
  }
  read_constraints $mode
  set_dont_use $::env(DONT_USE_CELLS)
}

# Cells that a stage adds (buffers, tree, fill) join the supplies by the
# rules the power grid stage stored in the database
proc save_design {stage} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::env(OUT)/$stage.odb.tmp
  file rename -force $::env(OUT)/$stage.odb.tmp $::env(OUT)/$stage.odb
}

# Hold buffers on a scan input go beside the first flip-flop of its chain.
# The port buffer stays at the pin.
proc move_scan_in_buffers {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match "$::env(SCAN_IN)*" [$bterm getName]]} continue
    set net    [$bterm getNet]
    set chain  {}
    set sink   ""
    while {$net ne "NULL" && $sink eq ""} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {[string match "BUF*" [[$inst getMaster] getName]] && $output ne "NULL"} {
        lappend chain $inst
        set net [$output getNet]
      } else {
        set sink $inst
      }
    }
    if {$sink eq "" || [llength $chain] < 2} continue
    lassign [$sink getLocation] x y
    foreach inst [lrange $chain 1 end] {
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setLocation $x $y
      }
    }
    utl::info FLW 31 "[$bterm getName]: [expr {[llength $chain] - 1}] buffers moved beside [$sink getName]"
  }
}

# Hold misses by launching and capturing clock, with the ports and the
# scan inputs as their own classes
proc report_hold_classes {file scene} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [get_name [get_property $path startpoint_clock]]
    set to    [get_name [get_property $path endpoint_clock]]
    if {[get_property $start is_port]} {
      set from "port [regsub {\[.*} [get_full_name $start] {}]"
    }
    set kind [expr {[string match */SI [get_full_name $end]] ? "scan input" : "data"}]
    dict lappend classes "$from -> $to ($kind)" [get_property $path slack]
  }
  set out [open $file w]
  puts $out [format "%-48s %8s %10s" "class ($scene)" "misses" "worst ps"]
  dict for {class slacks} $classes {
    puts $out [format "%-48s %8d %10.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Trim of the axil_clk root delay
# ----------------------------------------------------------------------------
# The axil_clk tree is delayed at its root by a chain of buffers of one
# footprint in two threshold flavours (CTS_DELAY_CELLS: fast, then slow).
# Exchanging a buffer's flavour moves the tree's insertion without moving a
# cell or a wire, so the chain can be trimmed on a placed or a routed
# database alike. Inside an incremental global route the exchanges leave
# the resizer with 'inconsistent parasitics state' (EST-0104), even after a
# new estimate, so the chain is trimmed after legalization of the tree and
# on the routed block's extraction only. The chain is mostly cell delay and
# the clk tree has a larger share of wire, so their difference falls from
# SS to FF; the trim sets as many buffers to the slow flavour as makes the
# larger of the two corners' differences smallest (specification, section
# on clock trees).
proc clock_differences {} {
  set result {}
  foreach corner {ss ff} {
    lappend result [expr {[mean_clock_arrival axil_clk $corner] - [mean_clock_arrival clk $corner]}]
  }
  return $result
}

proc delay_chain {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^axil_clk_delay_(\d+)$} [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $chain] {lindex $item 1}]
}

proc set_delay_chain {chain slow} {
  lassign $::env(CTS_DELAY_CELLS) fast_name slow_name
  set fast_master [[ord::get_db] findMaster $fast_name]
  set slow_master [[ord::get_db] findMaster $slow_name]
  if {$fast_master eq "NULL" || $slow_master eq "NULL"} {
    utl::error FLW 40 "delay cells $::env(CTS_DELAY_CELLS) not in the libraries"
  }
  set index 0
  foreach inst $chain {
    set master [expr {$index < $slow ? $slow_master : $fast_master}]
    if {[[$inst getMaster] getName] ne [$master getName]} {
      $inst swapMaster $master
    }
    incr index
  }
}

proc trim_clock_balance {report} {
  set chain [delay_chain]
  set count [llength $chain]
  if {!$count} {
    utl::error FLW 41 "no axil_clk delay chain to trim"
  }
  set out [open $report a]
  set measured [dict create]
  foreach slow [list 0 $count] {
    set_delay_chain $chain $slow
    dict set measured $slow [clock_differences]
    puts $out [format "trial: %2d of %2d slow, difference %6.1f ps at SS, %6.1f ps at FF" \
      $slow $count {*}[dict get $measured $slow]]
  }

  # The steps are nearly even, so the count is first found on the line
  # between the two ends, then its neighbours are measured
  lassign [dict get $measured 0] fast_ss fast_ff
  lassign [dict get $measured $count] slow_ss slow_ff
  set best 0
  set best_cost inf
  for {set slow 0} {$slow <= $count} {incr slow} {
    set ss [expr {$fast_ss + ($slow_ss - $fast_ss) * $slow / double($count)}]
    set ff [expr {$fast_ff + ($slow_ff - $fast_ff) * $slow / double($count)}]
    set cost [expr {max(abs($ss), abs($ff))}]
    if {$cost < $best_cost} {
      set best $slow
      set best_cost $cost
    }
  }
  foreach slow [list [expr {$best - 1}] $best [expr {$best + 1}]] {
    if {$slow < 0 || $slow > $count || [dict exists $measured $slow]} continue
    set_delay_chain $chain $slow
    dict set measured $slow [clock_differences]
    puts $out [format "trial: %2d of %2d slow, difference %6.1f ps at SS, %6.1f ps at FF" \
      $slow $count {*}[dict get $measured $slow]]
  }
  set best_cost inf
  dict for {slow figures} $measured {
    lassign $figures ss ff
    set cost [expr {max(abs($ss), abs($ff))}]
    if {$cost < $best_cost} {
      set best $slow
      set best_cost $cost
    }
  }
  set_delay_chain $chain $best
  lassign [clock_differences] ss ff
  set line [format "chosen: %2d of %2d slow, difference %6.1f ps at SS, %6.1f ps at FF" \
    $best $count $ss $ff]
  puts $out $line
  close $out
  utl::info FLW 42 "axil_clk delay chain $line"
}
