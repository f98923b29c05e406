# ======================================================================
# Makefile
# fdn_core build, test and sign-off targets
# ======================================================================
SHELL  := /bin/bash
PYTHON ?= python3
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

.PHONY: chains-check scan-shift
chains-check: place
	$(FLOW_OPENROAD) scripts/check_chains.tcl

scan-shift: place
	scripts/scan_shift.sh

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: model-test vectors-check mutants xcheck place early floorplan-check chains-check scan-shift

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf build/*
