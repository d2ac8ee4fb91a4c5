# ============================================================================
# Makefile -- cortona_hdrc implementation flow
# ============================================================================

include flow/config.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
SCRIPTS      := $(FLOW_DIR)/scripts
SCRATCH      ?= build/flow
STAMPS       := $(OUT)/stamps
LOGS         := $(OUT)/logs

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON   := openroad -python -no_splash -exit
KLAYOUT      := klayout -zz
SIGNOFF_SDC  := /opt/signoff/sdc.tcl
TCL_COMMON   := $(SCRIPTS)/load.tcl $(FUNC_SDC) $(FUNC_SCAN_SDC) $(SHIFT_SDC) $(SIGNOFF_SDC)
KIT_VARS     := TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS SS_DRIVER_LIB \
                FF_DRIVER_LIB DONT_USE_CELLS SCAN_ENABLE THREADS M8_RESISTANCE M9_RESISTANCE

.PHONY: all synth floorplan place cts route gds eco check-floorplan check-floorplan-fault picture run-script clean-flow \
        ir-estimate klayout-drc klayout-drc-fault stream-out \
        FORCE
.DELETE_ON_ERROR:

all: gds

# ----------------------------------------------------------------------------
# Stage rule: NAME, OUTPUT, INPUT FILES, SETTINGS, COMMAND
# ----------------------------------------------------------------------------
# Each stage has a stamp holding a hash of its inputs and settings. The stamp
# is rewritten only when that hash changes, and the stage runs only when its
# stamp is newer than its output.
define stage
$(STAMPS)/$(1): $(3) FORCE
	@mkdir -p $(STAMPS) $(LOGS) $(dir $(2))reports
	@python3 $(SCRIPTS)/stamp.py $$@ --files $(3) --vars $(4)

$(2): $(STAMPS)/$(1)
	@echo "== $(1)"
	@start=$$$$(date +%s) && \
	$(5) 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log >> $(LOGS)/times.txt
endef

# ----------------------------------------------------------------------------
# Synthesis and floorplan
# ----------------------------------------------------------------------------
$(eval $(call stage,synth,$(OUT)/1_synth.v, \
  $(DESIGN_FILES) $(SCRIPTS)/synth.tcl, \
  $(SYNTH_VARS), \
  yosys -q -l $(LOGS)/synth.yosys.log -c $(SCRIPTS)/synth.tcl))

