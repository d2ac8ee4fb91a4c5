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
# new flip-flop is a new sink of the clk tree. The except list is written
# from that report by eco/eco1/frozen_except.py.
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
  "_097394_",
  "_097395_",
  "_097396_",
  "_097399_",
  "_097400_",
  "_097401_",
  "_097916_",
  "_097917_",
  "_097927_",
  "_097928_",
  "_097958_",
  "_097959_",
  "_097983_",
  "_097984_",
  "_098005_",
  "_098006_",
  "_098044_",
  "_098045_",
  "_098049_",
  "_098050_",
  "_098075_",
  "_098076_",
  "_098106_",
  "_098107_",
  "_098134_",
  "_098135_",
  "_098155_",
  "_098156_",
  "_098170_",
  "_098171_",
  "_098175_",
  "_098176_",
  "_098182_",
  "_098183_",
  "_098234_",
  "_098235_",
  "_098251_",
  "_098252_",
  "_098270_",
  "_098271_",
  "_098308_",
  "_098309_",
  "_098347_",
  "_098348_",
  "_098353_",
  "_098354_",
  "_098400_",
  "_098401_",
  "_098454_",
  "_098455_",
  "_098464_",
  "_098465_",
  "_098470_",
  "_098471_",
  "_098479_",
  "_098480_",
  "_098485_",
  "_098486_",
  "_098490_",
  "_098491_",
  "_098495_",
  "_098496_",
  "_098500_",
  "_098501_",
  "_098506_",
  "_098507_",
  "_098512_",
  "_098513_",
  "_098517_",
  "_098518_",
  "_098522_",
  "_098523_",
  "_098528_",
  "_098529_",
  "_098533_",
  "_098534_",
  "_098539_",
  "_098540_",
  "_098546_",
  "_098547_",
  "_098551_",
  "_098552_",
  "_098556_",
  "_098557_",
  "_098562_",
  "_098563_",
  "_098567_",
  "_098568_",
  "_098572_",
  "_098573_",
  "_098577_",
  "_098578_",
  "_098582_",
  "_098583_",
  "_098587_",
  "_098588_",
  "_098593_",
  "_098594_",
  "_098598_",
  "_098599_",
  "_098603_",
  "_098604_",
  "_098608_",
  "_098609_",
  "_098613_",
  "_098614_",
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
  "_103602_",
  "_103603_",
  "_103604_",
  "_103605_",
  "_103609_",
  "_103610_",
  "_103611_",
  "_103612_",
  "_103613_",
  "_103614_",
  "_103615_",
  "_103616_",
  "_103617_",
  "_103620_",
  "_103622_",
  "_103623_",
  "_103624_",
  "_103625_",
  "_103626_",
  "_103627_",
  "_103628_",
  "_103629_",
  "_103630_",
  "_103631_",
  "_103632_",
  "_103634_",
  "_103640_",
  "_103641_",
  "_103642_",
  "_103650_",
  "_103651_",
  "_103652_",
  "_103653_",
  "_103654_",
  "_103655_",
  "_103657_",
  "_103659_",
  "_103660_",
  "_103661_",
  "_103662_",
  "_103663_",
  "_103664_",
  "_103665_",
  "_103666_",
  "_103667_",
  "_103668_",
  "_103669_",
  "_103670_",
  "_103671_",
  "_103672_",
  "_103673_",
  "_103674_",
  "_103675_",
  "_103676_",
  "_103677_",
  "_103678_",
  "_103679_",
  "_103680_",
  "_103681_",
  "_103682_",
  "_103683_",
  "_103684_",
  "_103685_",
  "_103686_",
  "_103687_",
  "_103688_",
  "_103689_",
  "_103690_",
  "_103691_",
  "_103693_",
  "_103694_",
  "_103695_",
  "_103696_",
  "_103697_",
  "_103698_",
  "_103699_",
  "_103701_",
  "_103702_",
  "_103703_",
  "_103704_",
  "_103705_",
  "_103706_",
  "_103707_",
  "_103708_",
  "_103709_",
  "_103710_",
  "_103711_",
  "_103715_",
  "_103719_",
  "_103720_",
  "_105054_",
  "_105055_",
  "_105056_",
  "_105066_",
  "_105067_",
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
  "_110206_",
  "_110207_",
  "_110208_",
  "_110224_",
  "_110225_",
  "_110242_",
  "_110243_",
  "_110325_",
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
  "_110349_",
  "_110358_",
  "_110368_",
  "_110378_",
  "_110379_",
  "_110380_",
  "_110381_",
  "_110399_",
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
  "_110451_",
  "_110490_",
  "_110491_",
  "_110493_",
  "_110494_",
  "_110495_",
  "_110496_",
  "_110497_",
  "_110498_",
  "_110499_",
  "_110500_",
  "_110501_",
  "_110502_",
  "_110503_",
  "_110504_",
  "_110505_",
  "_110506_",
  "_110507_",
  "_110508_",
  "_110509_",
  "_110510_",
  "_110511_",
  "_110512_",
  "_110513_",
  "_110514_",
  "_110522_",
  "_110523_",
  "_110524_",
  "_110525_",
  "_110529_",
  "_110531_",
  "_110532_",
  "_110533_",
  "_110540_",
  "_110541_",
  "_110542_",
  "_110543_",
  "_110545_",
  "_110546_",
  "_110547_",
  "_110549_",
  "_110550_",
  "_110552_",
  "_110553_",
  "_110558_",
  "_110559_",
  "_110562_",
  "_110563_",
  "_110564_",
  "_110565_",
  "_110566_",
  "_110567_",
  "_110568_",
  "_110569_",
  "_110570_",
  "_110571_",
  "_110572_",
  "_110573_",
  "_110575_",
  "_110576_",
  "_110577_",
  "_110578_",
  "_110579_",
  "_110580_",
  "_110581_",
  "_110582_",
  "_110583_",
  "_110584_",
  "_110585_",
  "_110586_",
  "_110587_",
  "_110588_",
  "_110589_",
  "_110590_",
  "_110594_",
  "_110605_",
  "_110606_",
  "_110607_",
  "_110608_",
  "_110609_",
  "_110610_",
  "output_narrow$_SDFFE_PP0P_",
  "place15329",
  "place18722",
  "place18752",
  "place18753",
  "place20562",
  "place20640",
  "rd_ack_toggle$_DFFE_PP_",
  "rd_ack_toggle$_SDFFE_PP0P_",
  "rd_req_toggle$_DFFE_PP_",
  "rd_req_toggle$_SDFFE_PN0P_",
  "rebuffer24436",
  "tone_pixel[20]$_SDFF_PP0_",
  "tone_pixel[20]$_SDFF_PP1_",
  "tone_pixel[32]$_SDFF_PP0_",
  "tone_pixel[32]$_SDFF_PP1_",
  "u_axil_slave.wr_ack_toggle$_DFFE_PP_",
  "u_axil_slave.wr_ack_toggle$_SDFFE_PP0P_",
  "u_axil_slave.wr_req_toggle$_DFFE_PP_",
  "u_axil_slave.wr_req_toggle$_SDFFE_PN0P_",
  "u_register_file.narrow_shadow$_SDFFE_PP0P_",
  "u_tone_mapper.luma12_s7[0]$_DFF_P_",
  "u_tone_mapper.luma12_s7[0]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[10]$_DFF_P_",
  "u_tone_mapper.luma12_s7[10]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[11]$_DFF_P_",
  "u_tone_mapper.luma12_s7[11]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[1]$_DFF_P_",
  "u_tone_mapper.luma12_s7[1]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[2]$_DFF_P_",
  "u_tone_mapper.luma12_s7[2]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[3]$_DFF_P_",
  "u_tone_mapper.luma12_s7[3]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[4]$_DFF_P_",
  "u_tone_mapper.luma12_s7[4]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[5]$_DFF_P_",
  "u_tone_mapper.luma12_s7[5]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[6]$_DFF_P_",
  "u_tone_mapper.luma12_s7[6]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[7]$_DFF_P_",
  "u_tone_mapper.luma12_s7[7]$_SDFF_PP0_",
  "u_tone_mapper.luma12_s7[8]$_DFF_P_",
  "u_tone_mapper.luma12_s7[8]$_SDFF_PP1_",
  "u_tone_mapper.luma12_s7[9]$_DFF_P_",
  "u_tone_mapper.luma12_s7[9]$_SDFF_PP0_",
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
max    = 866

[[goal]]
figure = "nets_rerouted"
max    = 2586

# Hand-off views of the ECO's block, committed apart from the released ones
[[rebuilt]]
committed = "views/eco1/cortona_hdrc.lef"
built     = "$out/views/cortona_hdrc.lef"

[[rebuilt]]
committed = "views/eco1/cortona_hdrc_*.lib"
built     = "$out/views/cortona_hdrc_*.lib"
