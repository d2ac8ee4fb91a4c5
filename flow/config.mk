# ============================================================================
# config.mk -- flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------
export DESIGN          ?= cortona_hdrc
export DESIGN_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FUNC_SDC        ?= constraints/cortona_hdrc_func.sdc
export FUNC_SCAN_SDC   ?= constraints/cortona_hdrc_func_scan.sdc
export SHIFT_SDC       ?= constraints/cortona_hdrc_shift.sdc
export OUT             ?= build/$(DESIGN)
export THREADS         ?= 8
export FLOW_DIR        ?= flow

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# The machine's OpenROAD flow installation, unless the environment names one
export FLOW_HOME       ?= /opt/orfs/flow
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR                := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                := $(PLATFORM_DIR)/lef

export TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES     := fakeram7_128x64 fakeram7_256x32
export MACRO_LEFS      := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
export MACRO_LIBS      := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export CELL_GDS        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export LAYER_MAP       := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty by corner, in the order SS then FF
corner_libs = $(foreach vt,$(2),\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export CELL_VT         := LVT SLVT
export SS_LIBS         := $(call corner_libs,SS,$(CELL_VT))
export FF_LIBS         := $(call corner_libs,FF,$(CELL_VT))
export TT_LIBS         := $(call corner_libs,TT,$(CELL_VT))

# The input driver of the constraints is an RVT buffer, which is read for its
# timing only and never placed.
export SS_DRIVER_LIB   := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FF_DRIVER_LIB   := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export TT_DRIVER_LIB   := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# Small and scanless cells are kept out of every stage
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
export SLVT_MAX_PCT    := 25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_VT        := LVT
export SYNTH_LIBS      := $(call corner_libs,SS,$(SYNTH_VT))
export SYNTH_DFF_LIB   := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_BB_LIBS   := $(MACRO_LIBS) $(call corner_libs,SS,LVT)
# ABC maps for the core clock, each output loaded by four BUFx2 inputs
export ABC_CLOCK_PS    := 841.7
export ABC_DRIVER      := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     := 3.898
export TIE_HI          := TIEHIx1_ASAP7_75t_L H
export TIE_LO          := TIELOx1_ASAP7_75t_L L

SYNTH_VARS             := DESIGN DESIGN_FILES SYNTH_LIBS SYNTH_DFF_LIB SYNTH_BB_LIBS \
                          DONT_USE_CELLS ABC_CLOCK_PS ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core edges sit on a 2.16 um grid, which both the 0.27 um rows and the
# 0.048 um M4 tracks of the SRAM pins divide. Placement growth covers taps
# and repair, as measured from scan netlist to placed cells.
export SITE            := asap7sc7p5t
export CORE_UTIL_PCT   := 52
export CORE_ASPECT     := 1.5
export CORE_MARGIN     := 2.16
export CORE_GRID_Y     := 2.16
export SCAN_FLOP_FROM  := DFFHQN
export SCAN_FLOP_TO    := SDFH
export PLACE_GROWTH    := 1.12

# Outline frozen from the first routed pass, 52% of the core at 2:3
export CORE_WIDTH      := 122.418
export CORE_HEIGHT     := 183.600

FLOORPLAN_VARS         := SITE CORE_UTIL_PCT CORE_ASPECT CORE_MARGIN SCAN_FLOP_FROM SCAN_FLOP_TO \
                          PLACE_GROWTH CORE_GRID_Y CORE_WIDTH CORE_HEIGHT

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# FIFO banks on the north edge, curve banks on the south edge, bank 0 west
export MACRO_NORTH     := fakeram7_128x64
export MACRO_SOUTH     := fakeram7_256x32
export MACRO_INSET     := 5.0
export MACRO_HALO      := 2.0

MACRO_VARS             := MACRO_NORTH MACRO_SOUTH MACRO_INSET MACRO_HALO

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_WEST        := pt_in*
export PIN_EAST        := pt_out*
export PIN_SIDE_LAYERS := M4 M6
export PIN_NORTH_WEST  := s_el_* rst_n
export PIN_NORTH_MID   := clk
export PIN_NORTH_EAST  := s_bl_* axil_clk axil_rst_n s_axil_* scan_en scan_in*
export PIN_SOUTH       := m_px_* scan_out*
export PIN_TOP_LAYER   := M5
export PIN_LENGTH      := 0.4

PIN_VARS               := PIN_WEST PIN_EAST PIN_SIDE_LAYERS PIN_NORTH_WEST PIN_NORTH_MID \
                          PIN_NORTH_EAST PIN_SOUTH PIN_TOP_LAYER PIN_LENGTH

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
# Offsets give the centre of the first strap from the core edge. The M8
# pairs fill the gaps between the M6 pairs, clear of the stacks from M5.
# M8 and M9 straps over 1 um wide need 1 um of spacing.
export TAP_CELL        := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE    := 25
export RAIL_WIDTH      := 0.018
export M5_WIDTH        := 0.12
export M5_SPACING      := 0.072
export M5_PITCH        := 2.16
export M5_OFFSET       := 0.300
export M6_WIDTH        := 0.288
export M6_SPACING      := 0.096
export M6_PITCH        := 2.7
export M6_OFFSET       := 0.513
export M7_WIDTH        := 0.544
export M7_SPACING      := 0.1
export M7_PITCH        := 5.4
export M7_OFFSET       := 1.0
export M8_WIDTH        := 1.6
export M8_SPACING      := 1.0
export M8_PITCH        := 10.8
export M8_OFFSET       := 2.1
export M9_WIDTH        := 1.6
export M9_SPACING      := 1.0
export M9_PITCH        := 20.871
export M9_OFFSET       := 3.6
export M6_M7_CUT_PITCH := 0.078
export M7_M8_CUT_PITCH := 0.078
export M8_M9_CUT_PITCH := 0.114
export SRAM_M5_PITCH   := 2.16
export SRAM_M5_OFFSET  := 1.0
export SRAM_M6_WIDTH   := 0.544
export SRAM_M6_SPACING := 0.5
export SRAM_M6_PITCH   := 2.7
export SRAM_M6_OFFSET  := 0.5
export SRAM_M7_WIDTH   := 0.544
export SRAM_M7_SPACING := 0.5
export SRAM_M7_PITCH   := 2.7
export SRAM_M7_OFFSET  := 0.5
export M8_RESISTANCE   := 8.4e-3
export M9_RESISTANCE   := 8.9e-3

TAP_VARS               := TAP_CELL TAP_DISTANCE MACRO_HALO
PDN_VARS               := RAIL_WIDTH M5_WIDTH M5_SPACING M5_PITCH M5_OFFSET M6_WIDTH M6_SPACING \
                          M6_PITCH M6_OFFSET M7_WIDTH M7_SPACING M7_PITCH M7_OFFSET M8_WIDTH \
                          M8_SPACING M8_PITCH M8_OFFSET M9_WIDTH M9_SPACING M9_PITCH M9_OFFSET \
                          M6_M7_CUT_PITCH M7_M8_CUT_PITCH M8_M9_CUT_PITCH SRAM_M5_PITCH \
                          SRAM_M5_OFFSET SRAM_M6_WIDTH SRAM_M6_SPACING SRAM_M6_PITCH SRAM_M6_OFFSET \
                          SRAM_M7_WIDTH SRAM_M7_SPACING SRAM_M7_PITCH SRAM_M7_OFFSET MACRO_HALO

# Own static drop estimate on a placed database (make ir-estimate)
export IR_POWER_MW     := 50.1
export IR_MACRO_MW     := 3.0
export IR_SUPPLY       := 0.63

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains are walked north to south in strips of eight rows
export SCAN_CHAINS     := 16
export SCAN_ENABLE     := scan_en
export SCAN_IN         := scan_in
export SCAN_OUT        := scan_out
export SCAN_STRIP      := 2.16

SCAN_VARS              := SCAN_FLOP_FROM SCAN_FLOP_TO SCAN_CHAINS SCAN_ENABLE SCAN_IN SCAN_OUT \
                          SCAN_STRIP

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export PLACE_DENSITY   := 0.62
export PLACE_PAD       := 1
# Hold: run 07's worst hold path read 5.3 ps better in the flow's routed
# estimate than at sign-off, so repairs leave 8 ps. Setup: 5 ps for the
# same estimate's error on the port paths.
export SETUP_MARGIN_PS := 5
export HOLD_MARGIN_PS  := 8
export SLEW_MARGIN_PCT := 10
export CAP_MARGIN_PCT  := 10
# The pass-through nets cross the core. On run 07 one of 120 um from a
# BUFx2 at the west pin reached 334.5 ps at SS after routing, against
# 320 ps, though its estimate before routing lay inside the slew margin.
# A repeater every 80 um keeps such nets near half the limit.
export MAX_WIRE_UM     := 80
export REPORT_PATHS    := 20

PLACE_VARS             := PLACE_DENSITY PLACE_PAD DONT_USE_CELLS
REPAIR_VARS            := SETUP_MARGIN_PS DONT_USE_CELLS SLVT_MAX_PCT TIE_HI TIE_LO SLEW_MARGIN_PCT \
                          CAP_MARGIN_PCT MAX_WIRE_UM
REPORT_VARS            := REPORT_PATHS SLVT_MAX_PCT

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_WIRE_LAYER  := M5
export CTS_BUFFERS     := BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
# The axil_clk root delay: one footprint in a fast and a slow flavour, so
# that its chain can be trimmed by exchanging flavours (load.tcl)
export CTS_DELAY_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
export CTS_BALANCE_PS  := 4

CTS_VARS               := CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_CELLS CTS_BALANCE_PS \
                          SETUP_MARGIN_PS HOLD_MARGIN_PS DONT_USE_CELLS PLACE_PAD

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export SIGNAL_LAYERS   := M1-M7
export CLOCK_LAYERS    := M4-M7
export ROUTE_ADJUST    := 0.25
export DRT_ITERATIONS  := 64
export DRT_THREADS     := 12

ROUTE_VARS             := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUST DRT_ITERATIONS SETUP_MARGIN_PS \
                          HOLD_MARGIN_PS PLACE_PAD DONT_USE_CELLS SLEW_MARGIN_PCT CAP_MARGIN_PCT \
                          DRT_THREADS CTS_DELAY_CELLS MAX_WIRE_UM

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------
# Resistance of one cut in ohm, as the kit's RC settings give it
export CUT_RESISTANCE  := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
export ECO_SETUP_MARGIN_PS := 5
export ECO_HOLD_MARGIN_PS  := 8
# Cells on a net of more loads than this, or on a clock net, keep their
# master in the ECO, so that no such net is routed again
export ECO_MAX_FANOUT      := 24

ECO_VARS               := ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_MAX_FANOUT PLACE_PAD CUT_RESISTANCE

# ----------------------------------------------------------------------------
# Fill and stream-out
# ----------------------------------------------------------------------------
# Decap cells hold M1 shapes that their LEF does not show, so after routing
# they short the wires above them. Only plain fillers go in.
FILL_KINDS             := FILLERxp5 FILLER
export FILL_CELLS      := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_KINDS)))

FILL_VARS              := FILL_CELLS
GDS_VARS               := CELL_GDS LAYER_MAP TECH_LEF CELL_LEFS MACRO_LEFS MACRO_NAMES
