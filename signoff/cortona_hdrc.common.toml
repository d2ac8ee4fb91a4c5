# ============================================================================
# cortona_hdrc.common.toml -- modes, memories and ports of every build
# ============================================================================
# axil_clk is clk divided by two in the SoC, edge-aligned within 30 ps
related_clocks = [["clk", "axil_clk"]]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cortona_hdrc_func.sdc", "constraints/cortona_hdrc_func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cortona_hdrc_shift.sdc"]

# Memories
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "responses are only OKAY or SLVERR, and no readable register drives these data bits (fields are at most 16 bits wide, and ID holds 0 in them)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the 16 chains are inserted after placement"

# Port budgets the specification gives beyond the locked ones
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "axil_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.380]

# Shift mode: the functional budgets, and a fifth of the period on scan
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.408]
output_ns = [0.0, 0.408]

[[timing.port]]
name      = "s_bl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "s_el_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = "m_px_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.760]
output_ns = [0.0, 0.760]

[[timing.port]]
name     = "axil_rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.760]

