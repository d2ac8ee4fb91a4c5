# ============================================================================
# measure.tcl -- port setup, hold and clock-to-output from the timer
# ============================================================================
# Every figure is read the way write_timing_model defines it: inputs arrive
# at time 0 with no driver, clocks are propagated from their pins, and no
# uncertainty, derate or external delay applies. One long period for all
# clocks makes every setup window the period and every hold window zero.

proc measure_ports {path} {
  set period 100000.0
  set clocks {clk axil_clk}
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [get_clocks $clocks]
  create_clock -name ports -period $period

  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay  0 -clock ports $inputs
  set_output_delay 0 -clock ports $outputs

  # The interface's loads
  set_load 2 [get_ports pt_out*]
  set_load 4 [get_ports {s_bl_tready s_el_tready m_px_* s_axil_* scan_out*}]

  # One pass for each register clock, and one for paths from port to port
  set figures [open $path w]
  foreach clock [concat $clocks ports] {
    foreach other $clocks {
      if {$other ne $clock} {
        set_false_path -from [get_clocks $other]
        set_false_path -to   [get_clocks $other]
      }
    }
    if {$clock ne "ports"} {
      set_false_path -from [get_clocks ports] -to [get_clocks ports]
    }

    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [port_slack $port slack_max_$edge]
        set hold  [port_slack $port slack_min_$edge]
        if {$clock eq "ports"} {
          puts $figures [list [get_full_name $port] $clock through $edge [time_left $period $setup]]
        } else {
          puts $figures [list [get_full_name $port] $clock setup $edge [time_left $period $setup]]
          puts $figures [list [get_full_name $port] $clock hold $edge [time_left 0 $hold]]
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [port_slack $port slack_max_$edge]
        set kind [expr {$clock eq "ports" ? "through" : "output"}]
        puts $figures [list [get_full_name $port] $clock $kind $edge [time_left $period $slack]]
      }
    }

    if {$clock ne "ports"} {
      unset_path_exceptions -from [get_clocks ports] -to [get_clocks ports]
    }
    foreach other $clocks {
      if {$other ne $clock} {
        unset_path_exceptions -from [get_clocks $other]
        unset_path_exceptions -to   [get_clocks $other]
      }
    }
  }
  close $figures
}

# The timer gives a port that nothing is connected to a slack of 0, so
# such a port has no slack here
proc port_slack {port property} {
  if {![port_loads $port]} {
    return INF
  }
  return [get_property $port $property]
}

proc port_loads {port} {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects [$term net]]]
}

# A port without a path has an infinite slack, and no figure
proc time_left {window slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f [expr {$window - $slack}]]
}

# Earliest and latest rising clock arrival at the register clock pins, as
# the model's clock tree paths give them. Only paths from the rising edge
# count, as every register of the block takes that edge.
proc measure_insertion {path} {
  set period [get_property [get_clocks clk] period]
  set figures [open $path a]
  foreach clock {clk axil_clk} {
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || $late > $period / 2} continue
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$earliest eq ""} {
      puts $figures [list $clock $clock insertion_min rise none]
      puts $figures [list $clock $clock insertion_max rise none]
    } else {
      puts $figures [list $clock $clock insertion_min rise [format %.3f $earliest]]
      puts $figures [list $clock $clock insertion_max rise [format %.3f $latest]]
    }
  }
  close $figures
}
