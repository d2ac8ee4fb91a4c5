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
