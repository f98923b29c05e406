# ======================================================================
# Makefile
# fdn_core build, test and sign-off targets
# ======================================================================
SHELL  := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG  = signoff/fdn_core.toml

.PHONY: all ci vectors vectors-check spacing-check model-test bench mutants xcheck early signoff clean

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

# slot_sched's list of refused start spacings must be exactly what the
# generator derives from the line program. SLOT_SCHED can name another
# file, such as tests/cases/slot_spacing_bad/spacing_allowed_bad.sv.
SLOT_SCHED ?= rtl/slot_sched.sv

spacing-check:
	mkdir -p build/spacing-check
	$(PYTHON) model/gen_slot_spacing.py > build/spacing-check/generated.sv
	sed -n '/allowed = (spacing >= /,/return allowed;/p' $(SLOT_SCHED) | sed '1d;$$d' \
	    > build/spacing-check/rtl.sv
	diff build/spacing-check/generated.sv build/spacing-check/rtl.sv

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

xcheck:
	scripts/reset_xcheck.sh

# Register clock gating over the bench runs: gates open at every load, and
# the workload's open edges as in tests/cases/gating_duty/expected.txt.
# gating-table writes a fresh table beside the build, never the committed one.
.PHONY: gating-check gating-table gating-cases
gating-check:
	tests/gating/gating_check.sh

gating-table:
	tests/gating/gating_check.sh --write build/gating_duty.txt

# The gating check on copies of rtl/ with one gate spoiled, each of which
# must fail its own item
gating-cases:
	@status=0; \
	tests/cases/gating_always_open/run.sh || status=1; \
	tests/cases/gating_late_enable/run.sh || status=1; \
	exit $$status

# The lane accumulator's sums and saturation against the reference model,
# and the same test on a copy of rtl/ whose overflow test is stuck at 0,
# which it must fail
.PHONY: lane-saturation lane-saturation-cases
lane-saturation:
	tests/lane_saturation/run.sh

lane-saturation-cases:
	tests/cases/lane_saturation_bad/run.sh

# MBIST runs of all ten memories cut by rst_n over the March elements and
# the clear, with LANES = 2 and 3, and the same test on a copy of rtl/
# whose memory clocks stop with busy, which it must fail
.PHONY: mbist-reset mbist-reset-cases
mbist-reset:
	tests/mbist_reset/run.sh

mbist-reset-cases:
	tests/cases/mbist_reset_bad/run.sh

# MBIST_STATUS captured around rst_n after a failed run of bank 3, with
# jtag_tck at 20 MHz, and the same test on a copy of rtl/ whose fail flags
# clear on rst_n, which it must fail
.PHONY: mbist-status-reset mbist-status-reset-cases
mbist-status-reset:
	tests/mbist_status_reset/run.sh

mbist-status-reset-cases:
	tests/cases/mbist_status_reset_bad/run.sh

# SLOT_EN, RATE and MUTE after a run of all ten memories started at 96 kHz,
# read from the returns, and the same test on a copy of rtl/ whose run
# ends with RATE at 1, which it must fail
.PHONY: mbist-clear mbist-clear-cases
mbist-clear:
	tests/mbist_clear/run.sh

mbist-clear-cases:
	tests/cases/mbist_clear_bad/run.sh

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

# The generated tables of doc/test.rst and doc/integration.rst, from the
# final database and doc/scan_groups.rst of the same run.
.PHONY: note-tables
note-tables: final
	@test -n "$(RUN)" || { echo "note-tables: RUN must name the run that built the database"; exit 1; }
	NOTE_ODB=$(FLOW_BUILD)/6_final.odb NOTE_RUN="$(RUN)" $(FLOW_OPENROAD) scripts/note_tables.tcl

scan-shift: place
	scripts/scan_shift.sh

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci: model-test vectors-check spacing-check mutants xcheck gating-check gating-cases lane-saturation lane-saturation-cases \
    mbist-reset mbist-reset-cases mbist-status-reset mbist-status-reset-cases mbist-clear mbist-clear-cases \
    place early floorplan-check floorplan-cases chains-check scan-shift \
    antenna-strict-cases

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Builds synthesis to GDS, then runs the sign-off command and every own
# check on the final database. All of them run, and the target fails if
# any of them fails.
OWN_CHECKS = xcheck floorplan-check chains-check scan-shift-final clock-modes hold-area \
             ir-drop tm2-spacing reset-drivers timed-reset scan-shift-timed bist-final \
             scan-capture antenna-strict

.PHONY: scan-shift-final own-checks clock-cases antenna-strict antenna-strict-cases
scan-shift-final: final
	SCAN_SHIFT_WORK=build/scan_shift_final scripts/scan_shift.sh $(FLOW_BUILD)/6_final.odb

