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

# ------------------------------------------------------------------------------
#  Netlist edit and placement on release 1.0's final database
# ------------------------------------------------------------------------------
# The registers whose next state the patch changes, and the registers it adds
ECO_TARGETS = 'u_out_tx.g_entry[*].entry_q[*]/D' 'u_jtag_tap.dr_shift_q[28]/D' 'u_jtag_tap.dr_shift_q[29]/D'
ECO_NEW     = 'u_ain_rx.mute[*]'
ECO_FLOW    = $(ECO_BUILD)/flow
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-cones eco-edit eco-route eco-final
# The netlist of the start database, whose nets the cones reuse where a net
# of the patched netlist takes the same values
$(ECO_FLOW)/start.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_FLOW)
	env ECO_START=$< ECO_OUT=$@ $(FLOW_OPENROAD) eco/netlist.tcl > $(ECO_FLOW)/start_netlist.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/start_netlist.log; exit 1)

eco-cones: eco-synth $(ECO_FLOW)/start.v
	$(PYTHON) eco/cone.py --netlist $(ECO_FLOW)/1_synth.v --old $(ECO_FLOW)/start.v --liberty $(ECO_LIBERTY) \
	    $(addprefix --target ,$(ECO_TARGETS)) $(addprefix --new ,$(ECO_NEW)) --out $(ECO_FLOW)/eco_cones.tcl

# The floorplan stage's record of release 1.0 goes with the database: the
# ECO keeps its outline. The edit runs at 2 threads, as in runs 29e and 29f.
ECO_EDIT_THREADS = 2

eco-edit: eco-cones $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_FLOW)/logs
	cp $(FLOW_BUILD)/floorplan.txt $(ECO_FLOW)/floorplan.txt
	/usr/bin/time -f "eco edit: %e s" -o $(ECO_FLOW)/logs/edit.time \
	    env FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/6_final.odb ECO_SPEF=$(FLOW_BUILD)/6_final.spef \
	    ECO_CONES=$(ECO_FLOW)/eco_cones.tcl \
	    ECO_DIR=$(ECO_FLOW) FLOW_THREADS=$(ECO_EDIT_THREADS) openroad -exit -no_init -no_splash -threads $(ECO_EDIT_THREADS) \
	    eco/edit.tcl > $(ECO_FLOW)/logs/edit.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/logs/edit.log; exit 1)
	@cat $(ECO_FLOW)/logs/edit.time

# ------------------------------------------------------------------------------
#  Route of the changed nets, every other net held
# ------------------------------------------------------------------------------
# Every net that the edit did not list is held as special wiring while the
# listed nets are routed, and the result must carry every unlisted net's
# wiring word for word as release 1.0's final DEF has it.
ECO_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# The router repeats its result exactly at a fixed thread count; runs 29e
# and 29f routed with 8. The steps around it use as many.
ECO_ROUTE_THREADS = 8
ECO_OPENROAD      = env FLOW_THREADS=$(ECO_ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS)

define eco_step
	/usr/bin/time -f "eco $(1): %e s" -o $(ECO_FLOW)/logs/$(1).time $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1)
	@cat $(ECO_FLOW)/logs/$(1).time
endef

eco-route: eco-edit
	$(call eco_step,def,env ECO_START=$(ECO_FLOW)/eco_1_edit.odb ECO_OUT=$(ECO_FLOW)/eco_edit.def $(ECO_OPENROAD) eco/def.tcl)
	$(call eco_step,hold,$(PYTHON) eco/hold_nets.py $(ECO_TECH_LEF) $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_held.def)
	$(call eco_step,check_held,openroad -python -exit -no_splash eco/check_held.py $(ECO_FLOW)/eco_edit.def \
	    $(ECO_FLOW)/eco_held.def $(FLOW_LEFS))
	$(call eco_step,route,env FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) eco/route_changed.tcl)
	$(call eco_step,splice,$(PYTHON) eco/splice_routes.py $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_spliced.def)
	$(call eco_step,compare,$(PYTHON) eco/compare_routes.py $(FLOW_BUILD)/6_final.def $(ECO_FLOW)/eco_spliced.def $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_removed_nets.txt)
	$(call eco_step,finish,env FLOW_BUILD=$(ECO_FLOW) ECO_DEF=$(ECO_FLOW)/eco_spliced.def $(ECO_OPENROAD) eco/finish.tcl)

