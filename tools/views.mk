# =============================================================================
# views.mk  -  hand-off views of the routed layout
# =============================================================================

VIEWS_FROM    ?= build/flow/signoff/results
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func shift

LAYPNR   ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_FROM)/6_final.odb VIEWS_DEF=$(VIEWS_FROM)/6_final.def

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# laypnr writes the abstract, netlist, models and mode constraints from its own
# database. OpenROAD extracts from the DEF, as sign-off does, because it can't
# read laypnr's database.
.PHONY: views views-check

views:
	test -f $(VIEWS_FROM)/6_final.odb -a -f $(VIEWS_FROM)/6_final.def -a -f $(VIEWS_FROM)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/sdc
	flow/sram_libs.sh $(VIEWS_DIR)/lib

# Constraints of the models, without drivers
	sed '/set_driving_cell/d' constraints/dibang_rwv.sdc > $(VIEWS_DIR)/sdc/dibang_rwv.sdc
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/sdc/

	cp $(VIEWS_FROM)/6_final.gds $(VIEWS_DIR)/dibang_rwv.gds
	$(VIEWS_ENV) $(OPENROAD) -threads $(VIEWS_THREADS) -no_splash -exit scripts/extract_views.tcl \
	    > $(VIEWS_DIR)/logs/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }
	$(VIEWS_ENV) $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_views.tcl \
	    > $(VIEWS_DIR)/logs/layout.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_liberty.tcl \
	        > $(VIEWS_DIR)/logs/liberty_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/liberty_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for mode in $(VIEWS_MODES); do \
	    $(VIEWS_ENV) VIEWS_MODE=$$mode $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_mode_sdc.tcl \
	        > $(VIEWS_DIR)/logs/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory -f tools/views.mk views-check VIEWS_DIR=$(VIEWS_DIR)

views-check:
	python3 scripts/check_views.py $(VIEWS_DIR) > $(VIEWS_DIR)/check.log; status=$$?; cat $(VIEWS_DIR)/check.log; exit $$status

# -----------------------------------------------------------------------------
# Check on its bad input
# -----------------------------------------------------------------------------
# The check must fail on the damaged copy, on exactly the items of its faults.
VIEWS_CASE_DIR   = build/views_case
VIEWS_CASE_FAILS = lef_ports liberty_fast_conditions liberty_fast_load clock_to_output \
                   liberty_shift_slow_arcs clock_to_output_shift liberty_shift_typ_load

.PHONY: views-case
views-case:
	tests/cases/views_bad/damage.sh $(VIEWS_DIR) $(VIEWS_CASE_DIR)
	! python3 scripts/check_views.py $(VIEWS_CASE_DIR) > $(VIEWS_CASE_DIR)/check.log 2>&1
	grep "^FAIL" $(VIEWS_CASE_DIR)/check.log
	for check in $(VIEWS_CASE_FAILS); do grep -q "^FAIL  $$check " $(VIEWS_CASE_DIR)/check.log || exit 1; done
	failed="$$(awk '$$1 == "FAIL" && $$2 != "views" { print $$2 }' $(VIEWS_CASE_DIR)/check.log | sort)"; \
	planted="$$(printf '%s\n' $(VIEWS_CASE_FAILS) | sort)"; \
	test "$$failed" = "$$planted" || { echo "views-case: failed items differ from the planted faults"; exit 1; }
