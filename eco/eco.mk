# ==============================================================================
#  eco.mk  release 1.1 targets
# ==============================================================================
# Included by the top-level Makefile and run from the project root. Release
# 1.1 is the frozen sources with eco/release_1_1.patch applied in a copy.

ECO_BUILD  = build/eco1
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCH  = eco/release_1_1.patch
ECO_CONFIG = signoff/fdn_core_eco1.toml

.PHONY: eco-source eco-model-test eco-vectors eco-vectors-check eco-bench eco-mutants eco-synth

# ------------------------------------------------------------------------------
#  Patched sources
# ------------------------------------------------------------------------------
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --forward --batch --no-backup-if-mismatch -r - < $(ECO_PATCH)

eco-model-test: eco-source
	$(PYTHON) $(ECO_SOURCE)/model/test_model.py

# The committed vectors of release 1.1 must be exactly what its generator
# writes.
eco-vectors: eco-source
	rm -rf eco/vectors
	$(PYTHON) $(ECO_SOURCE)/model/gen_vectors.py --out eco/vectors

eco-vectors-check: eco-source
	rm -rf $(ECO_BUILD)/vectors-check
	$(PYTHON) $(ECO_SOURCE)/model/gen_vectors.py --out $(ECO_BUILD)/vectors-check
	diff -r eco/vectors $(ECO_BUILD)/vectors-check

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco-mutants: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_mutants

# ------------------------------------------------------------------------------
#  Reference netlist
# ------------------------------------------------------------------------------
# The frozen synthesis on the patched RTL. Equivalence compares the ECO's
# final netlist with it.
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_RTL_DIR=$(ECO_SOURCE)/rtl FLOW_BUILD=$(ECO_BUILD)/flow
