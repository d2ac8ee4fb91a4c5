# ============================================================================
# cts.tcl -- clock trees, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_design 3_6_detail_place

set block [ord::get_db_block]

# SRAM clock pins off the tree builder, which would put them on a tree of
# their own and clock them well ahead of the registers they talk to
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# Trees
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

# Each SRAM hangs on the nearest leaf net of its own register tree
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

foreach sram $srams {
  lassign $sram pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK"
          && [[[$load getInst] getMaster] getName] ni $::env(CTS_BUFFERS)} {
        set leaf 1
        break
      }
    }
    if {!$leaf || [tree_root $net] ne $root} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 2 "no leaf net of $root found for [[$pin getInst] getName]"
  }
  $pin connect $best
  utl::info FLW 3 "[[$pin getInst] getName]/clk on [$best getName]"
}

# A root buffer at each clock pin. The tree's own root stands at the centre
# of its sinks, so the port's driver would otherwise charge the whole trunk.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
foreach name {clk axil_clk} {
  set bterm [$block findBTerm $name]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {[$core yMax] / double($dbu) - 1.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $pin_x $pin_y] -buffer_name ${name}_pin_buffer -net_name ${name}_pin_net
}

# Port budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Every crossing is timed within one core period, so the shorter tree is
# delayed at its root until its mean register latency meets the longer one.
# The chain alternates the two flavours of CTS_DELAY_CELLS, so that the
# trims after legalization and on the routed block's extraction can move
# it either way.
set latest 0.0
foreach clock [all_clocks] {
  set latest [expr {max($latest, [mean_clock_arrival [get_name $clock] ss])}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set root [[[$block findBTerm $name] getNet] getName]
  set added 0
  while {$latest - [mean_clock_arrival $name ss] > $::env(CTS_BALANCE_PS)} {
    set cell [lindex $::env(CTS_DELAY_CELLS) [expr {($added + 1) % 2}]]
    incr added
    insert_buffer -buffer_cell $cell -net $root \
      -buffer_name ${name}_delay_$added -net_name ${name}_delay_net_$added
    estimate_parasitics -placement
  }
  utl::info FLW 5 [format "%s: %d delay buffers, mean latency %.1f ps against %.1f ps" \
    $name $added [mean_clock_arrival $name ss] $latest]
}

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
estimate_parasitics -placement

# Legalization spreads the chain around the pin: on the third pass that
# added 11.6 ps to the axil_clk tree at SS after the balance above
close [open $::env(OUT)/reports/4_cts_clock_trim.txt w]
trim_clock_balance $::env(OUT)/reports/4_cts_clock_trim.txt
# The resizer stops on parasitics estimated before the exchanges (EST-0104)
estimate_parasitics -placement

report_hold_classes $::env(OUT)/reports/4_cts_hold_before.txt ff
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_MARGIN_PS) \
  -hold_margin  $::env(HOLD_MARGIN_PS) \
  -repair_tns 100 \
  -verbose
move_scan_in_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $::env(OUT)/reports/4_cts.txt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_min_period >> $report
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report

save_design 4_1_cts
