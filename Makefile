# ======================================================================
# Makefile
# fdn_core build, test and sign-off targets
# ======================================================================
SHELL  := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG  = signoff/fdn_core.toml

.PHONY: all ci vectors vectors-check model-test bench mutants xcheck early signoff clean

all: place

# ----------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# The committed vectors must be exactly what the generator writes.
vectors-check:
	rm -rf build/vectors-check
	$(PYTHON) model/gen_vectors.py --out build/vectors-check
	diff -r tests/cases/vectors build/vectors-check

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

xcheck:
	scripts/reset_xcheck.sh

# ----------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------
include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb

.PHONY: chains-check chains-cross-group scan-groups-doc scan-shift
chains-check: place
	$(FLOW_OPENROAD) scripts/check_chains.tcl

# The chain check must fail on copies of the final database with a chain
# element planted in another shift group, and shift-mode hold on a scan
# link planted into a later group.
chains-cross-group: final
	tests/cases/chains_cross_group/run.sh $(FLOW_BUILD)/6_final.odb

# doc/scan_groups.rst is written from the final database. RUN names the run
# that built it, for example RUN="run 19".
scan-groups-doc: final
	@test -n "$(RUN)" || { echo "scan-groups-doc: RUN must name the run that built the database"; exit 1; }
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb CHECK_RST=doc/scan_groups.rst CHECK_RUN="$(RUN)" \
	    $(FLOW_OPENROAD) scripts/check_chains.tcl

scan-shift: place
	scripts/scan_shift.sh

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: model-test vectors-check mutants xcheck place early floorplan-check chains-check scan-shift

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Builds synthesis to GDS, then runs the sign-off command and every own
# check on the final database. All of them run, and the target fails if
# any of them fails.
OWN_CHECKS = xcheck floorplan-check chains-check scan-shift-final clock-modes hold-area \
             ir-drop tm2-spacing reset-drivers timed-reset scan-shift-timed

.PHONY: scan-shift-final own-checks
scan-shift-final: final
	SCAN_SHIFT_WORK=build/scan_shift_final scripts/scan_shift.sh $(FLOW_BUILD)/6_final.odb

own-checks: final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

signoff: final
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
