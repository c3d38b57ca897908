# =============================================================================
# estimate.mk  -  flow estimate against sign-off with laypnr
# =============================================================================

ESTIMATE_DIR      = build/estimate
ESTIMATE_LAYOUT  ?= build/release-1.2/build/eco/flow/results
ESTIMATE_SIGNOFF ?= build/release-1.2/build/signoff/dibang_rwv_eco
ESTIMATE_THREADS ?= 4
ESTIMATE_DEF_SHA ?= 49e9c0e2
ESTIMATE_LIBS     = $(ESTIMATE_DIR)/lib
ESTIMATE_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# -----------------------------------------------------------------------------
# Endpoint slacks on the flow's parasitics
# -----------------------------------------------------------------------------
# Each estimate is one laypnr session on the routed database, which is only
# read. global_route uses the guides kept in the database, global_route_again
# routes the placement afresh with the flow's settings, extracted reads the
# SPEF of the flow's final report, and the two cap_ runs give the slow-corner
# layer values again as the speed trial did. rules_global_route has laypnr's
# estimate follow the platform's extraction rules, which the flow does not ask
# for.
ESTIMATE_LABELS = global_route global_route_again extracted placement cap_1.001 cap_1.12 rules_global_route

estimate_global_route       = ESTIMATE_PARASITICS=global_routing
estimate_global_route_again = ESTIMATE_PARASITICS=global_routing ESTIMATE_REROUTE=1
estimate_extracted          = ESTIMATE_PARASITICS=spef ESTIMATE_SPEF=$(ESTIMATE_LAYOUT)/6_final.spef
estimate_placement          = ESTIMATE_PARASITICS=placement
estimate_cap_1.001          = ESTIMATE_PARASITICS=global_routing ESTIMATE_CAP_SCALE=1.001
estimate_cap_1.12           = ESTIMATE_PARASITICS=global_routing ESTIMATE_CAP_SCALE=1.12
estimate_rules_global_route = ESTIMATE_PARASITICS=global_routing ESTIMATE_HOOK=tools/estimate_rules.tcl

ESTIMATE_TSVS = $(foreach label,$(ESTIMATE_LABELS),$(ESTIMATE_DIR)/$(label).tsv)

.PHONY: estimate-slacks estimate-compare estimate-case

estimate-slacks: $(ESTIMATE_TSVS)

