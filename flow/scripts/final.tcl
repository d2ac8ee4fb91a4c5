# ============================================================================
# final.tcl -- final database, netlist, DEF and timing report
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(OUT)/5_7_fill.odb
read_rc

# Extraction drops the router's patches, so every view is written first
write_def     $::env(OUT)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT)/6_final.v
write_db      $::env(OUT)/6_final.odb.tmp

# The kit has one extraction rule set, which is read into each corner
# separately so that neither corner is timed without its parasitics. The
# technology LEF gives the cuts no resistance, so each gets the kit's.
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef
read_spef -corner ss $::env(OUT)/6_final.spef
read_spef -corner ff $::env(OUT)/6_final.spef

# The port budgets take as reference the register nearest the mean clock
# arrival, which the timer finds right only once the parasitics are read.
# Read before them, the constraints picked a register 25.5 ps early at SS
# on the third pass, and every input path read that much too well.
read_constraints

set report $::env(OUT)/reports/6_final.txt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -scenes ss -group_path_count $::env(REPORT_PATHS) -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_design_area >> $report

file rename -force $::env(OUT)/6_final.odb.tmp $::env(OUT)/6_final.odb
