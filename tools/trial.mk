# =============================================================================
# trial.mk  -  placed speed trial with gatesyn and laypnr
# =============================================================================

TRIAL_NAME    ?= trial135
TRIAL_DIR      = build/$(TRIAL_NAME)
TRIAL_THREADS ?= $(FLOW_THREADS)

TRIAL_CORE_PERIOD ?= 7.407
TRIAL_CORE_SETUP  ?= 0.222
TRIAL_READ_PERIOD ?= 22.222
TRIAL_READ_SETUP  ?= 0.667

TRIAL_SYNTH   = $(TRIAL_DIR)/synth/dibang_rwv.v
TRIAL_RUN     = $(TRIAL_DIR)/layout
TRIAL_RESULTS = $(TRIAL_RUN)/results
TRIAL_LOGS    = $(TRIAL_RUN)/logs
TRIAL_REPORTS = $(TRIAL_RUN)/reports
TRIAL_LIBS    = $(TRIAL_DIR)/build/flow/lib

TRIAL_STAGES  = place cts grt
TRIAL_DEFS    = 3_5_place_dp 4_cts 5_1_grt

# -----------------------------------------------------------------------------
# Constraints copy
# -----------------------------------------------------------------------------
.PHONY: trial-135 trial-constraints trial-synth trial-layout trial-defs trial-reports trial-picture

trial-135: trial-reports trial-picture

trial-constraints: $(TRIAL_DIR)/constraints/dibang_rwv.sdc

