# =============================================================================
# flow.mk  -  synthesis and layout with gatesyn and laypnr
# =============================================================================

FLOW_BUILD   ?= build/flow
FLOW_RUN     ?= place_01
FLOW_THREADS ?= 8

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dibang_rwv.v
RTL_SOURCES  ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                    rtl/rwv_pkg.sv $(filter-out rtl/rwv_pkg.sv,$(sort $(wildcard rtl/*.sv))))

RUN_DIR     = $(FLOW_BUILD)/$(FLOW_RUN)
RUN_RESULTS = $(RUN_DIR)/results
RUN_LOGS    = $(RUN_DIR)/logs
RUN_REPORTS = $(RUN_DIR)/reports

LAYPNR   = /usr/local/bin/laypnr
OPENROAD = openroad

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
.PHONY: synth synth-modules

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synthesis.tcl constraints/dibang_rwv.sdc $(RTL_SOURCES)
	mkdir -p $(SYNTH_DIR)
	flow/sram_libs.sh $(FLOW_BUILD)/lib
	SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synthesis.tcl $@.tmp flat $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

# The same synthesis with every module kept, only to count cells by module.
synth-modules:
	mkdir -p $(SYNTH_DIR)/modules
	flow/sram_libs.sh $(FLOW_BUILD)/lib
	SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synthesis.tcl $(SYNTH_DIR)/modules/dibang_rwv.v modules $(RTL_SOURCES) \
	    > $(SYNTH_DIR)/modules/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/modules/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# Each run lives in its own folder, and build/flow/current points at the last.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(RUN_DIR)) \
    RESULTS_DIR=$(abspath $(RUN_RESULTS)) \
    LOG_DIR=$(abspath $(RUN_LOGS)) \
    REPORTS_DIR=$(abspath $(RUN_REPORTS)) \
    OBJECTS_DIR=$(abspath $(RUN_DIR)/objects) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    NUM_CORES=$(FLOW_THREADS)

PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
               3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: place place-ci layout-defs layout-picture floorplan-check

# Through detailed placement, with a DEF of every stage and a picture.
place: $(SYNTH_NETLIST)
	mkdir -p $(RUN_DIR)
	ln -sfn $(FLOW_RUN) $(FLOW_BUILD)/current
	$(ORFS) do-yosys do-1_synth do-floorplan do-place > $(RUN_DIR)/flow.log 2>&1 \
	    || (tail -60 $(RUN_DIR)/flow.log; exit 1)
	$(MAKE) -f tools/flow.mk layout-defs layout-picture FLOW_RUN=$(FLOW_RUN)
	cp $(RUN_RESULTS)/1_2_yosys.v $(RUN_RESULTS)/1_synth.v

# CI: through global placement, and on to detailed placement so that the
# floorplan check sees legal cells. The global placement hook stops the run on
# an unconstrained endpoint, an illegal macro or an unconnected supply, and a
# name in the constraints that matches nothing stops it here.
place-ci: FLOW_RUN = ci
place-ci: $(SYNTH_NETLIST)
	rm -rf $(RUN_DIR)
	mkdir -p $(RUN_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan do-place > $(RUN_DIR)/flow.log 2>&1 \
	    || (tail -60 $(RUN_DIR)/flow.log; exit 1)
	! grep -H -E "STA-0[0-9]+\].*(not found|does nothing)" \
	    $(RUN_LOGS)/*.log
	$(MAKE) -f tools/flow.mk layout-defs FLOW_RUN=ci PLACE_STAGES="3_3_place_gp 3_5_place_dp"

# laypnr's databases are its own, so every stage is also written as DEF.
layout-defs:
	for stage in $(PLACE_STAGES); do \
	    test -f $(RUN_RESULTS)/$$stage.odb || continue; \
	    echo "read_db $(RUN_RESULTS)/$$stage.odb; write_def $(RUN_RESULTS)/$$stage.def" > $(RUN_DIR)/objects/def_$$stage.tcl; \
	    $(LAYPNR) -exit $(RUN_DIR)/objects/def_$$stage.tcl > $(RUN_LOGS)/def_$$stage.log 2>&1 || exit 1; \
	done

layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RUN_RESULTS)/3_5_place_dp.def PICTURE_PNG=$(RUN_DIR)/placed.png \
	    $(OPENROAD) -exit scripts/layout_picture.tcl > $(RUN_LOGS)/picture.log 2>&1

CHECK_STAGE ?= 3_5_place_dp

floorplan-check:
	CHECK_DEF=$(RUN_RESULTS)/$(CHECK_STAGE).def CHECK_CONFIG=flow/config.mk CHECK_SCAN=1 \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Slack by clock and unit crossing after global routing, on the router's
# estimate with the tree propagated, to judge a change before detailed
# routing.
.PHONY: grt-timing
grt-timing:
	for mode in func shift; do \
	    TIMING_DB=$(RUN_RESULTS)/5_1_grt.odb TIMING_ESTIMATE=global_routing TIMING_MODE=$$mode \
	        TIMING_DIR=$(RUN_REPORTS)/grt_$$mode \
	        $(LAYPNR) -exit scripts/placed_timing.tcl > $(RUN_LOGS)/grt_timing_$$mode.log 2>&1 \
	        || { tail -30 $(RUN_LOGS)/grt_timing_$$mode.log; exit 1; }; \
	    cat $(RUN_REPORTS)/grt_$$mode/summary.txt; \
	done
	CLOCK_MODE=func CLOCK_DB=$(RUN_RESULTS)/4_cts.odb \
	    $(LAYPNR) -exit scripts/clock_report.tcl > $(RUN_REPORTS)/clock_cts_func.txt 2>&1; \
	    status=$$?; grep -A30 "^Clock latency" $(RUN_REPORTS)/clock_cts_func.txt; exit $$status

# Slack by clock of the placed layout, in each sign-off mode.
.PHONY: place-timing
place-timing:
	for mode in func shift; do \
	    TIMING_DB=$(RUN_RESULTS)/3_5_place_dp.odb TIMING_MODE=$$mode TIMING_DIR=$(RUN_REPORTS)/timing_$$mode \
	        $(LAYPNR) -exit scripts/placed_timing.tcl > $(RUN_LOGS)/timing_$$mode.log 2>&1 \
	        || { tail -30 $(RUN_LOGS)/timing_$$mode.log; exit 1; }; \
	    cat $(RUN_REPORTS)/timing_$$mode/summary.txt; \
	done

# The check must fail on the faults of the bad input, each by name.
CASE_DIR = tests/cases/floorplan_bad
CASE_FAILS = west_orientation keepout_setting keepout_cells pin_sides layer_settings chain_count chain_cover

.PHONY: floorplan-check-case
floorplan-check-case:
	! CHECK_DEF=$(RUN_RESULTS)/3_5_place_dp.def CHECK_CONFIG=$(CASE_DIR)/config.mk CHECK_EDIT=$(CASE_DIR)/edit.tcl CHECK_SCAN=1 \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(RUN_REPORTS)/floorplan_check_case.log 2>&1
	grep "^FAIL" $(RUN_REPORTS)/floorplan_check_case.log
	for check in $(CASE_FAILS); do grep -q "^FAIL  $$check " $(RUN_REPORTS)/floorplan_check_case.log || exit 1; done

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# make layout LAYOUT_RUN=route_NN takes the synthesized netlist through
# placement, clock tree, routing, fill and GDS in build/flow/route_NN. Each
# stage is made again when its result is older than the stage before or than
# its own hooks. layout-from-STAGE makes a stage again and all after it, so
# that a changed setting in flow/config.mk, or a new netlist with
# layout-from-place, is taken up from there on. A netlist that is already
# there is used as it is, even if synthesis has changed since.
LAYOUT_RUN ?= route_01
LAYOUT_STAGES = place cts grt route repair fill final gds
LAYOUT_DEF_STAGES = 3_5_place_dp 4_cts 5_1_grt 5_2_detail 5_2_repair

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# it chooses its own buffer distance: the 100 um of the settings, which
# OpenROAD's builder needs at the root, made its trees 30 levels deep.
LAYOUT_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3

.PHONY: layout layout-stages layout-reports $(addprefix layout-from-,$(LAYOUT_STAGES))

layout:
	$(MAKE) -f tools/flow.mk layout-stages FLOW_RUN=$(LAYOUT_RUN)
	$(MAKE) -f tools/flow.mk layout-defs layout-reports FLOW_RUN=$(LAYOUT_RUN) PLACE_STAGES="$(LAYOUT_DEF_STAGES)"

layout-stages: $(RUN_DIR)/stage_gds

$(addprefix layout-from-,$(LAYOUT_STAGES)): layout-from-%:
	rm -f $(FLOW_BUILD)/$(LAYOUT_RUN)/stage_$*
	$(MAKE) -f tools/flow.mk layout LAYOUT_RUN=$(LAYOUT_RUN)

# One ORFS stage, and any commands after it: the stamp file stage_NAME marks
# that it ended well.
define layout_stage
	mkdir -p $(RUN_LOGS) $(RUN_REPORTS) $(RUN_DIR)/objects
	$(ORFS) $(2) > $(RUN_DIR)/make_$(1).log 2>&1 || (tail -40 $(RUN_DIR)/make_$(1).log; exit 1)
	$(3)
	touch $(RUN_DIR)/stage_$(1)
endef

PLACE_HOOKS = flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/pins_release.tcl flow/tracks.tcl flow/scan_swap.tcl \
              flow/scan_stitch.tcl flow/place_checks.tcl flow/regions.tcl flow/regions_release.tcl \
              constraints/dibang_rwv.sdc

$(RUN_DIR)/stage_place: $(PLACE_HOOKS)
	test -f $(SYNTH_NETLIST) || $(MAKE) -f tools/flow.mk synth
	$(call layout_stage,place,do-yosys do-1_synth do-floorplan do-place)

$(RUN_DIR)/stage_cts: $(RUN_DIR)/stage_place flow/cts.tcl flow/trunks_release.tcl flow/post_cts.tcl
	$(call layout_stage,cts,CTS_ARGS="$(LAYOUT_CTS_ARGS)" do-cts)

$(RUN_DIR)/stage_grt: $(RUN_DIR)/stage_cts flow/global_route.tcl
	$(call layout_stage,grt,do-5_1_grt)

# The router's database is kept as 5_2_detail.odb. The repair stage reads it
# and writes its own, 5_2_repair.odb, which the fill stage takes under the
# name that ORFS reads, so that the repair can run again from the router's
# result.
$(RUN_DIR)/stage_route: $(RUN_DIR)/stage_grt
	$(call layout_stage,route,do-5_2_route,mv $(RUN_RESULTS)/5_2_route.odb $(RUN_RESULTS)/5_2_detail.odb)

$(RUN_DIR)/stage_repair: $(RUN_DIR)/stage_route flow/route_repair.tcl
	$(call layout_stage,repair,run RUN_SCRIPT=$(abspath flow/route_repair.tcl) RUN_LOG_NAME_STEM=5_2_repair)

$(RUN_DIR)/stage_fill: $(RUN_DIR)/stage_repair
	cp $(RUN_RESULTS)/5_2_repair.odb $(RUN_RESULTS)/5_2_route.odb
	$(call layout_stage,fill,do-5_3_fillcell do-5_route do-5_route.sdc)

$(RUN_DIR)/stage_final: $(RUN_DIR)/stage_fill flow/fill.tcl
	$(call layout_stage,final,do-finish)

$(RUN_DIR)/stage_gds: $(RUN_DIR)/stage_final
	$(call layout_stage,gds,do-gds)

# Clock insertion and skew after the tree and on the routed design, slack by
# clock at both corners, and a picture of the routed layout. A clock report
# that fails passes here only if each of its failed checks is named in
# CLOCK_LISTED_MISSES and its lead lies above the planned window by no more
# than the figure listed with it.
LISTED_MISSES = python3 scripts/listed_misses.py --listed "$(CLOCK_LISTED_MISSES)"

layout-reports:
	status=0; \
	for mode in func shift; do \
	    CLOCK_MODE=$$mode CLOCK_DB=$(RUN_RESULTS)/4_cts.odb \
	        $(LAYPNR) -exit scripts/clock_report.tcl > $(RUN_REPORTS)/clock_cts_$$mode.txt 2>&1 || \
	        $(LISTED_MISSES) $(RUN_REPORTS)/clock_cts_$$mode.txt || status=1; \
	    CLOCK_MODE=$$mode CLOCK_DB=$(RUN_RESULTS)/6_final.odb CLOCK_SPEF=$(RUN_RESULTS)/6_final.spef \
	        $(LAYPNR) -exit scripts/clock_report.tcl > $(RUN_REPORTS)/clock_final_$$mode.txt 2>&1 || \
	        $(LISTED_MISSES) $(RUN_REPORTS)/clock_final_$$mode.txt || status=1; \
	    TIMING_DB=$(RUN_RESULTS)/6_final.odb TIMING_SPEF=$(RUN_RESULTS)/6_final.spef TIMING_MODE=$$mode \
	        TIMING_DIR=$(RUN_REPORTS)/timing_$$mode \
	        $(LAYPNR) -exit scripts/placed_timing.tcl > $(RUN_LOGS)/timing_$$mode.log 2>&1 || status=1; \
	done; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RUN_RESULTS)/6_final.def PICTURE_PNG=$(RUN_DIR)/routed.png PICTURE_RESOLUTION=6 \
	    $(OPENROAD) -exit scripts/layout_picture.tcl > $(RUN_LOGS)/picture.log 2>&1 || status=1; \
	{ grep -h -A20 "^Clock latency" $(RUN_REPORTS)/clock_final_*.txt; \
	  cat $(RUN_REPORTS)/timing_*/summary.txt; \
	  grep -h -A9 "Final congestion report" $(RUN_LOGS)/5_1_grt.log | tail -9; \
	  grep -h "GRT-9010" $(RUN_LOGS)/5_1_grt.log | tail -1; \
	  grep -h "Number of violations" $(RUN_LOGS)/5_2_route.log | tail -1; \
	  grep -h "FLW-098[23]\|Number of violations" $(RUN_LOGS)/5_2_repair.log | tail -3; \
	  grep -h "ANT-000[12]" $(RUN_LOGS)/5_2_route.log | tail -2; \
	  grep -h "^Design area" $(RUN_LOGS)/6_report.log; \
	  grep -H "^Elapsed time" $(RUN_LOGS)/[1-6]_*.log | sed 's|.*/||; s|:Elapsed time: | |; s|\[h:\]min:sec.*||'; \
	} | tee $(RUN_REPORTS)/layout_summary.txt; \
	exit $$status

# The clock report must fail on the faults of its bad input, each by name.
CLOCK_CASE_DIR   = tests/cases/clock_bad
CLOCK_CASE_FAILS = insertion_clk_core skew_clk_core clocked_pins sram_lead
CLOCK_CASE_LOG   = $(FLOW_BUILD)/$(LAYOUT_RUN)/reports/clock_report_case.log

.PHONY: clock-report-case
clock-report-case:
	! CLOCK_DB=$(FLOW_BUILD)/$(LAYOUT_RUN)/results/4_cts.odb CLOCK_EDIT=$(CLOCK_CASE_DIR)/edit.tcl \
	    $(LAYPNR) -exit scripts/clock_report.tcl > $(CLOCK_CASE_LOG) 2>&1
	grep "^FAIL" $(CLOCK_CASE_LOG)
	for check in $(CLOCK_CASE_FAILS); do grep -q "^FAIL  $$check " $(CLOCK_CASE_LOG) || exit 1; done
