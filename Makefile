# =============================================================================
# Makefile  -  build, check and sign off dibang_rwv
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/dibang_rwv.toml
SIGNOFF_OUT    = build/signoff

# An SRAM clock lead up to 0.016 ns above its planned 0.2 to 0.3 ns window is
# a listed miss, because the free clock branches near each SRAM lie about
# 0.15 ns apart and leave bank 1 at 0.316 ns (run layout_21). A larger lead, a
# lead below the window and every other failed clock check stop the layout.
export CLOCK_LISTED_MISSES = sram_lead:0.016

include tools/flow.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/views.mk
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
	@echo "make ir-coarse   power and IR drop of the release layout with the feed at twice its pitch"
	@echo "make readme-picture, make pin-table  README picture and pin table of the release layout"
	@echo "make release     four-state runs, then make signoff with the release bars, and the drop-in check"
	@echo "make engines     bench runs in four states with 9, 12 and 16 syndrome engines"
	@echo "make engines-case, make engines-judge-case  the same on a damaged copy and on bad logs, which must fail"
	@echo "make power-whole workload power over the whole workload run, beside the goal's sustained window"
	@echo "make power-window  workload power over the sustained window at 8, 12 and 16 pairs per track"
	@echo "make release-1.2  release 1.2 rebuilt from its tag in build/release-1.2, to its final DEF (outside CI)"
	@echo "make dropin-check, make models-compare  abstract and timing models against those of release 1.2"
	@echo "make models-case, make dropin-case  the same comparisons on damaged inputs, which must fail as planted"
	@echo "make estimate-compare, make estimate-case  the flow's timing estimates against sign-off, by class"
	@echo "make views       hand-off views of the routed layout in build/views, checked"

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

signoff: signoff-layout
	$(MAKE) --no-print-directory scan-shift views pin-table readme-picture
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dibang_rwv

.PHONY: margin-wrap

# The wrap of WARN_PAIRS takes 65,536 counted pairs, too long for the sign-off
# bench, so it is a four-state run of its own.
margin-wrap:
	$(MAKE) --no-print-directory sim-four-state SIM_TESTS=margin_wrap SIM_BUILD=build/sim_wrap

# Renews the record from the checks whose figures a change has moved, on the
# layout already built. Run it only after such a change, and commit
# runs/signoff.csv with the reason.
RECORD_CHECKS ?= bench,size,placement,routing,power,slack,constrained,exceptions

signoff-record:
	signoff run $(SIGNOFF_CONFIG) --only $(RECORD_CHECKS) --record --out $(SIGNOFF_OUT)/record

# The power goal is taken over the workload run's sustained traffic. The
# whole run is measured beside it on a copy of the configuration without the
# window, under build/.
POWER_WHOLE_DIR = build/power_whole

.PHONY: power-whole
power-whole:
	mkdir -p $(POWER_WHOLE_DIR)
	python3 scripts/power_window.py whole --config $(SIGNOFF_CONFIG) --out $(POWER_WHOLE_DIR)/dibang_rwv.toml
	signoff run $(POWER_WHOLE_DIR)/dibang_rwv.toml --only power --out $(SIGNOFF_OUT)/power_whole \
	    > $(POWER_WHOLE_DIR)/power.log 2>&1; status=$$?; tail -n 3 $(POWER_WHOLE_DIR)/power.log; exit $$status

# The window's power at 8, 12 and 16 pairs per track, which must agree
# within 1%, so that the goal does not depend on the run's length.
WINDOW_PAIRS ?= 8 12 16
WINDOW_DIR    = build/power_window
WINDOW_CORES ?= 1

