# =============================================================================
# eco.mk  -  release 1.2 ECO on the routed release 1.1 layout
# =============================================================================

ECO_BUILD    = build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_SYNTH    = $(ECO_BUILD)/synth/dibang_rwv.v
ECO_FLOW     = $(ECO_BUILD)/flow
ECO_STAGES   = $(ECO_FLOW)/stages
ECO_RESULTS  = $(ECO_FLOW)/results
ECO_PLAN     = $(ECO_BUILD)/plan.tcl
ECO_THREADS ?= 8

ECO_START    = build/flow/signoff/results/6_final.odb
ECO_CHAINS   = build/flow/signoff/reports/scan_chains.rpt
BASE_NETLIST = build/flow/synth/dibang_rwv.v

ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

LAYPNR ?= /usr/local/bin/laypnr

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The RTL and bench of release 1.1 stay as they are. The patches are applied
# to a copy, which the ECO's sign-off configuration reads.
.PHONY: eco-sources eco-synth eco-plan

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < eco/rtl.patch
	patch -s -d $(ECO_SRC) -p1 < eco/tb.patch
	touch $@

# The patched RTL is synthesized with the release script
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SRC)/patched tools/synthesis.tcl
	mkdir -p $(dir $@)
	flow/sram_libs.sh build/flow/lib
	SYNTH_THREADS=$(ECO_THREADS) gatesyn tools/synthesis.tcl $@.tmp flat $(ECO_RTL_SOURCES) \
	    > $(dir $@)synth.log 2>&1 || (tail -40 $(dir $@)synth.log; exit 1)
	mv $@.tmp $@

eco-plan: $(ECO_PLAN)

$(ECO_PLAN): scripts/eco_plan.py $(ECO_SYNTH) $(BASE_NETLIST)
	python3 scripts/eco_plan.py --base $(BASE_NETLIST) --patched $(ECO_SYNTH) --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# ECO stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, so a
# changed script is taken up from its stage on.
ECO_ENV = ECO_DIR=$(ECO_STAGES) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN) ECO_CHAINS=$(ECO_CHAINS) \
          ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(ECO_THREADS) ECO_SRAM_LIBS=build/flow/lib ECO_HOLD_MARGIN=0.15 \
          MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
          FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

define eco_stage
	mkdir -p $(ECO_STAGES) $(ECO_RESULTS)
	$(ECO_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit scripts/eco/eco_$(1).tcl > $(ECO_STAGES)/$(2).log 2>&1 \
	    || (tail -30 $(ECO_STAGES)/$(2).log; exit 1)
endef

ECO_COMMON = scripts/eco/eco_common.tcl

$(ECO_STAGES)/1_netlist.odb: $(ECO_START) $(ECO_PLAN) scripts/eco/eco_netlist.tcl $(ECO_COMMON)
	test -f $(ECO_START) || { echo "eco: the release 1.1 layout is missing; make signoff-layout builds it"; exit 1; }
	$(call eco_stage,netlist,1_netlist)

$(ECO_STAGES)/2_place.odb: $(ECO_STAGES)/1_netlist.odb scripts/eco/eco_place.tcl $(ECO_COMMON)
	$(call eco_stage,place,2_place)

$(ECO_STAGES)/3_clock.odb: $(ECO_STAGES)/2_place.odb scripts/eco/eco_clock.tcl $(ECO_COMMON)
	$(call eco_stage,clock,3_clock)

$(ECO_STAGES)/4_scan.odb: $(ECO_STAGES)/3_clock.odb scripts/eco/eco_scan.tcl $(ECO_COMMON)
	$(call eco_stage,scan,4_scan)

$(ECO_STAGES)/5_repair.odb: $(ECO_STAGES)/4_scan.odb scripts/eco/eco_repair.tcl $(ECO_COMMON) constraints/dibang_rwv.sdc
	$(call eco_stage,repair,5_repair)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAGES)/5_repair.odb scripts/eco/eco_route.tcl $(ECO_COMMON) flow/global_route.tcl
	$(call eco_stage,route,6_route)
	cp build/flow/signoff/results/5_route.sdc build/flow/signoff/results/clock_period.txt $(ECO_RESULTS)/

# Metal fill, final reports and GDS as for the release
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(ECO_FLOW)) \
    RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
    LOG_DIR=$(abspath $(ECO_FLOW)/logs) \
    REPORTS_DIR=$(abspath $(ECO_FLOW)/reports) \
    OBJECTS_DIR=$(abspath $(ECO_FLOW)/objects) \
    OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)) \
    NUM_CORES=$(ECO_THREADS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb flow/fill.tcl
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/objects
	$(ECO_ORFS) do-finish do-gds > $(ECO_FLOW)/make_finish.log 2>&1 || (tail -40 $(ECO_FLOW)/make_finish.log; exit 1)
	test -f $(ECO_RESULTS)/6_final.def

.PHONY: eco-layout eco-reports

eco-layout: $(ECO_RESULTS)/6_final.gds

# Clock insertion and skew, slack by clock and a picture of the ECO layout
eco-reports:
	status=0; \
	for mode in func shift; do \
	    CLOCK_MODE=$$mode CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
	        $(LAYPNR) -exit scripts/clock_report.tcl > $(ECO_FLOW)/reports/clock_final_$$mode.txt 2>&1 || status=1; \
	    TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_MODE=$$mode \
	        TIMING_DIR=$(ECO_FLOW)/reports/timing_$$mode \
	        $(LAYPNR) -exit scripts/placed_timing.tcl > $(ECO_FLOW)/logs/timing_$$mode.log 2>&1 || status=1; \
	done; \
	LEAF_DB=$(ECO_RESULTS)/6_final.odb LEAF_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(LAYPNR) -exit scripts/eco_leaf_report.tcl > $(ECO_FLOW)/reports/clock_leaves.txt 2>&1 || status=1; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO_FLOW)/routed.png PICTURE_RESOLUTION=6 \
	    openroad -exit scripts/layout_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 || status=1; \
	python3 scripts/eco_picture.py --start build/flow/signoff/results/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --out $(ECO_FLOW)/added_cells.png || status=1; \
	{ grep -h -A20 "^Clock latency" $(ECO_FLOW)/reports/clock_final_*.txt; \
	  grep -A40 "^Clock arrival" $(ECO_FLOW)/reports/clock_leaves.txt; \
	  cat $(ECO_FLOW)/reports/timing_*/summary.txt; \
	  grep -h "FLW-09" $(ECO_STAGES)/*.log; \
	  grep -h "Number of violations" $(ECO_STAGES)/6_route.log | tail -1; \
	  grep -h "^Design area" $(ECO_FLOW)/logs/6_report.log; \
	  cat $(ECO_STAGES)/chain_lengths.txt; \
	} | tee $(ECO_FLOW)/reports/eco_summary.txt; \
	exit $$status
