# =============================================================================
# Makefile  -  build, check and sign off dibang_rwv
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/dibang_rwv.toml
ECO_CONFIG     = signoff/dibang_rwv_eco.toml
SIGNOFF_OUT    = build/signoff

include tools/flow.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/views.mk
include tools/eco.mk
include tools/trial.mk
include tools/estimate.mk
include tools/unit.mk

.PHONY: help
help:
	@echo "make test        what CI runs: model tests, bench, coverage and mutants, placement, checks"
	@echo "make model       protocol models (outside CI)"
	@echo "make synth       synthesis"
	@echo "make place       floorplan to detailed placement, with DEF files and a picture"
	@echo "make scan-shift  flush every scan chain of the routed netlist"
	@echo "make signoff     layout, scan shift and views from a clean checkout, then the whole sign-off"
	@echo "make signoff-record  renew runs/signoff.csv from the checks in RECORD_CHECKS"
	@echo "make release     four-state runs, then make signoff with the release bars"
	@echo "make ir-coarse   power and IR drop of the release layout with the feed at twice its pitch"
	@echo "make power-window  release 1.2 workload power over the sustained traffic, at 8, 12 and 16 pairs per track"
	@echo "make readme-picture, make pin-table  README picture and pin table of the release layout"
	@echo "make views       hand-off views of the routed layout in build/views, checked"
	@echo "make released-views, make dropin-check  views of an earlier release, and release 1.1's abstract against the ECO's"
	@echo "make models-compare  release 1.1's timing models against the ECO's, arc by arc"
	@echo "make models-case     the same comparison on a damaged model, which must fail on exactly the planted items"
	@echo "make eco-layout  release 1.2: patched RTL and bench, synthesis, and the ECO stages on the release 1.1 layout"
	@echo "make eco-signoff-record  renew the ECO's rows of runs/signoff.csv"
	@echo "make eco-wrap    four-state run of the WARN_PAIRS wrap on the patched RTL (about 10 minutes)"
	@echo "make trial-135   speed trial at 135 MHz through global route, on a constraints copy in build/trial135"
	@echo "make estimate-compare  the flow's timing estimates of the release 1.2 layout against sign-off, by class"
	@echo "make estimate-case     the same comparison on damaged inputs, which must fail on exactly the planted items"
	@echo "make bench-135   both benches with clk_core at 7.407 ns, on configuration copies in build/bench135"

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
.PHONY: model model-test

model:
	model/protocol/run.sh

model-test:
	python3 -m pytest -q model/tests

# -----------------------------------------------------------------------------
# Sign-off groups
# -----------------------------------------------------------------------------
.PHONY: lock bench-signoff early

lock:
	signoff lock

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: place-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/ci/results/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Bench at the 135 MHz speed grade
# -----------------------------------------------------------------------------
# Both configurations are copied under build/ with clk_core at 7.407 ns and
# the read clocks at 2.94 core periods, and their benches run on the RTL of
# release 1.1 and release 1.2.
SPEED_PERIOD = 7.407
SPEED_BUILD  = build/bench135

.PHONY: bench-135

# Both configurations run side by side, and either failing fails the target.
bench-135: eco-sources
	python3 scripts/speed_grade_configs.py --period $(SPEED_PERIOD) --out $(SPEED_BUILD)
	signoff run $(SPEED_BUILD)/dibang_rwv.toml --only design,bench --out $(SIGNOFF_OUT)/bench135 \
	    > $(SPEED_BUILD)/bench135.log 2>&1 & base=$$!; \
	signoff run $(SPEED_BUILD)/dibang_rwv_eco.toml --only design,bench --out $(SIGNOFF_OUT)/bench135_eco \
	    > $(SPEED_BUILD)/bench135_eco.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	tail -n 4 $(SPEED_BUILD)/bench135.log $(SPEED_BUILD)/bench135_eco.log; \
	exit $$status