$(ESTIMATE_DIR)/%.tsv: scripts/estimate_slacks.tcl tools/estimate_rules.tcl constraints/func.sdc constraints/dibang_rwv.sdc \
                       flow/global_route.tcl \
                       $(ESTIMATE_LAYOUT)/6_final.odb $(ESTIMATE_LAYOUT)/6_final.spef
	mkdir -p $(ESTIMATE_DIR)
	flow/sram_libs.sh $(ESTIMATE_LIBS)
	start=$$(date +%s); \
	$(estimate_$*) ESTIMATE_DB=$(ESTIMATE_LAYOUT)/6_final.odb ESTIMATE_LIBS=$(ESTIMATE_LIBS) ESTIMATE_OUT=$@ \
	    ESTIMATE_THREADS=$(ESTIMATE_THREADS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(LAYPNR) -threads $(ESTIMATE_THREADS) -exit scripts/estimate_slacks.tcl > $(ESTIMATE_DIR)/$*.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(ESTIMATE_DIR)/$*.log; tail -5 $(ESTIMATE_DIR)/$*.log; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" > $(ESTIMATE_DIR)/$*.time

# -----------------------------------------------------------------------------
# Comparison with sign-off
# -----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast corner, from the sta.tsv of
# sign-off's func mode. The first bound of each side sets its margin figure:
# 1.9 ns at 120 MHz is about 1 ns at 135 MHz.
ESTIMATE_TIMING   = $(ESTIMATE_SIGNOFF)/timing/func
ESTIMATE_SLOW_STA = $(ESTIMATE_TIMING)/slow_1p08V_125C/sta.tsv
estimate_compare  = python3 scripts/compare_estimate.py \
    --signoff-slow $(1) --signoff-fast $(ESTIMATE_TIMING)/fast_1p32V_m40C/sta.tsv \
    --signoff-report $(ESTIMATE_SIGNOFF)/report.json \
    --def $(ESTIMATE_LAYOUT)/6_final.def --def-sha $(ESTIMATE_DEF_SHA) \
    $(addprefix --lef ,$(ESTIMATE_LEFS)) \
    --near 1.9 --near 1.0 --hold-near 0.2 --hold-near 1.0

estimate-compare: $(ESTIMATE_TSVS)
	$(call estimate_compare,$(ESTIMATE_SLOW_STA)) \
	    $(foreach label,$(ESTIMATE_LABELS),--estimate $(label)=$(ESTIMATE_DIR)/$(label).tsv) \
	    --out $(ESTIMATE_DIR)/compare > $(ESTIMATE_DIR)/compare.log 2>&1; \
	status=$$?; cat $(ESTIMATE_DIR)/compare.log; cat $(ESTIMATE_DIR)/*.time; exit $$status

# The comparison must fail on an estimate without one endpoint, on an
# estimate with a row it cannot read, and on a sign-off report cut short,
# each by the planted item. The slacks script must stop on a database
# without global routes, here release 1.1 after its clock tree.
ESTIMATE_CASE_DIR  = build/estimate_case
ESTIMATE_UNROUTED ?= build/flow/signoff/results/4_cts.odb

estimate-case: $(ESTIMATE_DIR)/global_route.tsv
	tests/cases/estimate_bad/damage.sh $(ESTIMATE_DIR)/global_route.tsv $(ESTIMATE_SLOW_STA) $(ESTIMATE_CASE_DIR)
	! $(call estimate_compare,$(ESTIMATE_SLOW_STA)) --estimate global_route=$(ESTIMATE_CASE_DIR)/missing.tsv \
	    --out $(ESTIMATE_CASE_DIR)/missing > $(ESTIMATE_CASE_DIR)/missing.log 2>&1
	! $(call estimate_compare,$(ESTIMATE_SLOW_STA)) --estimate global_route=$(ESTIMATE_CASE_DIR)/unread.tsv \
	    --out $(ESTIMATE_CASE_DIR)/unread > $(ESTIMATE_CASE_DIR)/unread.log 2>&1
	! $(call estimate_compare,$(ESTIMATE_CASE_DIR)/sta_cut.tsv) --estimate global_route=$(ESTIMATE_DIR)/global_route.tsv \
	    --out $(ESTIMATE_CASE_DIR)/cut > $(ESTIMATE_CASE_DIR)/cut.log 2>&1
	! ESTIMATE_PARASITICS=global_routing ESTIMATE_DB=$(ESTIMATE_UNROUTED) ESTIMATE_LIBS=$(ESTIMATE_LIBS) \
	    ESTIMATE_OUT=$(ESTIMATE_CASE_DIR)/unrouted.tsv \
	    $(LAYPNR) -threads $(ESTIMATE_THREADS) -exit scripts/estimate_slacks.tcl > $(ESTIMATE_CASE_DIR)/unrouted.log 2>&1
	grep -h -A1 "^FAIL" $(ESTIMATE_CASE_DIR)/*.log
	grep -q "^FAIL  global_route " $(ESTIMATE_CASE_DIR)/unrouted.log
	test ! -e $(ESTIMATE_CASE_DIR)/unrouted.tsv
	grep -qxF "      missing in global_route: max setup $$(cat $(ESTIMATE_CASE_DIR)/missing.key)" $(ESTIMATE_CASE_DIR)/missing.log
	grep -qF "unread.tsv:$$(cat $(ESTIMATE_CASE_DIR)/unread.line): unread row of global_route" $(ESTIMATE_CASE_DIR)/unread.log
	grep -qF "sta_cut.tsv: no end row" $(ESTIMATE_CASE_DIR)/cut.log
