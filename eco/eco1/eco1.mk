# ============================================================================
# eco1.mk -- ECO 1, narrow-range output, on the released routed block
# ============================================================================
# Included by the Makefile after the flow's stages. The released stages keep
# their scripts, settings and outputs; this file only reads the released
# database and netlist.

ECO1_DIR     := eco/eco1
ECO1_SRC     := build/eco1/src
ECO1_OUT     := build/cortona_hdrc_eco1
ECO1_DESIGN  := build/eco1/cortona_hdrc_eco1.json
ECO1_CONFIG  := signoff/cortona_hdrc_eco1.toml
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/model.patch $(ECO1_DIR)/bench.patch
ECO1_RESYNC  := resync_lockstep resync_lead
ECO1_CASES   := narrow commit core_reset $(ECO1_RESYNC)
ECO1_FAULT   := build/eco1_mend_fault
ECO1_FILES   := $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))
RELEASED_SRC := $(DESIGN_FILES) $(wildcard rtl/macros/*.sv) tb/cortona_hdrc_tb.sv design.json \
                $(wildcard model/*.py) $(wildcard tests/cases/*.hex) $(wildcard tests/reset_x/*) \
                $(wildcard tests/models/*)

.PHONY: eco1 eco1-src eco1-gds eco1-views eco1-views-commit eco1-signoff eco1-reset-check eco1-model-test \
        eco1-bench-check eco1-early-check eco1-mend-fault

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The released RTL, model, bench, cases and four-state check are copied, the
# patches applied, and the cases that the change touches written again by
# the patched model. The sign-off description names the copy's files from
# the project's root.
$(ECO1_SRC)/.stamp: $(ECO1_PATCHES) $(RELEASED_SRC) FORCE
	@mkdir -p $(ECO1_SRC)
	@python3 $(SCRIPTS)/stamp.py $@ --files $(ECO1_PATCHES) $(RELEASED_SRC)

$(ECO1_SRC)/.done: $(ECO1_SRC)/.stamp
	rm -rf $(ECO1_SRC).tmp && mkdir -p $(ECO1_SRC).tmp/tests
	cp -r rtl tb model design.json $(ECO1_SRC).tmp/
	cp -r tests/cases tests/reset_x tests/models $(ECO1_SRC).tmp/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC).tmp < $$patch || exit 1; done
	cd $(ECO1_SRC).tmp && for case in $(ECO1_CASES); do python3 model/make_cases.py $$case || exit 1; done
	python3 $(ECO1_DIR)/design_json.py $(ECO1_SRC).tmp/design.json $(ECO1_SRC) > $(ECO1_DESIGN).tmp
	rm -rf $(ECO1_SRC)/* && cp -r $(ECO1_SRC).tmp/* $(ECO1_SRC)/ && rm -rf $(ECO1_SRC).tmp
	mv $(ECO1_DESIGN).tmp $(ECO1_DESIGN)
	touch $@

$(ECO1_FILES) $(ECO1_DESIGN): $(ECO1_SRC)/.done ;

eco1-src: $(ECO1_SRC)/.done

# ----------------------------------------------------------------------------
# Stages on the released database
# ----------------------------------------------------------------------------
ifneq ($(ECO1_OUT),$(OUT))
# The stage rule of the flow, with the ECO's own stamps and logs. A sub-make
# that views or checks the ECO's folder as OUT needs none of them.
RELEASED_STAMPS := $(STAMPS)
RELEASED_LOGS   := $(LOGS)
STAMPS          := $(ECO1_OUT)/stamps
LOGS            := $(ECO1_OUT)/logs
ECO1_ENV        := OUT=$(ECO1_OUT)

export PATCH_LIBS     := $(SYNTH_LIBS)
export PATCH_PREFIX   := eco1_
export PATCH_PATTERNS := 131072
PATCH_VARS            := PATCH_LIBS PATCH_PREFIX PATCH_PATTERNS SCAN_FLOP_FROM SCAN_FLOP_TO

# The repair on the extraction agreed with sign-off within a tenth of a
# picosecond on the released block (run 18), so the ECO's hold margin is
# 5 ps in place of 8. The released block's worst hold slack, 6.9 ps at FF,
# then stays out of the repair, which keeps to the new logic.
export PATCH_SETUP_MARGIN_PS := 5
export PATCH_HOLD_MARGIN_PS  := 5
REPAIR_PATCH_VARS            := $(ROUTE_VARS) CUT_RESISTANCE PATCH_SETUP_MARGIN_PS PATCH_HOLD_MARGIN_PS

$(eval $(call stage,eco1_synth,$(ECO1_OUT)/1_synth.v, \
  $(ECO1_FILES) $(SCRIPTS)/synth.tcl, \
  $(filter-out DESIGN_FILES,$(SYNTH_VARS)), \
  $(ECO1_ENV) DESIGN_FILES="$(ECO1_FILES)" yosys -q -l $(LOGS)/synth.yosys.log -c $(SCRIPTS)/synth.tcl))

$(eval $(call stage,eco1_patch,$(ECO1_OUT)/5_1_patch.odb, \
  $(OUT)/6_final.odb $(OUT)/1_synth.v $(ECO1_OUT)/1_synth.v $(SCRIPTS)/patch_cones.py, \
  $(PATCH_VARS), \
  $(ECO1_ENV) PATCH_START_DB=$(OUT)/6_final.odb PATCH_OLD_NETLIST=$(OUT)/1_synth.v \
    PATCH_NEW_NETLIST=$(ECO1_OUT)/1_synth.v $(ODB_PYTHON) $(SCRIPTS)/patch_cones.py))

$(eval $(call stage,eco1_place,$(ECO1_OUT)/5_2_route.odb, \
  $(ECO1_OUT)/5_1_patch.odb $(SCRIPTS)/patch_route.tcl $(SCRIPTS)/patch_report.tcl $(TCL_COMMON), \
  $(REPAIR_PATCH_VARS) $(KIT_VARS), \
  $(ECO1_ENV) PATCH_STEP=place $(OPENROAD) $(SCRIPTS)/patch_route.tcl))

$(ECO1_OUT)/5_2_route.spef: $(ECO1_OUT)/5_2_route.odb ;

$(eval $(call stage,eco1_func,$(ECO1_OUT)/5_3_repair_func.odb, \
  $(ECO1_OUT)/5_2_route.odb $(ECO1_OUT)/5_2_route.spef $(SCRIPTS)/patch_route.tcl $(SCRIPTS)/patch_report.tcl \
  $(SCRIPTS)/patch_repair.tcl \
  $(TCL_COMMON), \
  $(REPAIR_PATCH_VARS) $(KIT_VARS), \
  $(ECO1_ENV) PATCH_STEP=func $(OPENROAD) $(SCRIPTS)/patch_route.tcl))

$(ECO1_OUT)/5_3_repair_func.spef: $(ECO1_OUT)/5_3_repair_func.odb ;

$(eval $(call stage,eco1_func2,$(ECO1_OUT)/5_3_repair_func2.odb, \
  $(ECO1_OUT)/5_3_repair_func.odb $(ECO1_OUT)/5_3_repair_func.spef $(SCRIPTS)/patch_route.tcl $(SCRIPTS)/patch_report.tcl \
  $(SCRIPTS)/patch_repair.tcl $(TCL_COMMON), \
  $(REPAIR_PATCH_VARS) $(KIT_VARS), \
  $(ECO1_ENV) PATCH_STEP=func2 $(OPENROAD) $(SCRIPTS)/patch_route.tcl))

$(ECO1_OUT)/5_3_repair_func2.spef: $(ECO1_OUT)/5_3_repair_func2.odb ;

$(eval $(call stage,eco1_shift,$(ECO1_OUT)/5_4_repair_shift.odb, \
  $(ECO1_OUT)/5_3_repair_func2.odb $(ECO1_OUT)/5_3_repair_func2.spef $(SCRIPTS)/patch_route.tcl $(SCRIPTS)/patch_report.tcl \
  $(SCRIPTS)/patch_repair.tcl $(TCL_COMMON), \
  $(REPAIR_PATCH_VARS) $(KIT_VARS), \
  $(ECO1_ENV) PATCH_STEP=shift $(OPENROAD) $(SCRIPTS)/patch_route.tcl))

$(ECO1_OUT)/5_4_repair_shift.spef: $(ECO1_OUT)/5_4_repair_shift.odb ;

$(eval $(call stage,eco1_trim,$(ECO1_OUT)/5_5_trim.odb, \
  $(ECO1_OUT)/5_4_repair_shift.odb $(ECO1_OUT)/5_4_repair_shift.spef $(SCRIPTS)/patch_trim.tcl $(SCRIPTS)/patch_report.tcl \
  $(TCL_COMMON), \
  $(REPAIR_PATCH_VARS) $(KIT_VARS), \
  $(ECO1_ENV) $(OPENROAD) $(SCRIPTS)/patch_trim.tcl))

$(eval $(call stage,eco1_fill,$(ECO1_OUT)/5_7_fill.odb, \
  $(ECO1_OUT)/5_5_trim.odb $(SCRIPTS)/patch_route.tcl $(SCRIPTS)/patch_report.tcl $(TCL_COMMON), \
  $(FILL_VARS) $(KIT_VARS), \
  $(ECO1_ENV) PATCH_STEP=fill $(OPENROAD) $(SCRIPTS)/patch_route.tcl))

$(eval $(call stage,eco1_final,$(ECO1_OUT)/6_final.odb, \
  $(ECO1_OUT)/5_7_fill.odb $(SCRIPTS)/final.tcl $(TCL_COMMON), \
  $(KIT_VARS) REPORT_PATHS CUT_RESISTANCE, \
  $(ECO1_ENV) $(OPENROAD) $(SCRIPTS)/final.tcl))

$(eval $(call stage,eco1_stream,$(ECO1_OUT)/6_final.gds, \
  $(ECO1_OUT)/6_final.odb $(ECO1_OUT)/6_final.def $(SCRIPTS)/stream.py, \
  $(GDS_VARS), \
  $(KLAYOUT) -r $(SCRIPTS)/stream.py -rd out=$(ECO1_OUT)))

$(ECO1_OUT)/6_final.def $(ECO1_OUT)/6_final.v: $(ECO1_OUT)/6_final.odb ;

STAMPS := $(RELEASED_STAMPS)
LOGS   := $(RELEASED_LOGS)
endif

eco1-gds: $(ECO1_OUT)/6_final.gds

# ----------------------------------------------------------------------------
# Views, sign-off and own checks of the ECO's block
# ----------------------------------------------------------------------------
# The flow's view, check and sign-off rules, run on the ECO's folder. Its
# committed views stand in views/eco1, apart from the released block's.
# The view folder and database are exported by the flow, so a sub-make
# would inherit the released ones unless they are named here.
ECO1_OVERRIDES  := OUT=$(ECO1_OUT) VIEWS_DIR=$(ECO1_OUT)/views VIEWS_DB=$(ECO1_OUT)/6_final.odb \
                   VIEWS_COMMITTED=views/eco1 MODEL_LIBS=views/eco1 \
                   SIGNOFF_CONFIG=$(ECO1_CONFIG) OWN_CHECKS=build/owncheck_eco1 SCRATCH=build/flow_eco1 \
                   PLACED=$(ECO1_OUT)/6_final.odb
ECO1_OWN_CHECKS := clock-check scan-flush layout-check check-floorplan model-check abutment-check \
                   eco1-reset-check

eco1-views: eco1-gds
	$(MAKE) --no-print-directory $(ECO1_OVERRIDES) views

eco1-views-commit: eco1-views
	$(MAKE) --no-print-directory $(ECO1_OVERRIDES) views-commit

# The copy's own four-state check runs on the copy, from the copy's root
eco1-reset-check: $(ECO1_SRC)/.done
	$(ECO1_SRC)/tests/reset_x/run.sh . $(abspath build/reset_x_eco1)

# The resync runs of the bench and the four-state check, with the ECO's
# bench and model on the released RTL, must each fail
eco1-mend-fault:
	eco/eco1/mend_fault.sh $(ECO1_FAULT) $(ECO1_RESYNC)

eco1-model-test: $(ECO1_SRC)/.done
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model

eco1-bench-check: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

eco1-early-check: $(ECO1_OUT)/1_synth.v
	signoff run $(ECO1_CONFIG) --early $(ECO1_OUT)/1_synth.v --out build/signoff-eco1-early

eco1-signoff: eco1-views
	signoff run $(ECO1_CONFIG) -j $(THREADS) -D out=$(ECO1_OUT) --record; verdict=$$?; \
	MAKEFLAGS="$(ECO1_OVERRIDES)" CHECK_LOGS=build/checks_eco1 tests/run_checks.sh $(ECO1_OWN_CHECKS); checks=$$?; \
	exit $$(( verdict || checks ))

eco1: eco1-gds
