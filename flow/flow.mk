# ==============================================================================
#  flow.mk  fdn_core implementation targets
# ==============================================================================
# Included by the top-level Makefile and run from the project root.

FLOW_RTL_DIR ?= rtl
FLOW_LANES   ?= 2
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 6
FLOW_HOME    ?= /opt/orfs/flow
FLOW_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

export FLOW_BUILD FLOW_THREADS FLOW_HOME

FLOW_ORFS_WORK    = $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_WORK)/results/ihp-sg13g2/fdn_core/base

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(FLOW_ORFS_WORK) \
            PROJECT_ROOT=$(CURDIR) \
            FLOW_RTL_DIR=$(abspath $(FLOW_RTL_DIR)) \
            FLOW_LANES=$(FLOW_LANES) \
            NUM_CORES=$(FLOW_THREADS)

FLOW_RTL_FILES = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
# The flow times func mode only, so the other modes' constraints are no input.
FLOW_SDC_FILES = $(addprefix constraints/fdn_core_,func.sdc common.sdc bist_enable.sdc)
FLOW_COMMON    = flow/settings.tcl flow/scripts/load.tcl
FLOW_STAMPS    = $(FLOW_BUILD)/stamps

# ------------------------------------------------------------------------------
#  Stage inputs
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their time, so a
# build folder kept from an earlier checkout serves a fresh clone too.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@(echo "$(2)"; cat $(1)) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

.PHONY: flow-always
flow-always: ;

$(FLOW_STAMPS)/synth.sha: flow-always
	$(call flow_stamp,$(FLOW_RTL_FILES) flow/config.mk,$(notdir $(FLOW_RTL_FILES)) lanes $(FLOW_LANES))

FLOW_TIMED_STAMPS = $(addprefix $(FLOW_STAMPS)/,global_place.sha repair.sha detail_place.sha congestion.sha)

$(FLOW_TIMED_STAMPS): $(FLOW_STAMPS)/%.sha: flow-always
	$(call flow_stamp,flow/scripts/$*.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES),)

# Scripts that a stage sources besides the common ones
FLOW_SOURCED_global_route = flow/scripts/diodes.tcl
FLOW_SOURCED_detail_route = flow/scripts/diodes.tcl
FLOW_SOURCED_eco          = flow/scripts/diodes.tcl flow/scripts/clock_walk.tcl flow/scripts/eco_route.tcl
FLOW_SOURCED_close        = flow/scripts/diodes.tcl flow/scripts/eco_route.tcl
FLOW_SOURCED_scan         = flow/scripts/clock_walk.tcl
FLOW_SOURCED_scan_stitch  = flow/scripts/clock_walk.tcl
FLOW_SOURCED_cts          = flow/scripts/clock_walk.tcl

$(FLOW_STAMPS)/%.sha: flow-always
	$(call flow_stamp,flow/scripts/$*.tcl $(FLOW_SOURCED_$*) $(FLOW_COMMON),)

# Each stage reads the database of the one before and writes its own, with
# its log beside it. A second argument names the database that a stage run
# twice reads (FLOW_STAGE_INPUT), and its log.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	/usr/bin/time -f "$(1)$(if $(2),_$(2)): %e s" -o $(FLOW_BUILD)/logs/$(1)$(if $(2),_$(2)).time \
	    env FLOW_STAGE_INPUT=$(2) $(FLOW_OPENROAD) flow/scripts/$(1).tcl \
	    > $(FLOW_BUILD)/logs/$(1)$(if $(2),_$(2)).log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/$(1)$(if $(2),_$(2)).log; exit 1)
	@cat $(FLOW_BUILD)/logs/$(1)$(if $(2),_$(2)).time
endef

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_BUILD)/logs
	rm -rf $(FLOW_ORFS_WORK)
	/usr/bin/time -f "synth: %e s" -o $(FLOW_BUILD)/logs/synth.time \
	    $(FLOW_ORFS) $(CURDIR)/$(FLOW_ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1)
	@cat $(FLOW_BUILD)/logs/synth.time
	cp $(FLOW_ORFS_WORK)/reports/ihp-sg13g2/fdn_core/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------------------