$(TRIAL_DIR)/constraints/dibang_rwv.sdc: scripts/trial_constraints.py constraints/dibang_rwv.sdc $(wildcard flow/*)
	python3 scripts/trial_constraints.py --out $(TRIAL_DIR) \
	    --core-period $(TRIAL_CORE_PERIOD) --core-setup $(TRIAL_CORE_SETUP) \
	    --read-period $(TRIAL_READ_PERIOD) --read-setup $(TRIAL_READ_SETUP)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The release script reads constraints/ and build/flow/lib from the folder it
# runs in, so it runs inside the copy. It maps for its own fixed period, which
# TRIAL_SYNTH_PERIOD replaces in a copy of the script for a variant.
TRIAL_SYNTH_PERIOD ?=
TRIAL_SYNTH_SCRIPT  = $(if $(TRIAL_SYNTH_PERIOD),$(abspath $(TRIAL_DIR)/synthesis.tcl),$(CURDIR)/tools/synthesis.tcl)

trial-synth: $(TRIAL_SYNTH)

$(TRIAL_DIR)/synthesis.tcl: tools/synthesis.tcl
	mkdir -p $(dir $@)
	sed 's/^synthesize -period 7\.7$$/synthesize -period $(TRIAL_SYNTH_PERIOD)/' $< > $@.tmp
	test "$$(grep -c '^synthesize -period $(TRIAL_SYNTH_PERIOD)$$' $@.tmp)" = 1
	mv $@.tmp $@

$(TRIAL_SYNTH): $(TRIAL_DIR)/constraints/dibang_rwv.sdc tools/synthesis.tcl $(RTL_SOURCES) \
                $(if $(TRIAL_SYNTH_PERIOD),$(TRIAL_DIR)/synthesis.tcl)
	mkdir -p $(dir $@)
	$(TRIAL_DIR)/flow/sram_libs.sh $(TRIAL_LIBS)
	cd $(TRIAL_DIR) && SYNTH_THREADS=$(TRIAL_THREADS) gatesyn $(TRIAL_SYNTH_SCRIPT) \
	    $(abspath $@).tmp flat $(abspath $(RTL_SOURCES)) > $(abspath $(dir $@))/synth.log 2>&1 \
	    || (tail -40 $(abspath $(dir $@))/synth.log; exit 1)
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Layout through global route
# -----------------------------------------------------------------------------
TRIAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TRIAL_DIR)/flow/config.mk) \
    WORK_HOME=$(abspath $(TRIAL_RUN)) \
    RESULTS_DIR=$(abspath $(TRIAL_RESULTS)) \
    LOG_DIR=$(abspath $(TRIAL_LOGS)) \
    REPORTS_DIR=$(abspath $(TRIAL_REPORTS)) \
    OBJECTS_DIR=$(abspath $(TRIAL_RUN)/objects) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(TRIAL_SYNTH)) \
    NUM_CORES=$(TRIAL_THREADS)

# One stage at a time, timed, with a stamp when it ended well.
define trial_stage
	mkdir -p $(TRIAL_LOGS) $(TRIAL_REPORTS) $(TRIAL_RUN)/objects
	start=$$(date +%s); \
	$(TRIAL_ORFS) $(2) > $(TRIAL_RUN)/make_$(1).log 2>&1 || { tail -40 $(TRIAL_RUN)/make_$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TRIAL_RUN)/time_$(1).txt
	touch $(TRIAL_RUN)/stage_$(1)
endef

trial-layout: $(TRIAL_RUN)/stage_grt

$(TRIAL_RUN)/stage_place: $(TRIAL_SYNTH) $(TRIAL_DIR)/constraints/dibang_rwv.sdc
	$(call trial_stage,place,do-yosys do-1_synth do-floorplan do-place)

$(TRIAL_RUN)/stage_cts: $(TRIAL_RUN)/stage_place
	$(call trial_stage,cts,CTS_ARGS="$(LAYOUT_CTS_ARGS)" do-cts)

$(TRIAL_RUN)/stage_grt: $(TRIAL_RUN)/stage_cts
	$(call trial_stage,grt,do-5_1_grt)

# Each saved stage as DEF, for OpenROAD and the picture
trial-defs: $(TRIAL_RUN)/stage_grt
	for stage in $(TRIAL_DEFS); do \
	    echo "read_db $(abspath $(TRIAL_RESULTS))/$$stage.odb; write_def $(abspath $(TRIAL_RESULTS))/$$stage.def" \
	        > $(TRIAL_RUN)/objects/def_$$stage.tcl; \
	    $(LAYPNR) -exit $(TRIAL_RUN)/objects/def_$$stage.tcl > $(TRIAL_LOGS)/def_$$stage.log 2>&1 || exit 1; \
	done

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Timing after global route on its parasitics estimate, both modes, with the
# endpoints below TRIAL_MARK_SLACK tabled by unit. The func mode is timed
# twice more with the slow-corner layer values given again, nearly unscaled
# as the reference and with the capacitance scaled as sign-off's max RC corner
# scales it, and the picture marks the failing endpoints and worst paths of
# the scaled run. The clock report after the tree runs inside the copy, so that it
# reads the copy's constraints and SRAM views.
TRIAL_MARK_SLACK ?= 0.3
TRIAL_CAP_SCALE  ?= 1.12
TRIAL_CAP_BASE    = 1.001
TRIAL_REPORT_ENV  = TRIAL_LIBS=$(abspath $(TRIAL_LIBS)) TRIAL_SDC_DIR=$(abspath $(TRIAL_DIR)/constraints)

trial-reports: trial-defs
	status=0; \
	for mode in func shift; do \
	    $(TRIAL_REPORT_ENV) TRIAL_DB=$(abspath $(TRIAL_RESULTS))/5_1_grt.odb TRIAL_MODE=$$mode \
	        TRIAL_MARK_SLACK=$(TRIAL_MARK_SLACK) TRIAL_OUT=$(abspath $(TRIAL_REPORTS))/trial_$$mode \
	        $(LAYPNR) -exit scripts/trial_report.tcl > $(TRIAL_LOGS)/trial_report_$$mode.log 2>&1 || status=1; \
	    (cd $(TRIAL_DIR) && CLOCK_MODE=$$mode CLOCK_DB=$(abspath $(TRIAL_RESULTS))/4_cts.odb \
	        $(LAYPNR) -exit $(CURDIR)/scripts/clock_report.tcl) > $(TRIAL_REPORTS)/clock_cts_$$mode.txt 2>&1 || status=1; \
	done; \
	for scale in $(TRIAL_CAP_BASE) $(TRIAL_CAP_SCALE); do \
	    $(TRIAL_REPORT_ENV) TRIAL_DB=$(abspath $(TRIAL_RESULTS))/5_1_grt.odb TRIAL_MODE=func TRIAL_CAP_SCALE=$$scale \
	        TRIAL_OUT=$(abspath $(TRIAL_REPORTS))/trial_func_cap_$$scale \
	        $(LAYPNR) -exit scripts/trial_report.tcl > $(TRIAL_LOGS)/trial_report_func_cap_$$scale.log 2>&1 || status=1; \
	done; \
	for report in func shift func_cap_$(TRIAL_CAP_BASE) func_cap_$(TRIAL_CAP_SCALE); do \
	    test -s $(TRIAL_REPORTS)/trial_$$report/summary.txt || { echo "no summary of $$report"; status=1; }; \
	    grep -h "^FAIL" $(TRIAL_LOGS)/trial_report_$$report.log; \
	done; \
	grep -h -A12 "^Clock latency" $(TRIAL_REPORTS)/clock_cts_*.txt; \
	cat $(TRIAL_RUN)/time_*.txt; \
	exit $$status

trial-picture: trial-reports
	python3 scripts/trial_picture.py --def $(TRIAL_RESULTS)/5_1_grt.def \
	    --paths $(TRIAL_REPORTS)/trial_func_cap_$(TRIAL_CAP_SCALE)/marks.txt --out $(TRIAL_RUN)/trial.png

# The report must fail on a database without a global route, one without a
# clock tree, and with a corner left out, each by name.
TRIAL_CASE_LOG = $(TRIAL_REPORTS)/trial_report_case

.PHONY: trial-report-case
trial-report-case:
	mkdir -p $(TRIAL_CASE_LOG)
	! $(TRIAL_REPORT_ENV) TRIAL_DB=$(abspath $(TRIAL_RESULTS))/4_cts.odb TRIAL_MODE=func \
	    TRIAL_OUT=$(abspath $(TRIAL_CASE_LOG))/cts $(LAYPNR) -exit scripts/trial_report.tcl > $(TRIAL_CASE_LOG)/cts.log 2>&1
	grep -q "^FAIL  global_route " $(TRIAL_CASE_LOG)/cts.log
	! $(TRIAL_REPORT_ENV) TRIAL_DB=$(abspath $(TRIAL_RESULTS))/3_5_place_dp.odb TRIAL_MODE=func \
	    TRIAL_OUT=$(abspath $(TRIAL_CASE_LOG))/place $(LAYPNR) -exit scripts/trial_report.tcl > $(TRIAL_CASE_LOG)/place.log 2>&1
	grep -q "^FAIL  clock_tree " $(TRIAL_CASE_LOG)/place.log
	! $(TRIAL_REPORT_ENV) TRIAL_DB=$(abspath $(TRIAL_RESULTS))/5_1_grt.odb TRIAL_MODE=func TRIAL_CORNERS=slow \
	    TRIAL_OUT=$(abspath $(TRIAL_CASE_LOG))/corner $(LAYPNR) -exit scripts/trial_report.tcl > $(TRIAL_CASE_LOG)/corner.log 2>&1
	grep -q "^FAIL  corner_fast " $(TRIAL_CASE_LOG)/corner.log
	grep -h "^FAIL" $(TRIAL_CASE_LOG)/*.log
