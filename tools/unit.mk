# =============================================================================
# unit.mk  -  scanner and intake unit benches with Poppy
# =============================================================================

UNIT_BUILD   ?= build/unit
UNIT_RTL     ?= rtl
UNIT_THREADS ?= 2
UNIT_SEED    ?= 1
UNIT_CASES    = tests/cases/unit_bad

SCANNER_UNIT_BENCH ?= tests/unit/rwv_record_scanner_tb.sv
INTAKE_UNIT_BENCH  ?= tests/unit/rwv_intake_tb.sv

SCANNER_UNIT_RTL = rwv_pkg.sv rwv_record_scanner.sv
INTAKE_UNIT_RTL  = rwv_pkg.sv rwv_clock_gate.sv rwv_sram.sv rwv_word_feeder.sv rwv_ref_bank.sv \
                   rwv_record_scanner.sv rwv_slot_table.sv rwv_ref_buffer.sv

UNIT_SIM = poppy sim --threads $(UNIT_THREADS) --timescale 1ns/1ps --seed $(UNIT_SEED)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# A bench passes only when the simulator exits 0 and its last line is
# UNIT PASS. The log keeps the whole output either way.
.PHONY: unit unit-scanner unit-intake unit-case

unit: unit-scanner unit-intake

unit-scanner:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) --top rwv_record_scanner_tb $(addprefix $(UNIT_RTL)/,$(SCANNER_UNIT_RTL)) \
	    $(SCANNER_UNIT_BENCH) > $(UNIT_BUILD)/scanner.log 2>&1 || (tail -20 $(UNIT_BUILD)/scanner.log; exit 1)
	tail -1 $(UNIT_BUILD)/scanner.log | grep -qx "UNIT PASS" || (tail -20 $(UNIT_BUILD)/scanner.log; exit 1)
	grep -v ERROR $(UNIT_BUILD)/scanner.log | tail -6

unit-intake:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) --top rwv_intake_tb +define+FUNCTIONAL $(addprefix -v ,$(KIT_MODELS)) \
	    $(addprefix $(UNIT_RTL)/,$(INTAKE_UNIT_RTL)) $(INTAKE_UNIT_BENCH) \
	    > $(UNIT_BUILD)/intake.log 2>&1 || (tail -20 $(UNIT_BUILD)/intake.log; exit 1)
	tail -1 $(UNIT_BUILD)/intake.log | grep -qx "UNIT PASS" || (tail -20 $(UNIT_BUILD)/intake.log; exit 1)
	grep -v ERROR $(UNIT_BUILD)/intake.log | tail -19

