# ============================================================================
# cortona_hdrc.toml -- sign-off configuration of the block
# ============================================================================
include  = ["signoff/cortona_hdrc.limits.toml", "signoff/cortona_hdrc.common.toml"]
design   = "design.json"
patience = 3

# The flow's output folder, which make takes as OUT
[vars]
out = "build/cortona_hdrc"

[files]
synth = "$out/1_synth.v"
odb   = "$out/6_final.odb"
gds   = "$out/6_final.gds"

# Hand-off views, committed and compared with the ones each run rebuilds
[[rebuilt]]
committed = "views/cortona_hdrc.lef"
built     = "$out/views/cortona_hdrc.lef"

[[rebuilt]]
committed = "views/cortona_hdrc_*.lib"
built     = "$out/views/cortona_hdrc_*.lib"