#  Floorplan: outline, memories, ports, scan cells, power grid
# ------------------------------------------------------------------------------
.PHONY: floorplan
floorplan: $(FLOW_BUILD)/2_5_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_STAMPS)/floorplan.sha
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_STAMPS)/macros.sha
	$(call flow_stage,macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb $(FLOW_STAMPS)/pins.sha
	$(call flow_stage,pins)

$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_BUILD)/2_3_pins.odb $(FLOW_STAMPS)/scan.sha
	$(call flow_stage,scan)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_scan.odb $(FLOW_STAMPS)/pdn.sha
	$(call flow_stage,pdn)

# ------------------------------------------------------------------------------
#  Placement: global, repair, detailed
# ------------------------------------------------------------------------------
.PHONY: place
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_pdn.odb $(FLOW_STAMPS)/global_place.sha
	$(call flow_stage,global_place)

# Scan chains by placement, before repair buffers them
$(FLOW_BUILD)/3_1_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_STAMPS)/scan_stitch.sha
	$(call flow_stage,scan_stitch)

$(FLOW_BUILD)/3_2_repair.odb: $(FLOW_BUILD)/3_1_scan_stitch.odb $(FLOW_STAMPS)/repair.sha
	$(call flow_stage,repair)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_2_repair.odb $(FLOW_STAMPS)/detail_place.sha
	$(call flow_stage,detail_place)

# Trial global route of the placed design, for its overflow.
.PHONY: congestion
congestion: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/congestion.sha
	$(call flow_stage,congestion)

# ------------------------------------------------------------------------------
#  Clock tree: tree, then repair on the propagated clocks
# ------------------------------------------------------------------------------
FLOW_CLOCKED_STAMPS = $(addprefix $(FLOW_STAMPS)/,cts.sha cts_repair.sha global_route.sha)

$(FLOW_CLOCKED_STAMPS): $(FLOW_STAMPS)/%.sha: flow-always
	$(call flow_stamp,flow/scripts/$*.tcl $(FLOW_SOURCED_$*) $(FLOW_COMMON) $(FLOW_SDC_FILES),)

# Stages that read the extraction at the corners' spread
FLOW_EXTRACTED_STAMPS = $(addprefix $(FLOW_STAMPS)/,eco.sha close.sha final.sha)

$(FLOW_EXTRACTED_STAMPS): $(FLOW_STAMPS)/%.sha: flow-always
	$(call flow_stamp,flow/scripts/$*.tcl $(FLOW_SOURCED_$*) flow/scripts/corner_parasitics.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES),)

.PHONY: cts
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(call flow_stage,cts)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_1_cts.odb $(FLOW_STAMPS)/cts_repair.sha
	$(call flow_stage,cts_repair)

# Insertion, skew, group spread and memory clock lead at the slow corner.
.PHONY: clock-report
clock-report: $(FLOW_BUILD)/4_cts.odb
	CLOCK_ODB=$(FLOW_BUILD)/4_cts.odb $(FLOW_OPENROAD) scripts/clock_report.tcl

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
.PHONY: route
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_STAMPS)/global_route.sha
	$(call flow_stage,global_route)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_STAMPS)/detail_route.sha
	$(call flow_stage,detail_route)

# Slew, setup and hold repair on the extraction at the corners' spread, then
# detailed routing of the touched nets and the clock trunks
.PHONY: eco
eco: $(FLOW_BUILD)/5_2_eco.odb

$(FLOW_BUILD)/5_route.spef: $(FLOW_BUILD)/5_route.odb $(FLOW_STAMPS)/extract.sha
	$(call flow_stage,extract)

$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef $(FLOW_STAMPS)/eco.sha
	$(call flow_stage,eco)

# Setup repair on the ECO database's own extraction, then the same reroute
.PHONY: close
close: $(FLOW_BUILD)/5_4_close.odb

$(FLOW_BUILD)/5_2_eco.spef: $(FLOW_BUILD)/5_2_eco.odb $(FLOW_STAMPS)/extract.sha
	$(call flow_stage,extract,5_2_eco)

$(FLOW_BUILD)/5_3_close.odb: $(FLOW_BUILD)/5_2_eco.odb $(FLOW_BUILD)/5_2_eco.spef $(FLOW_STAMPS)/close.sha
	$(call flow_stage,close)

# The closing stage again, on the first run's own extraction
$(FLOW_BUILD)/5_3_close.spef: $(FLOW_BUILD)/5_3_close.odb $(FLOW_STAMPS)/extract.sha
	$(call flow_stage,extract,5_3_close)

