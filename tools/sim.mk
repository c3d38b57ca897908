# =============================================================================
# sim.mk  -  four-state testbench runs with Poppy
# =============================================================================

SIM_BUILD   ?= build/sim
SIM_TESTS   ?= xcheck resets
SIM_PERIOD  ?= 7.407
SIM_THREADS ?= 2
RTL_SOURCES ?= rtl/rwv_pkg.sv $(filter-out rtl/rwv_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TB_SOURCES  = tb/rwv_tb_code_pkg.sv tb/rwv_tb_pairs_pkg.sv tb/dibang_rwv_tb.sv
TB_DATA     = $(wildcard tests/cases/*.hex)
KIT_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# One log per test. A run passes only when its last line is BENCH PASS.
.PHONY: sim-four-state

sim-four-state: $(foreach test,$(SIM_TESTS),$(SIM_BUILD)/$(test).log)

$(SIM_BUILD)/%.log: $(RTL_SOURCES) $(TB_SOURCES) $(TB_DATA)
	mkdir -p $(SIM_BUILD)
	poppy sim --top dibang_rwv_tb --threads $(SIM_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
	    $(addprefix -v ,$(KIT_MODELS)) $(RTL_SOURCES) $(TB_SOURCES) \
	    +test=$* +period_ns=$(SIM_PERIOD) > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	tail -1 $@.tmp | grep -qx "BENCH PASS" || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Copies of the RTL
# -----------------------------------------------------------------------------
# Each run is COPY/TEST, and the copy's RTL lies in COPY/rtl under COPY_DIR.
# The log and the exit status are kept whatever the result, and
# scripts/engine_runs.py judges them.
COPY_DIR    ?= build/engines
COPY_RUNS   ?=
COPY_PERIOD ?= 8.333

.PHONY: sim-copies

sim-copies: $(foreach run,$(COPY_RUNS),$(COPY_DIR)/$(run).status)

$(COPY_DIR)/%.status: $(TB_SOURCES) $(TB_DATA)
	mkdir -p $(@D)
	status=0; poppy sim --top dibang_rwv_tb --threads $(SIM_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
	    $(addprefix -v ,$(KIT_MODELS)) $(addprefix $(@D)/rtl/,$(notdir $(RTL_SOURCES))) $(TB_SOURCES) \
	    +test=$(notdir $*) +period_ns=$(COPY_PERIOD) > $(COPY_DIR)/$*.log 2>&1 || status=$$?; \
	echo $$status > $@

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The netlist runs from X on the kit's cell models with -nospecify. Each run
# traces the chains, flushes them in the simulator and writes scan_shift.rpt,
# one row a chain and a closing SCAN SHIFT PASS or FAIL line.
SCAN_BUILD      ?= build/scan
SCAN_RUN        ?= final
SCAN_NETLIST    ?= build/flow/signoff/results/6_final.v
SCAN_REPORT     ?= build/flow/signoff/reports/scan_chains.rpt
SCAN_THREADS    ?= 4
SCAN_TIMEOUT    ?= 1200
SCAN_DIR         = $(SCAN_BUILD)/$(SCAN_RUN)
SCAN_PIN_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: scan-shift scan-shift-case scan-shift-ci scan-shift-case-ci

# A failed trace or simulation still reaches the verdict, which then fails.
scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	set -o pipefail; status=0; \
	python3 scripts/scan_shift.py trace --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --models $(SCAN_PIN_MODELS) --out $(SCAN_DIR) > $(SCAN_DIR)/trace.log 2>&1; \
	timeout $(SCAN_TIMEOUT) poppy sim --top scan_shift_tb --threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify \
	    $(addprefix -v ,$(KIT_MODELS)) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	    -f $(SCAN_DIR)/shift.f +trace=$(SCAN_DIR)/shift_trace.txt > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py check --dir $(SCAN_DIR) --sim-status $$status | tee $(SCAN_DIR)/scan_shift.rpt

# The check must fail on a copy with two broken chains, and name both.
SCAN_CASE = tests/cases/scan_bad

scan-shift-case:
	mkdir -p $(SCAN_BUILD)/bad_input
	python3 $(SCAN_CASE)/break_chains.py make --netlist $(SCAN_NETLIST) --models $(SCAN_PIN_MODELS) \
	    --out $(SCAN_BUILD)/bad_input/dibang_rwv_bad.v
	! $(MAKE) --no-print-directory -s scan-shift SCAN_RUN=bad SCAN_NETLIST=$(SCAN_BUILD)/bad_input/dibang_rwv_bad.v
	python3 $(SCAN_CASE)/break_chains.py verify $(SCAN_BUILD)/bad/scan_shift.rpt

# CI placement, with a netlist written from its placed database
SCAN_CI_RUN     = $(FLOW_BUILD)/ci
SCAN_CI_NETLIST = $(SCAN_BUILD)/ci_input/3_5_place_dp.v

$(SCAN_CI_NETLIST): $(SCAN_CI_RUN)/results/3_5_place_dp.odb
	mkdir -p $(@D)
	echo "read_db $<; write_verilog $@.tmp" > $(@D)/write_verilog.tcl
	$(LAYPNR) -exit $(@D)/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 || (tail -20 $(@D)/write_verilog.log; exit 1)
	mv $@.tmp $@

scan-shift-ci: $(SCAN_CI_NETLIST)
	$(MAKE) --no-print-directory -s scan-shift SCAN_RUN=ci SCAN_NETLIST=$(SCAN_CI_NETLIST) \
	    SCAN_REPORT=$(SCAN_CI_RUN)/reports/scan_chains.rpt

scan-shift-case-ci: $(SCAN_CI_NETLIST)
	$(MAKE) --no-print-directory scan-shift-case SCAN_NETLIST=$(SCAN_CI_NETLIST) \
	    SCAN_REPORT=$(SCAN_CI_RUN)/reports/scan_chains.rpt