# Antenna ratios of the final GDS with a stricter copy of the kit's deck,
# which sees the gates and wire inside the memory macros and gives a net
# its diode only from the metal that joins it (it can take over half an
# hour)
ANTENNA_STRICT = ANTENNA_WORK=$(FLOW_BUILD)/antenna_strict scripts/antenna_strict.sh $(FLOW_BUILD)/6_final.gds fdn_core
antenna-strict: final
	$(ANTENNA_STRICT)

# The strict antenna check on small layouts that the case writes. A gate
# with a long wire and no diode must fail, as must one whose diode joins
# it only above the wire, and one whose diode joins on Metal1 must pass.
antenna-strict-cases:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/antenna_strict_bad/run.sh

# The clock report on bad inputs over the current final database, each of
# which must fail exactly its own item. It builds nothing.
clock-cases:
	@status=0; \
	FLOW_BUILD=$(FLOW_BUILD) tests/cases/clock_stagger_bad/run.sh || status=1; \
	FLOW_BUILD=$(FLOW_BUILD) tests/cases/clock_lead_bad/run.sh || status=1; \
	exit $$status

# The own checks run one after another, except the strict antenna check,
# the longest, which runs beside them from its script (two makes that
# depend on the final database must not run at once) and prints its log
# at the end.
own-checks: final
	@failed=""; \
	$(if $(filter antenna-strict,$(OWN_CHECKS)),$(ANTENNA_STRICT) > $(FLOW_BUILD)/antenna_strict.log 2>&1 & antenna=$$!;) \
	for check in $(filter-out antenna-strict,$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(if $(filter antenna-strict,$(OWN_CHECKS)),wait $$antenna || failed="$$failed antenna-strict"; cat $(FLOW_BUILD)/antenna_strict.log;) \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# make signoff builds the design to its GDS, then runs the sign-off and
# every own check on it side by side; the sign-off's output is kept in
# build/signoff_run.log and printed at the end. SIGNOFF_FLAGS passes
# options to the sign-off command, such as --record.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff: final
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(CONFIG) > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$run || status=1; \
	cat build/signoff_run.log; \
	exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# Written from the final database as it stands, which these targets never
# rebuild: run 'make final' first. Each mode's SDC is flattened at each
# corner, and the Liberty models of func and shift are written from those
# files less their driving cells, one corner and mode a session. The
# derated share of each input's setup and hold is measured in a session of
# its own and added to the model (flow/scripts/handoff_share.tcl).
HANDOFF_DIR     = build/handoff
HANDOFF_MODES   = func shift capture bist
HANDOFF_MODELS  = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_INPUTS  = $(addprefix $(FLOW_BUILD)/,6_final.odb 6_final.gds 6_final_slow.spef 6_final_fast.spef)

define handoff_step
	/usr/bin/time -f "$(1): %e s" -o $(HANDOFF_DIR)/logs/$(1).time \
	    env HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(FLOW_OPENROAD) flow/scripts/handoff_$(3).tcl \
	    > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1)
	@cat $(HANDOFF_DIR)/logs/$(1).time

endef

.PHONY: handoff handoff-check handoff-cases
handoff:
	@for input in $(HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "handoff: $$input not found, run make final first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/fdn_core.gds
# The SPEF are the flow's extraction, with each corner's spread in the unit.
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(FLOW_BUILD)/6_final_$$corner.spef $(HANDOFF_DIR)/fdn_core_$$corner.spef; \
	done
	$(call handoff_step,views,,views)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,sdc_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),sdc)))
	$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,share_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),share)))
	$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,model_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner),model)))
	@ls -l $(HANDOFF_DIR)

handoff-check:
	HANDOFF_DIR=$(HANDOFF_DIR) PYTHON_EXE=$(PYTHON_EXE) scripts/handoff_readback.sh

# The read-back on spoiled copies of the views, each of which it must refuse
handoff-cases:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/handoff_bad/run.sh $(HANDOFF_DIR)

clean:
	rm -rf build/*

# ----------------------------------------------------------------------
# Test on the final netlist
# ----------------------------------------------------------------------
# MBIST through the TAP with and without a memory fault, and scan capture
# on the timed netlist against zero-delay
.PHONY: bist-final scan-capture
bist-final: $(FLOW_BUILD)/6_final.odb
	BIST_FINAL_WORK=$(FLOW_BUILD)/bist_final scripts/bist_final.sh $(FLOW_BUILD)/6_final.odb

scan-capture: $(FLOW_BUILD)/6_final.odb
	TIMED_WORK=$(FLOW_BUILD)/scan_capture scripts/scan_capture.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
