# ============================================================================
# model.tcl -- port figures of one Liberty model of the block
# ============================================================================

source [file join [file dirname [info script]] measure.tcl]

read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design model_top

measure_ports $::env(CHECK_FIGURES)