$(FLOW_BUILD)/5_4_close.odb: $(FLOW_BUILD)/5_3_close.odb $(FLOW_BUILD)/5_3_close.spef $(FLOW_STAMPS)/close.sha
	$(call flow_stage,close,5_3_close)

# ------------------------------------------------------------------------------
#  Final database and GDS
# ------------------------------------------------------------------------------
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAMS    = RM_IHPSG13_1P_2048x64_c2_bm_bist \
                RM_IHPSG13_1P_1024x64_c2_bm_bist \
                RM_IHPSG13_2P_1024x32_c2_bm_bist
FLOW_LEFS     = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
FLOW_GDS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach m,$(FLOW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)

.PHONY: final
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_4_close.odb $(FLOW_STAMPS)/final.sha
	$(call flow_stage,final)

# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Streamed from elsewhere, the GDS loses its vias.
# The memories' LEFs name bit-cell kit cells that their GDS leaves empty.
FLOW_EMPTY_CELLS = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_BUILD)) \
	    --map-files $(FLOW_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' /usr/bin/time -f "gds: %e s" -o $(FLOW_BUILD)/logs/gds.time \
	    klayout -zz -rd design_name=fdn_core -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)
	@cat $(FLOW_BUILD)/logs/gds.time

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
.PHONY: floorplan-check floorplan-cases floorplan-routed-cases
floorplan-check: $(FLOW_BUILD)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The floorplan check on a copy of the placed database with too narrow a
# core margin, which must fail its core_margin item alone.
floorplan-cases: $(FLOW_BUILD)/3_place.odb
	tests/cases/floorplan_margin_bad/run.sh $(FLOW_BUILD)/3_place.odb

# The floorplan check on a copy of the final database with a signal wire on
# TopMetal1, which must fail its signal_layers item alone.
floorplan-routed-cases: $(FLOW_BUILD)/6_final.odb
	tests/cases/floorplan_routed_bad/run.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/3_place.odb

# Insertion, skew, group spread, stagger and memory clock lead in every mode
# at both corners, on the routed database and its extraction at each
# corner's capacitance spread
.PHONY: clock-modes
clock-modes: $(FLOW_BUILD)/6_final.odb
	CLOCK_MODES_DIR=$(FLOW_BUILD)/clock_modes CLOCK_SPEF_SLOW=$(FLOW_BUILD)/6_final_slow.spef \
	    CLOCK_SPEF_FAST=$(FLOW_BUILD)/6_final_fast.spef scripts/clock_modes.sh $(FLOW_BUILD)/6_final.odb

# Hold buffers against 10% of the standard-cell area
.PHONY: hold-area
hold-area: $(FLOW_BUILD)/6_final.odb
	HOLD_ODB=$(FLOW_BUILD)/6_final.odb $(FLOW_OPENROAD) scripts/hold_area.tcl

# Static IR drop per rail at 1.25 times the heavier of the workload and
# scan shift power, at the grid's taps (about 30 minutes)
.PHONY: ir-drop
ir-drop: $(FLOW_BUILD)/6_final.odb
	IR_WORK=$(FLOW_BUILD)/ir_drop IR_SPEF=$(FLOW_BUILD)/6_final.spef scripts/ir_drop.sh

# TopMetal2 lines over 5 um wide keep 5 um to a neighbour beside them for
# over 50 um
.PHONY: tm2-spacing
tm2-spacing: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FLOW_BUILD)/6_final.gds

# Picture of the final layout for the run records
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py \
	    -rd def=$(FLOW_BUILD)/6_final.def -rd png=$(FLOW_BUILD)/routed.png

# No register that drives a memory's address, data or enables has a live
# asynchronous reset (design review R8)
.PHONY: reset-drivers
reset-drivers: $(FLOW_BUILD)/6_final.odb
	RESET_ODB=$(FLOW_BUILD)/6_final.odb $(FLOW_OPENROAD) scripts/reset_macro_drivers.tcl

# Timed netlist runs: rst_n asserted 0.3 ns after a memory write edge (R8),
# and every chain shifted with the four staggered clocks (R3)
.PHONY: timed-reset scan-shift-timed
timed-reset: $(FLOW_BUILD)/6_final.odb
	TIMED_WORK=$(FLOW_BUILD)/timed_reset scripts/timed_reset.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef

scan-shift-timed: $(FLOW_BUILD)/6_final.odb
	TIMED_WORK=$(FLOW_BUILD)/scan_shift_timed scripts/scan_shift_timed.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
