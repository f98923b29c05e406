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
FLOW_SDC_FILES = $(sort $(wildcard constraints/*.sdc))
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

$(FLOW_STAMPS)/%.sha: flow-always
	$(call flow_stamp,flow/scripts/$*.tcl $(FLOW_COMMON),)

# Each stage reads the database of the one before and writes its own, with
# its log beside it.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	/usr/bin/time -f "$(1): %e s" -o $(FLOW_BUILD)/logs/$(1).time \
	    $(FLOW_OPENROAD) flow/scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
	@cat $(FLOW_BUILD)/logs/$(1).time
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
#  Checks
# ------------------------------------------------------------------------------
.PHONY: floorplan-check
floorplan-check: $(FLOW_BUILD)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
