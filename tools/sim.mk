# =============================================================================
# sim.mk  -  four-state testbench runs with Poppy
# =============================================================================

SIM_BUILD   ?= build/sim
SIM_TESTS   ?= xcheck resets
SIM_PERIOD  ?= 8.333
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