# ------------------------------------------------------------------------------
#  Final database, extraction and GDS
# ------------------------------------------------------------------------------
# The frozen flow's final stage and GDS rule, on the ECO's folder. -o keeps
# the GDS rule from building the final database there again.
eco-final: eco-route
	$(call eco_step,final,env FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) flow/scripts/final.tcl)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

# ------------------------------------------------------------------------------
#  Own checks of release 1.1
# ------------------------------------------------------------------------------
# Release 1.0's own checks on the ECO's final database and the patched
# sources, each with its work folder under $(ECO_BUILD). None of them
# rebuilds the ECO (make eco-final does): -o keeps the frozen flow's rules
# from remaking the ECO folder's final database and GDS.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds

ECO_OWN_CHECKS = eco-xcheck eco-floorplan-check eco-chains-check eco-scan-shift-final eco-clock-modes \
                 eco-hold-area eco-ir-drop eco-tm2-spacing eco-reset-drivers eco-timed-reset \
                 eco-scan-shift-timed eco-bist-final eco-scan-capture

.PHONY: eco-own-checks eco-signoff $(ECO_OWN_CHECKS)

eco-xcheck:
	XCHECK_WORK=$(ECO_BUILD)/xcheck scripts/reset_xcheck.sh $(ECO_SOURCE)/rtl

# The ECO has no placed database of its own: its placed utilization is
# release 1.0's placed figure with the cells that the ECO adds and removes.
eco-floorplan-check:
	env FLOW_BUILD=$(ECO_FLOW) CHECK_ODB=$(ECO_FLOW)/6_final.odb CHECK_START_PLACED=$(FLOW_BUILD)/3_place.odb \
	    CHECK_START_FINAL=$(FLOW_BUILD)/6_final.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

eco-chains-check:
	env FLOW_BUILD=$(ECO_FLOW) CHECK_ODB=$(ECO_FLOW)/6_final.odb CHECK_REPORT=$(ECO_BUILD)/check_chains/groups.rpt \
	    $(FLOW_OPENROAD) scripts/check_chains.tcl

eco-scan-shift-final:
	FLOW_BUILD=$(ECO_FLOW) SCAN_SHIFT_WORK=$(ECO_BUILD)/scan_shift_final scripts/scan_shift.sh $(ECO_FLOW)/6_final.odb

# The workload's activity comes from the patched RTL and bench.
eco-ir-drop:
	env IR_CONFIG=$(ECO_CONFIG) IR_DESIGN=eco/design.json $(ECO_CHECK_MAKE) ir-drop

# Release 1.1 reads IDCODE version 2.
eco-bist-final:
	env BIST_IDCODE=2FDC00A3 $(ECO_CHECK_MAKE) bist-final

# Clock targets on the ECO's database; the ECO stops on a miss.
eco-clock-modes eco-hold-area eco-tm2-spacing eco-reset-drivers eco-timed-reset eco-scan-shift-timed eco-scan-capture:
	$(ECO_CHECK_MAKE) $(patsubst eco-%,%,$@)

eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE 1.1 OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE 1.1 OWN CHECKS PASS"

# ------------------------------------------------------------------------------
#  Sign-off of release 1.1
# ------------------------------------------------------------------------------
# The ECO from the patch to the GDS, its sign-off and its own checks. All of
# them run, and the target fails if any of them fails. ECO_SIGNOFF_FLAGS
# passes options to the sign-off command, such as --record.
ECO_SIGNOFF_FLAGS ?=

eco-signoff: eco-final
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
#  Hand-off views of release 1.1
# ------------------------------------------------------------------------------
# The views of release 1.0's hand-off, written from the ECO's final database
# (make eco-final first) to $(ECO_HANDOFF_DIR), and read back.
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff

eco-handoff-check:
	env READBACK_DIR=$(ECO_BUILD)/handoff_check $(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff-check