# -----------------------------------------------------------------------------
# Damaged copies
# -----------------------------------------------------------------------------
# Each bench must fail on its damaged copy of the RTL, with the message that
# the damage calls for. The intake copy must leave the waiting word 0 behind
# in all six cases that free its slot, and fail nothing else. The release 2.0
# intake must fail both passing cases, each also with the late word 59 that
# the slot writes show, and nothing else. The bank copy must fail only the
# bank read phase, and only with words late in their slots.
SCANNER_CASE_MESSAGE = ERROR .* every base: moved slot [0-9]* .*, expected slot [0-9]* .*(search from base [1-9]
INTAKE_CASE_MESSAGE  = ERROR .*: word 0 of track [0-9]* still waiting in cycle
INTAKE_CASE_COUNT    = 6
PASSING_CASE_INPUT   = $(UNIT_CASES)/release_2_0/rwv_ref_buffer.sv
PASSING_CASE_MESSAGE = ERROR cycle [0-9]*, passing [a-z ]*: track [0-9]* pair [0-9a-f]* not ready for read-back in cycle
PASSING_CASE_LATE    = ERROR cycle [0-9]*, passing [a-z ]*: word 59 of track [0-9]* pair [0-9a-f]* taken in cycle [0-9]*, not in its slot by
PASSING_CASE_PHASES  = "unread pairs" "held records"
PASSING_CASE_COUNT   = 4
PASSING_CASE_LOG     = $(UNIT_BUILD)/case_release_2_0/intake.log
BANK_CASE_INPUT      = $(UNIT_CASES)/bank_write_after_read.sed
BANK_CASE_MESSAGE    = ERROR cycle [0-9]*, bank reads: word [0-9]* of track [0-9]* pair [0-9a-f]* taken in cycle [0-9]*, not in its slot by the end of cycle
BANK_CASE_LOG        = $(UNIT_BUILD)/case_bank/intake.log

unit-case:
	$(UNIT_CASES)/damage.sh $(UNIT_CASES)/scanner_no_rotation.sed rtl $(UNIT_BUILD)/case_scanner/rtl
	! $(MAKE) --no-print-directory -s unit-scanner UNIT_RTL=$(UNIT_BUILD)/case_scanner/rtl \
	    UNIT_BUILD=$(UNIT_BUILD)/case_scanner > /dev/null
	tail -1 $(UNIT_BUILD)/case_scanner/scanner.log | grep "^UNIT FAIL"
	grep -m 1 "$(SCANNER_CASE_MESSAGE)" $(UNIT_BUILD)/case_scanner/scanner.log
	$(UNIT_CASES)/damage.sh $(UNIT_CASES)/intake_open_at_entry.sed rtl $(UNIT_BUILD)/case_intake/rtl
	! $(MAKE) --no-print-directory -s unit-intake UNIT_RTL=$(UNIT_BUILD)/case_intake/rtl \
	    UNIT_BUILD=$(UNIT_BUILD)/case_intake > /dev/null
	tail -1 $(UNIT_BUILD)/case_intake/intake.log | grep "^UNIT FAIL $(INTAKE_CASE_COUNT) errors"
	grep "$(INTAKE_CASE_MESSAGE)" $(UNIT_BUILD)/case_intake/intake.log
	test "$$(grep -c "$(INTAKE_CASE_MESSAGE)" $(UNIT_BUILD)/case_intake/intake.log)" -eq $(INTAKE_CASE_COUNT) || \
	    { echo "unit-case: the intake copy must leave word 0 waiting in $(INTAKE_CASE_COUNT) cases"; exit 1; }
	$(UNIT_CASES)/damage.sh $(PASSING_CASE_INPUT) rtl $(UNIT_BUILD)/case_release_2_0/rtl
	! $(MAKE) --no-print-directory -s unit-intake UNIT_RTL=$(UNIT_BUILD)/case_release_2_0/rtl \
	    UNIT_BUILD=$(UNIT_BUILD)/case_release_2_0 > /dev/null
	tail -1 $(PASSING_CASE_LOG) | grep "^UNIT FAIL $(PASSING_CASE_COUNT) errors"
	grep "$(PASSING_CASE_MESSAGE)" $(PASSING_CASE_LOG)
	for phase in $(PASSING_CASE_PHASES); do \
	    test "$$(grep -c "$${phase}: .* not ready for read-back in cycle" $(PASSING_CASE_LOG))" -eq 1 || \
	    { echo "unit-case: the release 2.0 intake must fail the passing case '$$phase' once"; exit 1; }; \
	done
	if grep "ERROR cycle" $(PASSING_CASE_LOG) | grep -v -e "$(PASSING_CASE_MESSAGE)" -e "$(PASSING_CASE_LATE)"; then \
	    echo "unit-case: the release 2.0 intake fails other checks"; exit 1; \
	fi
	$(UNIT_CASES)/damage.sh $(BANK_CASE_INPUT) rtl $(UNIT_BUILD)/case_bank/rtl
	! $(MAKE) --no-print-directory -s unit-intake UNIT_RTL=$(UNIT_BUILD)/case_bank/rtl \
	    UNIT_BUILD=$(UNIT_BUILD)/case_bank > /dev/null
	tail -1 $(BANK_CASE_LOG) | grep "^UNIT FAIL"
	grep -m 1 "$(BANK_CASE_MESSAGE)" $(BANK_CASE_LOG)
	if grep "ERROR cycle" $(BANK_CASE_LOG) | grep -v -e "$(BANK_CASE_MESSAGE)"; then \
	    echo "unit-case: the bank copy fails other checks"; exit 1; \
	fi
