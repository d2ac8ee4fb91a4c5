# ============================================================================
# cortona_hdrc_eco1.toml -- sign-off configuration of ECO 1, narrow range
# ============================================================================
include  = ["signoff/cortona_hdrc.limits.toml", "signoff/cortona_hdrc.common.toml"]
design   = "build/eco1/cortona_hdrc_eco1.json"
patience = 3

# The ECO's output folder, and the released block that it starts from
[vars]
out      = "build/cortona_hdrc_eco1"
released = "build/cortona_hdrc"

[files]
synth = "$out/1_synth.v"
odb   = "$out/6_final.odb"
gds   = "$out/6_final.gds"

# The released routed block is the start
[frozen]
start  = "$released/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO keeps the released block's ports, pins, outline, placement and clock tree"

# Hand-off views of the ECO's block, committed apart from the released ones
[[rebuilt]]
committed = "views/eco1/cortona_hdrc.lef"
built     = "$out/views/cortona_hdrc.lef"

[[rebuilt]]
committed = "views/eco1/cortona_hdrc_*.lib"
built     = "$out/views/cortona_hdrc_*.lib"