# -----------------------------------------------------------------------------
# Release build and sign-off
# -----------------------------------------------------------------------------
# Synthesis and the layout are made afresh from the committed files, the scan
# chains are flushed and the hand-off views written, then the whole sign-off
# runs on the result. Its record check compares the main figures with
# runs/signoff.csv, which only signoff-record writes.
.PHONY: signoff signoff-layout signoff-record release

SIGNOFF_FLAGS ?=

signoff-layout:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/signoff
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout LAYOUT_RUN=signoff
	python3 scripts/power_sources.py $(FLOW_BUILD)/signoff/results/6_final.def > signoff/power_sources.toml

# Release 1.1 is the base that the ECO of release 1.2 starts from. Both are
# built, and both configurations are run.
signoff: signoff-layout
	$(MAKE) --no-print-directory scan-shift views pin-table
	$(MAKE) --no-print-directory eco-layout eco-reports eco-scan-shift eco-views readme-picture
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dibang_rwv
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dibang_rwv_eco

.PHONY: eco-scan-shift eco-views eco-signoff-record eco-wrap

# The wrap of WARN_PAIRS takes 65,536 counted pairs, too long for the sign-off
# bench, so it is a four-state run of its own.
eco-wrap: eco-sources
	$(MAKE) --no-print-directory sim-four-state SIM_TESTS=margin_wrap SIM_BUILD=build/sim_eco_wrap \
	    RTL_SOURCES="$(ECO_RTL_SOURCES)" TB_SOURCES="$(addprefix $(ECO_SRC)/,$(TB_SOURCES))"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_REPORT=$(ECO_STAGES)/scan_chains.rpt SCAN_RUN=eco

eco-views:
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_RESULTS) VIEWS_DIR=build/eco/views

# Renews the record from the checks whose figures a change has moved, on the
# layout already built. Run it only after such a change, and commit
# runs/signoff.csv with the reason.
RECORD_CHECKS ?= bench,size,placement,routing,power,slack,constrained,exceptions

signoff-record:
	signoff run $(SIGNOFF_CONFIG) --only $(RECORD_CHECKS) --record --out $(SIGNOFF_OUT)/record

eco-signoff-record:
	signoff run $(ECO_CONFIG) --only $(RECORD_CHECKS),frozen --record --out $(SIGNOFF_OUT)/eco_record

# Workload power over the sustained traffic only, on the release 1.2 layout,
# for the run as it is and two longer ones. The copies live under build/, so
# the released configuration keeps its whole-run figure and goal.
WINDOW_PAIRS ?= 8 12 16
WINDOW_DIR    = build/power_window
WINDOW_CORES ?= 1

.PHONY: power-window
power-window: eco-sources
	python3 scripts/power_window.py configs --config $(ECO_CONFIG) --pairs $(WINDOW_PAIRS) --out $(WINDOW_DIR)
	set -o pipefail; \
	for pairs in $(WINDOW_PAIRS); do \
	    signoff run $(WINDOW_DIR)/window_p$$pairs.toml --only power -j $(WINDOW_CORES) \
	        --out $(SIGNOFF_OUT)/window_p$$pairs > $(WINDOW_DIR)/window_p$$pairs.log 2>&1 & \
	done; \
	wait; \
	python3 scripts/power_window.py summary \
	    $(foreach pairs,$(WINDOW_PAIRS),$(pairs)=$(SIGNOFF_OUT)/window_p$(pairs)/report.json) \
	    | tee $(WINDOW_DIR)/summary.txt

# Release: every bench run in four states on the RTL, then the whole flow,
# scan shift, views and sign-off with the release bars, and the abstract
# against that of the last release.
RELEASE_TESTS = workload restart instep errors resets ringreset backpressure xcheck testclock intake
ECO_TESTS     = margin margin_resets

release:
	$(MAKE) --no-print-directory sim-four-state SIM_TESTS="$(RELEASE_TESTS)" SIM_BUILD=build/sim_release
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory sim-four-state SIM_TESTS="$(RELEASE_TESTS) $(ECO_TESTS)" SIM_BUILD=build/sim_eco \
	    RTL_SOURCES="$(ECO_RTL_SOURCES)" TB_SOURCES="$(addprefix $(ECO_SRC)/,$(TB_SOURCES))"
	$(MAKE) --no-print-directory eco-wrap
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory dropin-check