$(eval $(call stage,floorplan,$(OUT)/2_1_floorplan.odb, \
  $(OUT)/1_synth.v $(SCRIPTS)/floorplan.tcl $(TCL_COMMON), \
  $(FLOORPLAN_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/floorplan.tcl))

$(eval $(call stage,macros,$(OUT)/2_2_macros.odb, \
  $(OUT)/2_1_floorplan.odb $(SCRIPTS)/macro_place.py, \
  $(MACRO_VARS), \
  $(ODB_PYTHON) $(SCRIPTS)/macro_place.py))

$(eval $(call stage,pins,$(OUT)/2_3_pins.odb, \
  $(OUT)/2_2_macros.odb $(SCRIPTS)/pin_place.py, \
  $(PIN_VARS), \
  $(ODB_PYTHON) $(SCRIPTS)/pin_place.py))

$(eval $(call stage,taps,$(OUT)/2_4_taps.odb, \
  $(OUT)/2_3_pins.odb $(SCRIPTS)/tapcell.tcl $(TCL_COMMON), \
  $(TAP_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/tapcell.tcl))

$(eval $(call stage,pdn,$(OUT)/2_5_pdn.odb, \
  $(OUT)/2_4_taps.odb $(SCRIPTS)/pdn.tcl $(TCL_COMMON), \
  $(PDN_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/pdn.tcl))

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
$(eval $(call stage,scan_swap,$(OUT)/3_1_scan_swap.odb, \
  $(OUT)/2_5_pdn.odb $(SCRIPTS)/scan_swap.py, \
  $(SCAN_VARS), \
  $(ODB_PYTHON) $(SCRIPTS)/scan_swap.py))

$(eval $(call stage,global_place,$(OUT)/3_2_global_place.odb, \
  $(OUT)/3_1_scan_swap.odb $(SCRIPTS)/global_place.tcl $(TCL_COMMON), \
  $(PLACE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/global_place.tcl))

$(eval $(call stage,scan_stitch,$(OUT)/3_3_scan_stitch.odb, \
  $(OUT)/3_2_global_place.odb $(SCRIPTS)/scan_stitch.py, \
  $(SCAN_VARS), \
  $(ODB_PYTHON) $(SCRIPTS)/scan_stitch.py))

$(eval $(call stage,repair_design,$(OUT)/3_4_repair_design.odb, \
  $(OUT)/3_3_scan_stitch.odb $(SCRIPTS)/repair_design.tcl $(TCL_COMMON), \
  $(REPAIR_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/repair_design.tcl))

$(eval $(call stage,repair_timing,$(OUT)/3_5_repair_timing.odb, \
  $(OUT)/3_4_repair_design.odb $(SCRIPTS)/repair_timing.tcl $(TCL_COMMON), \
  $(REPAIR_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/repair_timing.tcl))

$(eval $(call stage,detail_place,$(OUT)/3_6_detail_place.odb, \
  $(OUT)/3_5_repair_timing.odb $(SCRIPTS)/detail_place.tcl $(TCL_COMMON), \
  $(PLACE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/detail_place.tcl))

$(eval $(call stage,place_report,$(OUT)/reports/3_place.txt, \
  $(OUT)/3_6_detail_place.odb $(SCRIPTS)/place_report.tcl $(TCL_COMMON), \
  $(REPORT_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/place_report.tcl))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
$(eval $(call stage,cts,$(OUT)/4_1_cts.odb, \
  $(OUT)/3_6_detail_place.odb $(SCRIPTS)/cts.tcl $(TCL_COMMON), \
  $(CTS_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/cts.tcl))

$(eval $(call stage,global_route,$(OUT)/5_1_global_route.odb, \
  $(OUT)/4_1_cts.odb $(SCRIPTS)/global_route.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/global_route.tcl))

$(eval $(call stage,shift_hold,$(OUT)/5_1_shift_hold.odb, \
  $(OUT)/5_1_global_route.odb $(SCRIPTS)/shift_hold.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/shift_hold.tcl))

$(eval $(call stage,detail_route,$(OUT)/5_2_detail_route.odb, \
  $(OUT)/5_1_shift_hold.odb $(SCRIPTS)/detail_route.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/detail_route.tcl))

$(eval $(call stage,antenna,$(OUT)/5_3_antenna.odb, \
  $(OUT)/5_2_detail_route.odb $(SCRIPTS)/antenna.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/antenna.tcl))

# ECO on the routed block: extraction, then repair and routing of the
# changed nets in func and in shift mode, each in a session of its own
# that extracts its result
$(eval $(call stage,eco_extract,$(OUT)/5_3_antenna.spef, \
  $(OUT)/5_3_antenna.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/wire_shapes.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(ECO_VARS) $(KIT_VARS), \
  ECO_STEP=extract $(OPENROAD) $(SCRIPTS)/eco.tcl))

$(eval $(call stage,eco_func,$(OUT)/5_4_eco_func.odb, \
  $(OUT)/5_3_antenna.odb $(OUT)/5_3_antenna.spef $(SCRIPTS)/eco.tcl $(SCRIPTS)/wire_shapes.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(ECO_VARS) $(KIT_VARS), \
  ECO_STEP=func $(OPENROAD) $(SCRIPTS)/eco.tcl))

$(OUT)/5_4_eco_func.spef: $(OUT)/5_4_eco_func.odb ;

$(eval $(call stage,eco_shift,$(OUT)/5_5_eco.odb, \
  $(OUT)/5_4_eco_func.odb $(OUT)/5_4_eco_func.spef $(SCRIPTS)/eco.tcl $(SCRIPTS)/wire_shapes.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(ECO_VARS) $(KIT_VARS), \
  ECO_STEP=shift $(OPENROAD) $(SCRIPTS)/eco.tcl))

$(OUT)/5_5_eco.spef: $(OUT)/5_5_eco.odb ;

# The axil_clk root delay and the drivers of nets over the slew limit,
# trimmed by threshold flavour on the ECO's extraction
$(eval $(call stage,trim,$(OUT)/5_6_trim.odb, \
  $(OUT)/5_5_eco.odb $(OUT)/5_5_eco.spef $(SCRIPTS)/trim.tcl $(TCL_COMMON), \
  $(ROUTE_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/trim.tcl))

$(eval $(call stage,fill,$(OUT)/5_7_fill.odb, \
  $(OUT)/5_6_trim.odb $(SCRIPTS)/fill.tcl $(TCL_COMMON), \
  $(FILL_VARS) $(KIT_VARS), \
  $(OPENROAD) $(SCRIPTS)/fill.tcl))

$(eval $(call stage,final,$(OUT)/6_final.odb, \
  $(OUT)/5_7_fill.odb $(SCRIPTS)/final.tcl $(TCL_COMMON), \
  $(KIT_VARS) REPORT_PATHS CUT_RESISTANCE, \
  $(OPENROAD) $(SCRIPTS)/final.tcl))

$(eval $(call stage,stream,$(OUT)/6_final.gds, \
  $(OUT)/6_final.odb $(OUT)/6_final.def $(SCRIPTS)/stream.py, \
  $(GDS_VARS), \
  $(KLAYOUT) -r $(SCRIPTS)/stream.py -rd out=$(OUT)))

$(OUT)/6_final.def $(OUT)/6_final.v: $(OUT)/6_final.odb ;

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_5_pdn.odb
place: $(OUT)/3_6_detail_place.odb $(OUT)/reports/3_place.txt
cts: $(OUT)/4_1_cts.odb
route: $(OUT)/5_2_detail_route.odb
gds: $(OUT)/6_final.gds
eco: $(OUT)/5_5_eco.odb

# The checks read the placed database as it stands, and rebuild nothing
PLACED := $(OUT)/3_6_detail_place.odb

check-floorplan:
	$(ODB_PYTHON) $(FLOW_DIR)/check_floorplan.py $(PLACED)

# A placed database with one macro moved off its edge must fail the check
check-floorplan-fault:
	@mkdir -p $(SCRATCH)
	$(ODB_PYTHON) $(SCRIPTS)/floorplan_fault.py $(PLACED) $(SCRATCH)/macro_moved.odb
	@if $(ODB_PYTHON) $(FLOW_DIR)/check_floorplan.py $(SCRATCH)/macro_moved.odb \
	      > $(SCRATCH)/macro_moved.log 2>&1; then \
	  cat $(SCRATCH)/macro_moved.log; echo "check_floorplan passed a moved macro"; exit 1; \
	fi
	@grep "FAIL macro" $(SCRATCH)/macro_moved.log
	@echo "check_floorplan failed the moved macro, as it must"

# The committed pictures of the routed block
PICTURE        ?= runs/layout.png
PICTURE_GRID   ?= runs/supply_grid.png
PICTURE_DB     ?= $(OUT)/6_final.odb
PICTURE_HEIGHT ?= 800

picture:
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE) PICTURE_DB=$(PICTURE_DB) PICTURE_HEIGHT=$(PICTURE_HEIGHT) \
	  $(OPENROAD) $(SCRIPTS)/picture.tcl

.PHONY: picture-grid
picture-grid:
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE_GRID) PICTURE_DB=$(PICTURE_DB) PICTURE_HEIGHT=$(PICTURE_HEIGHT) \
	  $(OPENROAD) $(SCRIPTS)/picture_grid.tcl

# Own static drop estimate of the grid settings on a placed database
IR_DB     ?= $(OUT)/3_6_detail_place.odb
IR_OUT    ?= build/ir_estimate
IR_REGRID ?= 1
IR_IDEAL  ?=

ir-estimate:
	@mkdir -p $(IR_OUT)
	IR_DB=$(IR_DB) IR_OUT=$(IR_OUT) IR_REGRID=$(IR_REGRID) IR_IDEAL="$(IR_IDEAL)" \
	  $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl 2>&1 | tee $(IR_OUT)/ir_estimate.log

# Whole-die run of the flow's KLayout deck. Read as one hierarchical or
# flat tile, the die took hours and stalled on one rule, so the die is cut
# into windows with a halo, the deck runs unchanged on each, and each
# marker counts once, for the window whose core holds its centre. A rule
# that fires counts as one that stock blocks also break only if sign-off's
# drc of the same GDS listed it so (its violations.txt); any other fails.
DRC_GDS     ?= $(OUT)/6_final.gds
DRC_OUT     ?= build/klayout_drc
DRC_NX      ?= 6
DRC_NY      ?= 9
DRC_HALO    ?= 2
DRC_JOBS    ?= 5
DRC_STOCK   ?= build/signoff/cortona_hdrc/drc/violations.txt

klayout-drc:
	rm -rf $(DRC_OUT)
	$(KLAYOUT) -r $(SCRIPTS)/drc_clip.py -rd gds=$(abspath $(DRC_GDS)) -rd out=$(abspath $(DRC_OUT)) \
	  -rd nx=$(DRC_NX) -rd ny=$(DRC_NY) -rd halo=$(DRC_HALO)
	python3 $(SCRIPTS)/drc_windows.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --dir $(DRC_OUT) \
	  --jobs $(DRC_JOBS) --stock $(DRC_STOCK) | tee $(DRC_OUT)/summary.txt

# One window of 4 x 4 um with an M2 wire drawn 10 nm wide must fail the
# check on M2.W.1
DRC_FAULT_OUT ?= build/klayout_drc_fault

klayout-drc-fault:
	rm -rf $(DRC_FAULT_OUT)
	$(KLAYOUT) -r $(SCRIPTS)/drc_clip.py -rd gds=$(abspath $(DRC_GDS)) -rd out=$(abspath $(DRC_FAULT_OUT)) \
	  -rd nx=1 -rd ny=1 -rd halo=1 -rd window=60,90,64,94 -rd fault=1
	@if python3 $(SCRIPTS)/drc_windows.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --dir $(DRC_FAULT_OUT) \
	      --jobs 1 --stock $(DRC_STOCK) > $(DRC_FAULT_OUT)/summary.txt 2>&1; then \
	  cat $(DRC_FAULT_OUT)/summary.txt; echo "the whole-die check passed a window with a narrow M2 wire"; exit 1; \
	fi
	@grep "^FAIL M2.W.1" $(DRC_FAULT_OUT)/summary.txt
	@echo "the whole-die check failed the narrow M2 wire, as it must"

stream-out:
	$(KLAYOUT) -r $(SCRIPTS)/stream.py -rd out=$(OUT)

# Any OpenROAD script under the flow's settings, for inspection
run-script:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(OUT)

FORCE:
include tests/checks.mk
include tests/views.mk
include eco/eco1/eco1.mk
