# ============================================================================
# check_clock_tree.tcl -- clock tree insertion, skew and balance by corner
# ============================================================================

# Limits in ps. Insertion and skew hold at SS, the balance at every corner.
# The uncertainty between the clocks carries 12 ps for the balance.
set insertion_limit [dict create clk 350 axil_clk 420]
set skew_limit      80
set balance_budget  12

set corners  {ss tt ff}
set failures {}
set reported 0

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
  puts "CLOCK CHECK FAIL: no database '$database'"
  exit 1
}

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
# Each corner is timed in its own session with its own libraries alone, as
# at sign-off. A session prints one table and ends on its DONE line.
set session [file join [file dirname [file normalize [info script]]] clock_corner.tcl]
set figures [dict create]
foreach corner $corners {
  set label [string toupper $corner]
  set ::env(CHECK_CORNER) $corner
  set status [catch {
    exec openroad -no_init -no_splash -exit -threads [thread_count] $session 2>@1
  } output]
  puts $output
  puts ""

  set done 0
  foreach line [split $output \n] {
    if {[string match "CLOCK CHECK FAIL: *" $line]} {
      incr reported
    } elseif {[regexp {^(\S+) +(registers|srams|all) +(\d+)((?: +-?[0-9]+\.[0-9]+){4})$} $line \
                 -> clock group count values]} {
      lassign $values mean earliest latest skew
      dict set figures $label $clock $group [dict create count $count mean $mean latest $latest skew $skew]
    } elseif {$line eq "CLOCK CORNER DONE $label"} {
      set done 1
    }
  }
  if {$status || !$done} {
    lappend failures "the session at $label did not finish"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Insertion and skew count every sink of the tree, SRAMs included. The
# balance compares the registers' mean insertion, as the port budgets do.
foreach label [lmap corner $corners {string toupper $corner}] {
  if {![dict exists $figures $label]} continue
  foreach clock [dict keys [dict get $figures $label]] {
    if {![dict exists $insertion_limit $clock]} {
      lappend failures "$clock reaches sinks at $label and has no limit"
    }
  }
  foreach clock [dict keys $insertion_limit] {
    if {![dict exists $figures $label $clock all] || ![dict exists $figures $label $clock registers]} {
      lappend failures "$clock reaches no register at $label"
      continue
    }
    if {$label ne "SS"} continue
    set latest [dict get $figures $label $clock all latest]
    set skew   [dict get $figures $label $clock all skew]
    set limit  [dict get $insertion_limit $clock]
    if {$latest > $limit} {
      lappend failures [format "%s insertion delay %.2f ps at SS is over %d ps" $clock $latest $limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.2f ps at SS is over %d ps" $clock $skew $skew_limit]
    }
  }
}

puts "Mean insertion at the registers"
puts [format "%-7s %12s %14s %16s %10s" corner "clk ps" "axil_clk ps" "difference ps" "budget ps"]
foreach label [lmap corner $corners {string toupper $corner}] {
  if {![dict exists $figures $label clk registers] || ![dict exists $figures $label axil_clk registers]} {
    puts [format "%-7s %12s %14s %16s %10d" $label -- -- -- $balance_budget]
    continue
  }
  set core [dict get $figures $label clk registers mean]
  set axil [dict get $figures $label axil_clk registers mean]
  set difference [expr {$axil - $core}]
  puts [format "%-7s %12.2f %14.2f %16.2f %10d" $label $core $axil $difference $balance_budget]
  if {abs($difference) > $balance_budget} {
    lappend failures [format "axil_clk minus clk mean insertion is %.2f ps at %s, outside %d ps" \
      $difference $label $balance_budget]
  }
}
puts ""

foreach failure $failures {
  puts "CLOCK CHECK FAIL: $failure"
}
if {$reported || [llength $failures]} {
  exit 1
}
puts "CLOCK CHECK PASS"