# -----------------------------------------------------------------------------
# Drop-in against the last release
# -----------------------------------------------------------------------------
# A release keeps the outline, pins, supply straps and obstructions of the one
# before, so its abstract is compared with the released one. Release 1.1 is
# the base that make builds, and release 1.2 its ECO. released-views builds
# an earlier release from its tag in a worktree of its own.
RELEASED_TAG ?= release-1.0
RELEASED_DIR  = build/$(RELEASED_TAG)
DROPIN_OLD   ?= build/views/dibang_rwv.lef
DROPIN_NEW   ?= build/eco/views/dibang_rwv.lef
DROPIN_CASE_FAILS = pin_names pin_shapes obstructions
.PHONY: released-views dropin-check dropin-case

released-views:
	test -d $(RELEASED_DIR) || git worktree add --detach $(RELEASED_DIR) $(RELEASED_TAG)
	$(MAKE) -C $(RELEASED_DIR) --no-print-directory signoff-layout views

dropin-check:
	python3 scripts/compare_lef.py $(DROPIN_OLD) $(DROPIN_NEW)

# The comparison must fail on a damaged copy, on exactly the planted items.
dropin-case:
	mkdir -p build/dropin_case
	tests/cases/lef_bad/damage.sh $(DROPIN_OLD) build/dropin_case/dibang_rwv.lef
	! python3 scripts/compare_lef.py $(DROPIN_OLD) build/dropin_case/dibang_rwv.lef > build/dropin_case/compare.log
	cat build/dropin_case/compare.log
	failed="$$(awk '$$1 == "FAIL" && $$2 != "lef" { print $$2 }' build/dropin_case/compare.log | sort)"; \
	planted="$$(printf '%s\n' $(DROPIN_CASE_FAILS) | sort)"; \
	test "$$failed" = "$$planted" || { echo "dropin-case: failed items differ from the planted faults"; exit 1; }

# -----------------------------------------------------------------------------
# Timing models against the last release
# -----------------------------------------------------------------------------
# Every pin, arc and table value of each mode and corner is compared. A value
# beyond the tolerance passes only as a move listed, with its reason, in the
# file of expected moves.
MODELS_OLD           ?= build/views
MODELS_NEW           ?= build/eco/views
MODELS_TOLERANCE     ?= 0.005
MODELS_CAP_TOLERANCE ?= 0.0005
MODELS_EXPECTED       = tests/cases/models_expected.txt
MODELS_COMPARE        = python3 scripts/compare_models.py --tolerance $(MODELS_TOLERANCE) \
                        --cap-tolerance $(MODELS_CAP_TOLERANCE)
MODELS_CASE_DIR       = build/models_case
MODELS_CASE_FAILS     = func/slow:parse:dibang_rwv_slow.lib \
                        func/slow:pin_only_old:ring_out_data[3] \
                        func/slow:arc_only_old:fmt_rec_ready/clk_core:hold_rising \
                        func/slow:value:fmt_rec_valid/clk_core:rising_edge/cell_rise
MODELS_CASE_ROW_FAILS = -:expected:models_expected.txt
.PHONY: models-compare models-case

models-compare:
	mkdir -p build/models
	$(MODELS_COMPARE) --expected $(MODELS_EXPECTED) $(MODELS_OLD) $(MODELS_NEW) > build/models/compare.log; \
	status=$$?; cat build/models/compare.log; exit $$status

