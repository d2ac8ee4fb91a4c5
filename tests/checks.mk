# ============================================================================
# checks.mk -- the project's own checks and the CI sequence
# ============================================================================
# Included by the Makefile, after the flow's settings and stages.

SIGNOFF_CONFIG := signoff/cortona_hdrc.toml
CI_PLACED      := $(OUT)/3_3_scan_stitch.odb
CI_CHECKS      := model-test bench-check reset-check place-check early-check floorplan-check \
                  eco1-model-test eco1-bench-check eco1-early-check eco1-mend-fault

.PHONY: test signoff $(CI_CHECKS) scan-flush layout-check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
model-test:
	python3 -m pytest -q model

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

reset-check:
	tests/reset_x/run.sh
	tests/reset_x/fault.sh

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------
# The timer warns of a name that matches nothing and of unconstrained
# endpoints without stopping, so its log is read for both.
place-check: $(CI_PLACED)
	@mkdir -p $(OUT)/reports
	CHECK_DB=$(CI_PLACED) CHECK_LEGALIZE=1 \
	  $(OPENROAD) $(SCRIPTS)/check_place.tcl 2>&1 | tee $(OUT)/reports/check_place.txt
	@if grep -E "not found|unconstrained endpoints|CHECK FAIL" $(OUT)/reports/check_place.txt; then \
	  echo "place-check: the placed block breaks its constraints, macros or supplies"; exit 1; fi