.PHONY: power-window
power-window:
	python3 scripts/power_window.py configs --config $(SIGNOFF_CONFIG) --pairs $(WINDOW_PAIRS) --out $(WINDOW_DIR)
	set -o pipefail; \
	for pairs in $(WINDOW_PAIRS); do \
	    signoff run $(WINDOW_DIR)/window_p$$pairs.toml --only power -j $(WINDOW_CORES) \
	        --out $(SIGNOFF_OUT)/window_p$$pairs > $(WINDOW_DIR)/window_p$$pairs.log 2>&1 & \
	done; \
	wait; \
	python3 scripts/power_window.py summary \
	    $(foreach pairs,$(WINDOW_PAIRS),$(pairs)=$(SIGNOFF_OUT)/window_p$(pairs)/report.json) \
	    | tee $(WINDOW_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Engine counts
# -----------------------------------------------------------------------------
# The RTL takes SYNDROME_ENGINES from 8 to 16 and the releases use 8, which the
# sign-off bench runs. The twelve runs are repeated in four states on copies of
# the RTL whose top has 9, 12 or 16 as its default, at 120 MHz, where every
# setting keeps its overflow margin. The intake run with 16 engines is a
# listed miss, because two of its checks predict the pop of byte 479 from a
# shared engine's turn.
ENGINE_COUNTS  = 9 12 16
ENGINE_DIR     = build/engines
ENGINE_PERIOD  = 8.333
ENGINE_JOBS   ?= 8
ENGINE_LISTED  = 16:intake
ENGINE_JUDGE   = python3 scripts/engine_runs.py --tests "$(RELEASE_TESTS)"

# A copy with the lane 1 turn taken for the single engines, which stops their
# tracks, must fail with UNREAD records for pairs that expect another cause
ENGINE_CASE         = tests/cases/engines_bad
ENGINE_CASE_MESSAGE = ERROR record for track [0-9]* pair [0-9a-f]* at cycle [0-9]*: cause 010, expected

.PHONY: engines engines-case engines-judge-case

engines:
	rm -rf $(ENGINE_DIR)
	for count in $(ENGINE_COUNTS); do scripts/engine_copy.sh $$count rtl $(ENGINE_DIR)/$$count/rtl || exit 1; done
	$(MAKE) --no-print-directory -s -j $(ENGINE_JOBS) sim-copies COPY_DIR=$(ENGINE_DIR) SIM_THREADS=1 \
	    COPY_PERIOD=$(ENGINE_PERIOD) COPY_RUNS="$(foreach count,$(ENGINE_COUNTS),$(addprefix $(count)/,$(RELEASE_TESTS)))"
	$(ENGINE_JUDGE) --listed $(ENGINE_LISTED) $(addprefix $(ENGINE_DIR)/,$(ENGINE_COUNTS))

engines-case:
	rm -rf $(ENGINE_DIR)/case
	scripts/engine_copy.sh 16 rtl $(ENGINE_DIR)/case/source
	tests/cases/unit_bad/damage.sh $(ENGINE_CASE)/engine_turn_lane_1.sed $(ENGINE_DIR)/case/source \
	    $(ENGINE_DIR)/case/16/rtl
	$(MAKE) --no-print-directory -s -j $(ENGINE_JOBS) sim-copies COPY_DIR=$(ENGINE_DIR)/case SIM_THREADS=1 \
	    COPY_PERIOD=$(ENGINE_PERIOD) COPY_RUNS="$(addprefix 16/,$(RELEASE_TESTS))"
	! $(ENGINE_JUDGE) --listed $(ENGINE_LISTED) $(ENGINE_DIR)/case/16 > $(ENGINE_DIR)/case/judge.log
	cat $(ENGINE_DIR)/case/judge.log
	grep -m 1 "$(ENGINE_CASE_MESSAGE)" $(ENGINE_DIR)/case/16/workload.log

# Each bad log of the listed intake run must be refused with its own reason
define engine_judge_fails
	@echo "$(1) must fail on: $(2)"
	@out=$$(python3 scripts/engine_runs.py --tests intake --listed $(1):intake $(ENGINE_CASE)/judge/$(1) 2>&1); \
	    status=$$?; echo "$$out"; [ $$status -eq 1 ] && grep -qF -- '$(2)' <<< "$$out"
endef

engines-judge-case:
	$(call engine_judge_fails,listed_passes,its listed miss must be removed)
	$(call engine_judge_fails,third_error,not on the 2 listed errors)
	$(call engine_judge_fails,two_cycles,is not one cycle ahead)
	$(call engine_judge_fails,assertion,but exit status 1)
	$(call engine_judge_fails,assertion_status_0,%Error: rtl/rwv_syndrome_engine.sv:133: Assertion failed)
	$(call engine_judge_fails,cut_off,ns summary: 0 pairs misgraded)
	$(call engine_judge_fails,no_log,No such file or directory)

# Release: every bench run in four states on the RTL, then the whole flow,
# scan shift, views and sign-off with the release bars, and the abstract
# against that of release 1.2, which is built again from its tag first.
RELEASE_TESTS = workload restart instep errors resets ringreset backpressure xcheck testclock margin \
                margin_resets intake

release:
	$(MAKE) --no-print-directory sim-four-state SIM_TESTS="$(RELEASE_TESTS)" SIM_BUILD=build/sim_release
	$(MAKE) --no-print-directory margin-wrap
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory release-1.2 dropin-check

# -----------------------------------------------------------------------------
# Release 1.2 from its tag
# -----------------------------------------------------------------------------
# Release 1.2 is release 1.1 with the margin counter added as an ECO on its
# routed database. Its tag is checked out in a worktree of its own and built
# there with its own scripts, ECO and views included, and its final DEF must
# be the released one.
RELEASE_12_TAG = release-1.2
RELEASE_12_DIR = build/release-1.2
RELEASE_12_DEF = $(RELEASE_12_DIR)/build/eco/flow/results/6_final.def
RELEASE_12_SHA = 49e9c0e2

.PHONY: release-1.2 release-1.2-check
release-1.2:
	test -d $(RELEASE_12_DIR) || git worktree add --detach $(RELEASE_12_DIR) $(RELEASE_12_TAG)
	test "$$(git -C $(RELEASE_12_DIR) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_12_TAG)^{commit})"
	$(MAKE) -C $(RELEASE_12_DIR) --no-print-directory signoff-layout views eco-layout eco-views
	$(MAKE) --no-print-directory release-1.2-check

release-1.2-check:
	test -f $(RELEASE_12_DEF)
	sha=$$(sha256sum $(RELEASE_12_DEF) | cut -c1-64); \
	case $$sha in $(RELEASE_12_SHA)*) echo "PASS  release 1.2 rebuilt, final DEF $$sha";; \
	    *) echo "FAIL  release 1.2 final DEF $$sha, released $(RELEASE_12_SHA)"; exit 1;; esac

