# ============================================================================
# check_place.tcl -- placed block against constraints, macros and supplies
# ============================================================================
# The caller fails the run on any line that starts with CHECK FAIL, and on
# the timer's own warnings of names that match nothing.

source $::env(FLOW_DIR)/scripts/load.tcl
read_libraries
read_db $::env(CHECK_DB)

# Functional constraints as sign-off reads them, scan_en held
source $::env(FUNC_SDC)
source $::env(FUNC_SCAN_SDC)

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# Unconstrained endpoints
check_setup -unconstrained_endpoints

# Macros inside the core, apart from each other and fixed
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros placed, 4 expected"
}

# A globally placed block is legalized in this session only, so that its
# cells sit on the rails that the supply checks below trace
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  detailed_placement
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Legal placement
check_placement -verbose

if {$failures > 0} {
  utl::error FLW 10 "$failures placement checks failed"
}
puts "CHECK PASS: macros, supplies and placement"
