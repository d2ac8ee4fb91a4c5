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

# The released routed block is the start. The patch removes the gates of
# the cones that it replaces, renames the registers whose inferred kind
# changed (reports/5_1_patch.json of the ECO's build lists both), and each
# new flip-flop is a new sink of the clk tree.
[frozen]
start  = "$released/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the replaced cones' gates are removed, registers whose inferred kind changed take the new netlist's name, and the five new flip-flops of the output range join the clk tree"
except = [
  "_057634_",
  "_057635_",
  "_057636_",
  "_057637_",
  "_057638_",
  "_057639_",
  "_057640_",
  "_057641_",
  "_100948_",
  "_100949_",
  "_100951_",
  "_100953_",
  "_100955_",
  "_100956_",
  "_100958_",
  "_100961_",
  "_100963_",
  "_100965_",
  "_100966_",
  "_100968_",
  "_105430_",
  "_105431_",
  "_105433_",
  "_105435_",
  "_105437_",
  "_105438_",
  "_105440_",
  "_105443_",
  "_105445_",
  "_105447_",
  "_105448_",
  "_105450_",
  "_107944_",
  "_107945_",
  "_107946_",
  "_107947_",
  "_107948_",
  "_107949_",
  "_107950_",
  "_107951_",
  "_107952_",
  "_107953_",
  "_107954_",
  "_107955_",
  "_107956_",
  "_107957_",
  "_107958_",
  "_107959_",
  "_107960_",
  "_107961_",
  "_107962_",
  "_107963_",
  "_107964_",
  "_107965_",
  "_107966_",
  "_107967_",
  "_107968_",
  "_107969_",
  "_107970_",
  "_107971_",
  "_107972_",
  "_107973_",
  "_107974_",
  "_107975_",
  "_107976_",
  "_107977_",
  "_107978_",
  "_107979_",
  "_107980_",
  "_107981_",
  "_110332_",
  "_110333_",
  "_110334_",
  "_110335_",
  "_110336_",
  "_110337_",
  "_110338_",
  "_110339_",
  "_110340_",
  "_110341_",
  "_110342_",
  "_110343_",
  "_110344_",
  "_110345_",
  "_110347_",
  "_110358_",
  "_110368_",
  "_110378_",
  "_110379_",
  "_110380_",
  "_110381_",
  "_110400_",
  "_110401_",
  "_110404_",
  "_110405_",
  "_110406_",
  "_110407_",
  "_110413_",
  "_110418_",
  "_110424_",
  "_110425_",
  "_110436_",
  "_110440_",
  "_110441_",
  "_110442_",
  "_110443_",
  "_110445_",
  "_110446_",
  "_110449_",
  "_110450_",
  "tone_pixel[20]$_SDFF_PP0_",
  "tone_pixel[32]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[0]$_DFF_P_",
  "u_tone_mapper.luma12_s7[10]$_DFF_P_",
  "u_tone_mapper.luma12_s7[11]$_DFF_P_",
  "u_tone_mapper.luma12_s7[1]$_DFF_P_",
  "u_tone_mapper.luma12_s7[2]$_DFF_P_",
  "u_tone_mapper.luma12_s7[3]$_DFF_P_",
  "u_tone_mapper.luma12_s7[4]$_DFF_P_",
  "u_tone_mapper.luma12_s7[5]$_DFF_P_",
  "u_tone_mapper.luma12_s7[6]$_DFF_P_",
  "u_tone_mapper.luma12_s7[7]$_DFF_P_",
  "u_tone_mapper.luma12_s7[8]$_DFF_P_",
  "u_tone_mapper.luma12_s7[9]$_DFF_P_",
  "tone_pixel[20]$_SDFF_PP1_",
  "tone_pixel[32]$_SDFF_PP1_",
  "u_tone_mapper.luma12_s7[0]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[10]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[11]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[1]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[2]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[3]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[4]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[5]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[6]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[7]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[8]$_SDFF_PP1_",
  "u_tone_mapper.luma12_s7[9]$_SDFF_PP0_",
  "output_narrow$_SDFFE_PP0P_",
  "u_register_file.narrow_shadow$_SDFFE_PP0P_",
  "u_tone_mapper.narrow_s15$_DFF_P_",
  "u_tone_mapper.narrow_s16$_DFF_P_",
  "u_tone_mapper.narrow_s17$_DFF_P_",
]

# The ECO's own targets (specification, section 11.4)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 1210

# Hand-off views of the ECO's block, committed apart from the released ones
[[rebuilt]]
committed = "views/eco1/cortona_hdrc.lef"
built     = "$out/views/cortona_hdrc.lef"

[[rebuilt]]
committed = "views/eco1/cortona_hdrc_*.lib"
built     = "$out/views/cortona_hdrc_*.lib"