early-check: $(CI_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff-early

floorplan-check: $(CI_PLACED)
	$(ODB_PYTHON) $(FLOW_DIR)/check_floorplan.py $(CI_PLACED)
	$(MAKE) --no-print-directory check-floorplan-fault PLACED=$(CI_PLACED)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# These read the routed block as it stands and rebuild nothing. A missing
# input fails the check.
FINAL_DB      ?= $(OUT)/6_final.odb
FINAL_NETLIST ?= $(OUT)/6_final.v
OWN_CHECKS    ?= build/owncheck

.PHONY: clock-check clock-check-fault scan-flush-fault layout-check-fault

# The extracted parasitics are used when the stage wrote them beside the database
clock-check:
	@mkdir -p $(OWN_CHECKS)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(wildcard $(FINAL_DB:.odb=.spef)) \
	  $(OPENROAD) tests/clock_tree/check_clock_tree.tcl 2>&1 | tee $(OWN_CHECKS)/clock_check.log
	@grep -q "^CLOCK CHECK PASS" $(OWN_CHECKS)/clock_check.log

# Eight buffers on the clk leaf net with the most registers must fail the
# check, with one of the delayed registers as the latest sink
clock-check-fault:
	@mkdir -p $(OWN_CHECKS)
	CHECK_DB=$(FINAL_DB) FAULT_DB=$(OWN_CHECKS)/clock_delayed.odb FAULT_PINS=$(OWN_CHECKS)/clock_delayed.pins \
	  FAULT_CLOCK=clk FAULT_BUFFERS=8 $(OPENROAD) tests/clock_tree/clock_fault.tcl
	@if CHECK_DB=$(OWN_CHECKS)/clock_delayed.odb $(OPENROAD) tests/clock_tree/check_clock_tree.tcl \
	      > $(OWN_CHECKS)/clock_delayed.log 2>&1; then \
	  cat $(OWN_CHECKS)/clock_delayed.log; echo "the clock check passed a delayed leaf"; exit 1; \
	fi
	@grep -A6 "^clock " $(OWN_CHECKS)/clock_delayed.log
	@grep "^CLOCK CHECK FAIL: clk skew" $(OWN_CHECKS)/clock_delayed.log
	@sed -n "/^clk /,/^axil_clk /s/^  latest at //p" $(OWN_CHECKS)/clock_delayed.log \
	  | grep -x -F -f $(OWN_CHECKS)/clock_delayed.pins
	@echo "the clock check failed the delayed leaf, as it must"

# Eight delay buffers at the axil_clk pin must fail the balance at every
# corner. Four, enough against the former budget of 0 ps, moved the FF
# difference of run 09 by 18.5 ps, from -6.9 ps to +11.7 ps, inside the
# budget of 12 ps, so the fault no longer failed at FF.
.PHONY: clock-check-balance-fault
clock-check-balance-fault:
	@mkdir -p $(OWN_CHECKS)
	CHECK_DB=$(FINAL_DB) FAULT_DB=$(OWN_CHECKS)/clock_unbalanced.odb FAULT_CLOCK=axil_clk FAULT_BUFFERS=8 \
	  $(OPENROAD) tests/clock_tree/root_fault.tcl
	@if CHECK_DB=$(OWN_CHECKS)/clock_unbalanced.odb $(OPENROAD) tests/clock_tree/check_clock_tree.tcl \
	      > $(OWN_CHECKS)/clock_unbalanced.log 2>&1; then \
	  cat $(OWN_CHECKS)/clock_unbalanced.log; echo "the clock check passed a delayed axil_clk pin"; exit 1; \
	fi
	@sed -n "/^Mean insertion/,/^$$/p" $(OWN_CHECKS)/clock_unbalanced.log
	@for corner in SS TT FF; do \
	  grep "^CLOCK CHECK FAIL: axil_clk minus clk mean insertion is [0-9.]* ps at $$corner," \
	    $(OWN_CHECKS)/clock_unbalanced.log || exit 1; \
	done
	@echo "the clock check failed the delayed axil_clk pin at every corner, as it must"

scan-flush:
	python3 tests/scan_flush/flush.py $(FINAL_NETLIST) --out $(OWN_CHECKS)/scan_flush

# A flop with its scan input tied low must break the trace, one with its
# scan enable tied low must break the shift, and one moved to the other
# clock must split its chain's domain
scan-flush-fault:
	@mkdir -p $(OWN_CHECKS)
	@for kind in cut clock enable; do \
	  python3 tests/scan_flush/flush_fault.py $(FINAL_NETLIST) $(OWN_CHECKS)/scan_$$kind.v --kind $$kind || exit 1; \
	  if python3 tests/scan_flush/flush.py $(OWN_CHECKS)/scan_$$kind.v --out $(OWN_CHECKS)/scan_$$kind \
	       > $(OWN_CHECKS)/scan_$$kind.log 2>&1; then \
	    cat $(OWN_CHECKS)/scan_$$kind.log; echo "the flush passed a broken chain ($$kind)"; exit 1; \
	  fi; \
	done
	@grep "^SCAN FLUSH FAIL: chain .* breaks" $(OWN_CHECKS)/scan_cut.log
	@grep "^SCAN FLUSH FAIL: chain .* mixes the clocks" $(OWN_CHECKS)/scan_clock.log
	@grep "^SCAN FLUSH FAIL: the shifted patterns" $(OWN_CHECKS)/scan_enable.log
	@echo "the flush failed every broken chain, as it must"

layout-check:
	$(ODB_PYTHON) tests/layout/check_layout.py $(FINAL_DB)

# A third of the LVT cells swapped to SLVT, and a core grown by a tenth
# each way, must each fail the check
layout-check-fault:
	@mkdir -p $(OWN_CHECKS)
	@for kind in slvt core; do \
	  $(ODB_PYTHON) tests/layout/layout_fault.py $(FINAL_DB) $(OWN_CHECKS)/layout_$$kind.odb --kind $$kind || exit 1; \
	  if $(ODB_PYTHON) tests/layout/check_layout.py $(OWN_CHECKS)/layout_$$kind.odb \
	       > $(OWN_CHECKS)/layout_$$kind.log 2>&1; then \
	    cat $(OWN_CHECKS)/layout_$$kind.log; echo "the layout check passed a bad block ($$kind)"; exit 1; \
	  fi; \
	done
	@grep "^LAYOUT FAIL: SLVT share" $(OWN_CHECKS)/layout_slvt.log
	@grep "^LAYOUT FAIL: utilization" $(OWN_CHECKS)/layout_core.log
	@echo "the layout check failed both bad blocks, as it must"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
test:
	tests/run_checks.sh $(CI_CHECKS)

# The whole block from a clean checkout, the command, then the own checks,
# which run whatever the command's verdict. The released block and ECO 1
# are judged side by side, each with its own folders.
OWN_LAYOUT_CHECKS := clock-check clock-check-fault clock-check-balance-fault scan-flush scan-flush-fault layout-check \
                     layout-check-fault reset-check model-check model-check-fault abutment-check \
                     abutment-check-fault-pin abutment-check-fault-skew

.PHONY: signoff-block

signoff: $(OUT)/6_final.gds views
	$(MAKE) --no-print-directory -k -j2 signoff-block eco1-signoff

signoff-block:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D out=$(OUT) --record; verdict=$$?; \
	tests/run_checks.sh $(OWN_LAYOUT_CHECKS); checks=$$?; \
	exit $$(( verdict || checks ))
