# ============================================================================
# Makefile : maize_mre from RTL to the placed layout
# ============================================================================

include tools/tools.mk

# ---------------------------------------------------------------- folders
BUILD     := build
STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
RESULTS   := $(FLOW_WORK)/results/asap7/maize_mre/base
DEFS      := $(FLOW_WORK)/def
IMAGES    := $(FLOW_WORK)/images
REPORTS   := $(FLOW_WORK)/reports

# ---------------------------------------------------------------- threads
# Every run takes four threads, pinned to CPUS (the first four CPUs that
# this make may use, unless given).
CPUS   ?= $(shell python3 -c 'import os; print(",".join(str(c) for c in sorted(os.sched_getaffinity(0))[:4]))')
PINNED := taskset -c $(CPUS)

# ---------------------------------------------------------------- sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/func.sdc

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
        OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4

.PHONY: all synth synth-units floorplan place images model sim clean FORCE

all: place

# ---------------------------------------------------------------- content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when an input's content changes and
# not when a file is merely touched. Arguments: name, files hashed, other
# words hashed (tool versions, settings), prerequisites built first.
define content_stamp
$(STAMPS)/$(1).sha: $(2) $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# DEF copy of a saved stage: $(call stage_def,STEM)
define stage_def
	mkdir -p $(DEFS)
	STAGE_DB=$(RESULTS)/$(1).odb STAGE_DEF=$(DEFS)/$(1).def $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl > $(DEFS)/$(1).log 2>&1
endef

# ---------------------------------------------------------------- synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS)))

synth: $(SYNTH_DIR)/maize_mre.v

$(SYNTH_DIR)/maize_mre.v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(PINNED) $(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# cell counts by unit, from a run that keeps the units apart
synth-units:
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_KEEP_UNITS=1 $(PINNED) $(SYNTHESIZE) $(SYNTH_DIR)/units $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units/cells_by_unit.txt

# ---------------------------------------------------------------- floorplan
# outline, pins, scan flops, macros, taps and power grid
FLOORPLAN_INPUTS := $(SYNTH_DIR)/maize_mre.v $(FUNC_SDC) flow/config.mk flow/dont_use.tcl \
                    flow/bands.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/write_def.tcl

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION)))

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/maize_mre.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(PINNED) $(FLOW) do-1_synth do-floorplan
	$(call stage_def,2_floorplan)

# ---------------------------------------------------------------- placement
# global placement driven by timing, then repair at the slow corner
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/place_repair.tcl flow/report_timing.tcl

$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/2_floorplan.odb))

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(PINNED) $(FLOW) do-place
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_place)
	mkdir -p $(REPORTS)
	$(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc > $(REPORTS)/3_place_timing.rpt 2>&1
	@sed -n '/^clock /,/^$$/p' $(REPORTS)/3_place_timing.rpt

# ---------------------------------------------------------------- pictures
images: $(IMAGES)/floorplan.png $(IMAGES)/placement.png

$(IMAGES)/floorplan.png: $(RESULTS)/2_floorplan.odb
	mkdir -p $(IMAGES)
	STAGE_DEF=$(DEFS)/2_floorplan.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(IMAGES)/floorplan.log 2>&1

$(IMAGES)/placement.png: $(RESULTS)/3_place.odb
	mkdir -p $(IMAGES)
	STAGE_DEF=$(DEFS)/3_place.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(IMAGES)/placement.log 2>&1

# ---------------------------------------------------------------- models and testbench
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

ifneq ($(wildcard tb/tb.mk),)
include tb/tb.mk
else
sim:
	@echo "sim: tb/tb.mk is missing"; exit 1
endif

# ---------------------------------------------------------------- continuous integration
include ci.mk

# ---------------------------------------------------------------- housekeeping
clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_WORK)

FORCE:
