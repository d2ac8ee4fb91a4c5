# ============================================================================
# cortona_hdrc_func.sdc -- functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  841.7
set axil_period [expr {2 * $clk_period}]

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The divided clock reaches its pin up to 30 ps away from the matching clk
# edge, so the paths between the domains carry that on top.
# On top of that, 12 ps allow for the difference of the two trees' mean
# insertion inside the block: the axil_clk root delay is mostly cell delay
# and the clk tree has more wire, so the difference falls by about 17 ps
# from SS to FF and, centred, stays within about 9 ps (specification,
# section on clock trees).
set_clock_uncertainty -from clk      -to axil_clk -setup 67
set_clock_uncertainty -from axil_clk -to clk      -setup 67
set_clock_uncertainty -from clk      -to axil_clk -hold  50
set_clock_uncertainty -from axil_clk -to clk      -hold  50

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2 [get_ports pt_out*]
set_load 4 [get_ports {s_bl_tready s_el_tready m_px_* s_axil_* scan_out*}]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# Pass-through, half of the register-to-register path between neighbours
set pt_delay 408
set_input_delay  {*}$core_clock -max $pt_delay [get_ports pt_in*]
set_input_delay  {*}$core_clock -min 0         [get_ports pt_in*]
set_output_delay {*}$core_clock -max $pt_delay [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0         [get_ports pt_out*]

# Base and enhancement layer streams
set stream_inputs  [get_ports {s_bl_tdata* s_bl_tuser s_bl_tlast s_bl_tvalid
                               s_el_tdata* s_el_tuser s_el_tlast s_el_tvalid}]
set stream_outputs [get_ports {s_bl_tready s_el_tready}]
set_input_delay  {*}$core_clock -max 420 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 420 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# Pixel output
set pixel_outputs [get_ports {m_px_tdata* m_px_tuser m_px_tlast m_px_tvalid}]
set_input_delay  {*}$core_clock -max 380 [get_ports m_px_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_px_tready]
set_output_delay {*}$core_clock -max 380 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

# Core reset
set_input_delay  {*}$core_clock -max 420 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# AXI4-Lite and its reset
set axil_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                             s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid
                             s_axil_rready axil_rst_n}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$axil_clock -max 760 $axil_inputs
set_input_delay  {*}$axil_clock -min 0   $axil_inputs
set_output_delay {*}$axil_clock -max 760 $axil_outputs
set_output_delay {*}$axil_clock -min 0   $axil_outputs

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]
