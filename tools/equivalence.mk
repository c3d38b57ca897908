# =============================================================================
# equivalence.mk  -  equivalence of the placed netlist with eqcheck
# =============================================================================

EQCHECK_RUN   ?= ci
EQCHECK_STAGE ?= 3_5_place_dp
EQCHECK_BUILD ?= build/eqcheck
EQCHECK_WALL  ?= 900

EQCHECK_DIR       = $(EQCHECK_BUILD)/$(EQCHECK_RUN)
EQCHECK_FAULT_DIR = $(EQCHECK_BUILD)/$(EQCHECK_RUN)_fault
EQCHECK_DB        = $(or $(FLOW_BUILD),build/flow)/$(EQCHECK_RUN)/results/$(EQCHECK_STAGE).odb
EQCHECK_HINTS     = $(or $(SYNTH_DIR),build/flow/synth)/hints
EQCHECK_LIBS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_ENGINES   = $(shell sed -n 's/^set syndrome_engines \([0-9][0-9]*\).*/\1/p' tools/synthesis.tcl)

LAYPNR      ?= laypnr
RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: equivalence equivalence-inputs equivalence-fault

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real path of its folder with the inputs in
# in/ below it.
equivalence-inputs:
	test -n "$(EQCHECK_ENGINES)"
	test -f $(EQCHECK_DB)
	test -f $(EQCHECK_HINTS)/hints.lec
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	EQCHECK_DB=$(EQCHECK_DB) EQCHECK_PLACED=$(EQCHECK_DIR)/placed.v EQCHECK_NETLIST=$(EQCHECK_DIR)/in/net.v \
	    $(LAYPNR) -exit tools/eqcheck/netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/netlist.log; exit 1)
	gatesyn ref --top dibang_rwv -G SYNDROME_ENGINES=$(EQCHECK_ENGINES) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --remove-port scan_out --ignore-assertions --findings $(EQCHECK_DIR)/findings.txt \
	    -o $(EQCHECK_DIR)/in/ref.v $(RTL_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	! grep -E "^(stop|z|latch) " $(EQCHECK_DIR)/findings.txt
	cp $(EQCHECK_LIBS) $(EQCHECK_DIR)/in/
	cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/hints
	cp tools/eqcheck/dibang_rwv.yaml $(EQCHECK_DIR)/job.yaml

# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------
# $(call eqcheck_job,FOLDER,STATUS) passes only if the job ends with STATUS.
# Exit 2 means no answer within the budget, which never counts as a pass.
define eqcheck_job
	cd "$$(cd $(1) && pwd -P)" && start=$$(date +%s) && \
	{ timeout $(EQCHECK_WALL) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s" && \
	{ grep -h "Verdict" eqcheck.log eqcheck.out 2>/dev/null | tail -1 | cut -c1-400; true; } && \
	test $$status -eq $(2)
endef

equivalence: equivalence-inputs
	$(call eqcheck_job,$(EQCHECK_DIR),0)

# The gate swap of tests/cases/equivalence_fault.py must be found as a difference.
equivalence-fault: equivalence-inputs
	rm -rf $(EQCHECK_FAULT_DIR)
	mkdir -p $(EQCHECK_FAULT_DIR)
	cp -r $(EQCHECK_DIR)/in $(EQCHECK_DIR)/job.yaml $(EQCHECK_FAULT_DIR)/
	python3 tests/cases/equivalence_fault.py $(EQCHECK_DIR)/in/net.v $(EQCHECK_FAULT_DIR)/in/net.v
	$(call eqcheck_job,$(EQCHECK_FAULT_DIR),1)