# The comparison must fail on a damaged copy of the older models, on exactly
# the planted items, and on exactly the unreadable row of a damaged copy of
# the expected moves.
models-case:
	tests/cases/models_bad/damage.sh $(MODELS_OLD) $(MODELS_CASE_DIR) $(MODELS_EXPECTED)
	! $(MODELS_COMPARE) --expected $(MODELS_EXPECTED) $(MODELS_OLD) $(MODELS_CASE_DIR) \
	    > $(MODELS_CASE_DIR)/compare.log 2>&1
	! $(MODELS_COMPARE) --expected $(MODELS_CASE_DIR)/models_expected.txt $(MODELS_OLD) $(MODELS_OLD) \
	    > $(MODELS_CASE_DIR)/rows.log 2>&1
	grep "^FAIL" $(MODELS_CASE_DIR)/compare.log $(MODELS_CASE_DIR)/rows.log
	set -f; for log in compare rows; do \
	    case $$log in compare) planted="$(MODELS_CASE_FAILS)";; rows) planted="$(MODELS_CASE_ROW_FAILS)";; esac; \
	    failed="$$(awk '$$1 == "FAIL" && $$2 != "models" && $$3 != "summary" { print $$2 ":" $$3 ":" $$4 }' \
	        $(MODELS_CASE_DIR)/$$log.log | sort)"; \
	    test "$$failed" = "$$(printf '%s\n' $$planted | sort)" || \
	        { echo "models-case: failed items of $$log.log differ from the planted faults"; exit 1; }; \
	done

# README picture of the release layout
README_PICTURE = build/readme/layout.png
.PHONY: readme-picture

readme-picture:
	python3 scripts/readme_picture.py --def $(ECO_RESULTS)/6_final.def --out $(README_PICTURE)

# Power and IR drop of the release layout with the chip's TopMetal2 pairs at
# twice the pitch that the committed feed points assume.
IR_COARSE_PITCH  = 200
IR_COARSE_CORES ?= 4

.PHONY: ir-coarse pin-table

ir-coarse:
	python3 scripts/power_sources.py --pitch $(IR_COARSE_PITCH) $(FLOW_BUILD)/signoff/results/6_final.def \
	    > signoff/power_sources_coarse.toml.tmp
	mv signoff/power_sources_coarse.toml.tmp signoff/power_sources_coarse.toml
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(IR_COARSE_CORES) \
	    -D power_sources=signoff/power_sources_coarse.toml --out $(SIGNOFF_OUT)/ir_coarse

# Pin table of the integration notes, from the release layout
pin-table:
	python3 scripts/pin_table.py $(FLOW_BUILD)/signoff/results/6_final.def > doc/integration_pins.rst.tmp
	mv doc/integration_pins.rst.tmp doc/integration_pins.rst

# -----------------------------------------------------------------------------
# Speed trial
# -----------------------------------------------------------------------------
# The constraints copy must stop on a release SDC whose clock line it cannot
# find, and on a port delay written as a share of a period.
TRIAL_CONSTRAINTS_CASE = build/trial_constraints_case
.PHONY: trial-constraints-case

trial-constraints-case:
	rm -rf $(TRIAL_CONSTRAINTS_CASE)
	mkdir -p $(TRIAL_CONSTRAINTS_CASE)/clock $(TRIAL_CONSTRAINTS_CASE)/delay
	cp -r constraints flow $(TRIAL_CONSTRAINTS_CASE)/clock/
	cp -r constraints flow $(TRIAL_CONSTRAINTS_CASE)/delay/
	sed -i 's/-period  8.333/-period  8.000/' $(TRIAL_CONSTRAINTS_CASE)/clock/constraints/dibang_rwv.sdc
	sed -i 's/-max 3.3 $$fmt_inputs/-max [expr {0.396 * 8.333}] $$fmt_inputs/' \
	    $(TRIAL_CONSTRAINTS_CASE)/delay/constraints/dibang_rwv.sdc
	for case in clock delay; do \
	    ! python3 scripts/trial_constraints.py --source $(TRIAL_CONSTRAINTS_CASE)/$$case \
	        --out $(TRIAL_CONSTRAINTS_CASE)/$$case/out 2> $(TRIAL_CONSTRAINTS_CASE)/$$case.log || exit 1; \
	    cat $(TRIAL_CONSTRAINTS_CASE)/$$case.log; \
	done
	grep -q "0 lines match .*clk_core" $(TRIAL_CONSTRAINTS_CASE)/clock.log
	grep -q "derives a delay from a period" $(TRIAL_CONSTRAINTS_CASE)/delay.log

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
.PHONY: test
test:
	scripts/run_ci_checks.sh
