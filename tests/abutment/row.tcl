# ============================================================================
# row.tcl -- pass-through timing between abutted instances at one corner
# ============================================================================

set corner $::env(CHECK_CORNER)
set skew   $::env(ABUTMENT_SKEW)

# Period, uncertainties and derates of clk as the functional constraints
# set them. The file is evaluated in an interpreter of its own, in which
# every other command does nothing.
proc sdc_clock {path clock} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set reader [interp create]
  $reader eval [list set clock $clock]
  $reader eval {
    set found {}
    proc unknown {args} { return "" }
    proc source {args} {}
    proc option {words name} {
      set at [lsearch -exact $words $name]
      return [expr {$at < 0 ? "" : [lindex $words [expr {$at + 1}]]}]
    }
    proc create_clock {args} {
      if {[option $args -name] eq $::clock} { dict set ::found period [option $args -period] }
    }
    proc set_clock_uncertainty {args} {
      if {[lsearch -regexp $args {^-(rise_|fall_)?(from|to)$}] >= 0} return
      foreach side {setup hold} {
        if {[lsearch -exact $args -$side] >= 0} { dict set ::found $side [lindex $args end-1] }
      }
    }
    proc set_timing_derate {args} {
      if {[lindex $args end] eq ""} return
      foreach side {early late} {
        foreach kind {cell_delay net_delay} {
          if {[lsearch -exact $args -$side] >= 0 && [lsearch -exact $args -$kind] >= 0} {
            dict set ::found $side,$kind [lindex $args end]
          }
        }
      }
    }
  }
  $reader eval $text
  set found [$reader eval {set found}]
  interp delete $reader

  foreach key {period setup hold early,cell_delay late,cell_delay early,net_delay late,net_delay} {
    if {![dict exists $found $key] || ![string is double -strict [dict get $found $key]]} {
      puts "ABUTMENT FAIL: no $key of $clock read from $path"
      exit 1
    }
  }
  return $found
}

set clock [sdc_clock $::env(FUNC_SDC) clk]

# ----------------------------------------------------------------------------
# Row of instances
# ----------------------------------------------------------------------------
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_ROW)
link_design cortona_row

# Each instance has a clock port of its own. The clock is propagated, as
# at the top after its tree, since with an ideal clock the timer takes the
# models' own tree delays off their arcs.
set clock_ports [get_ports clk_*]
create_clock -name clk -period [dict get $clock period] $clock_ports
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup [dict get $clock setup] [get_clocks clk]
set_clock_uncertainty -hold  [dict get $clock hold]  [get_clocks clk]
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind [dict get $clock $side,$kind]
  }
}

# Each instance's clock may come anywhere in a window as wide as the skew,
# so a late launch meets an early capture for setup, and the reverse for hold
set_clock_latency -source -min 0     $clock_ports
set_clock_latency -source -max $skew $clock_ports

# ----------------------------------------------------------------------------
# Every pass-through bit of every east neighbour
# ----------------------------------------------------------------------------
set failures {}
set checked 0
set worst [dict create setup {1e30 ""} hold {1e30 ""}]
foreach pin [get_pins u_*/pt_in*] {
  set name [get_full_name $pin]
  if {[string match u_0/* $name]} continue
  incr checked
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend failures "$corner $name has no $check check"
      continue
    }
    if {$slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
    if {$slack < 0} {
      lappend failures [format "%s %s %s slack %.1f ps with %.1f ps of skew" $corner $name $check $slack $skew]
    }
  }
}
if {$checked == 0} {
  lappend failures "$corner no pass-through pins in the row"
}

lassign [dict get $worst setup] setup_slack setup_pin
lassign [dict get $worst hold] hold_slack hold_pin
puts [format "%-4s %6s %8s %16s %16s %18s" corner bits "skew ps" "setup slack ps" "hold slack ps" "largest skew ps"]
if {[string is double -strict $setup_slack] && [string is double -strict $hold_slack] && $checked} {
  puts [format "%-4s %6d %8.1f %16.1f %16.1f %18.1f" $corner $checked $skew $setup_slack $hold_slack \
    [expr {$skew + min($setup_slack, $hold_slack)}]]
  puts "  worst setup at $setup_pin, worst hold at $hold_pin"
  report_checks -path_delay min -to [get_pins $hold_pin] -digits 1
  report_checks -path_delay max -to [get_pins $setup_pin] -digits 1
}

foreach failure $failures {
  puts "ABUTMENT FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ABUTMENT TIMING PASS $corner"