# -----------------------------------------------------------------------------
# Drop-in against the last release
# -----------------------------------------------------------------------------
# A release keeps the outline, pins, supply straps and obstructions of the one
# before, so its abstract is compared with that of release 1.2, which
# make release-1.2 builds from its tag.
DROPIN_OLD   ?= $(RELEASE_12_DIR)/build/eco/views/dibang_rwv.lef
DROPIN_NEW   ?= build/views/dibang_rwv.lef
DROPIN_CASE_FAILS = pin_names pin_shapes obstructions
.PHONY: dropin-check dropin-case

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
MODELS_OLD           ?= $(RELEASE_12_DIR)/build/eco/views
MODELS_NEW           ?= build/views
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
	python3 scripts/readme_picture.py --def $(FLOW_BUILD)/signoff/results/6_final.def --out $(README_PICTURE)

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

# Listed misses on good and bad reports
LISTED_MISSES_CASE = tests/cases/listed_misses

# Each bad report must exit 1 and print its own failure, so that a crash or
# another fault in the same report cannot pass for it.
define listed_misses_fails
	@echo "$(1) must fail on: $(2)"
	@out=$$(python3 scripts/listed_misses.py --listed "$(CLOCK_LISTED_MISSES)" $(LISTED_MISSES_CASE)/$(1) 2>&1); status=$$?; \
	    echo "$$out"; [ $$status -eq 1 ] && grep -qF -- '$(2)' <<< "$$out"
endef

.PHONY: listed-misses-case
listed-misses-case:
	python3 scripts/listed_misses.py --listed "$(CLOCK_LISTED_MISSES)" $(LISTED_MISSES_CASE)/listed.txt
	$(call listed_misses_fails,unlisted.txt,FAIL  skew_clk_core)
	$(call listed_misses_fails,cut_off.txt,does not end on the count)
	$(call listed_misses_fails,missing.txt,No such file)
	$(call listed_misses_fails,no_capture.txt,FAIL  sram_clock)
	$(call listed_misses_fails,seven_banks.txt,FAIL  sram_banks)
	$(call listed_misses_fails,lead_below.txt,below its plan)
	$(call listed_misses_fails,lead_over.txt,0.025 ns over its plan)
	$(call listed_misses_fails,not_a_lead.txt,not a lead against its plan)
	@echo "sram_lead without a figure must be refused"
	@out=$$(python3 scripts/listed_misses.py --listed sram_lead $(LISTED_MISSES_CASE)/listed.txt 2>&1); status=$$?; \
	    echo "$$out"; [ $$status -eq 2 ] && grep -qF -- 'has no figure' <<< "$$out"

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
.PHONY: test
test:
	scripts/run_ci_checks.sh
