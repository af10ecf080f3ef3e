# ============================================================================
# Makefile : maize_mre from RTL to GDS and its hand-off views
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
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC  := constraints/flow.sdc

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
        OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4

.PHONY: all synth synth-units floorplan place cts grt route eco final views images overview model sim signoff clean FORCE

all: final views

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

# timing report of a saved stage: $(call stage_timing,STEM)
define stage_timing
	mkdir -p $(REPORTS)
	$(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  STAGE_ODB=$(1).odb STAGE_SDC=$(1).sdc > $(REPORTS)/$(1)_timing.rpt 2>&1
	@sed -n '/^clock /,/^$$/p' $(REPORTS)/$(1)_timing.rpt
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
FLOORPLAN_INPUTS := $(SYNTH_DIR)/maize_mre.v $(FUNC_SDC) $(FLOW_SDC) flow/config.mk flow/dont_use.tcl \
                    flow/bands.tcl flow/pins.tcl flow/pin_order.txt flow/scan_replace.tcl flow/macros.tcl \
                    flow/tapcell.tcl flow/pdn.tcl flow/write_def.tcl

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION)))

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/maize_mre.v $(RESULTS)/1_2_yosys.v
	cat $(FUNC_SDC) $(FLOW_SDC) > $(RESULTS)/1_2_yosys.sdc
	$(PINNED) $(FLOW) do-1_synth do-floorplan
	$(call stage_def,2_floorplan)

# ---------------------------------------------------------------- placement
# global placement driven by timing, scan stitching, then repair at the
# slow corner
PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_repair.tcl flow/report_timing.tcl

$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/2_floorplan.odb))

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(PINNED) $(FLOW) do-place
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_place)
	$(call stage_timing,3_place)

# ---------------------------------------------------------------- clock trees
# trees, memory clocks on the register trees, setup and hold repair
CTS_INPUTS := $(STAMPS)/place.sha flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_span.tcl flow/clock_report.tcl \
              flow/hold_share.tcl

$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/3_place.odb))

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(PINNED) $(FLOW) do-cts
	$(call stage_def,4_cts)
	$(call stage_timing,4_cts)

# ---------------------------------------------------------------- global route
GRT_INPUTS := $(STAMPS)/cts.sha

$(eval $(call content_stamp,grt,$(GRT_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/4_cts.odb))

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(PINNED) $(FLOW) do-grt
	$(call stage_def,5_1_grt)
	$(call stage_timing,5_1_grt)

# ---------------------------------------------------------------- detailed route
# detailed route on M1 to M7 with antenna repair
ROUTE_INPUTS := $(STAMPS)/grt.sha

$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/5_1_grt.odb))

route: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	$(PINNED) $(FLOW) do-5_2_route

# ---------------------------------------------------------------- routed ECO
# trees balanced on extracted wires and SLVT cells with room swapped to LVT,
# then hold of the input port paths in each mode at FF alone, and the
# filler cells
ECO_INPUTS := $(STAMPS)/route.sha flow/eco.tcl flow/eco_ports.tcl flow/eco_route.tcl flow/clock_span.tcl \
              $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/5_2_route.odb))

eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	mkdir -p $(REPORTS)
	$(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(REPORTS)/5_4_eco.log 2>&1 \
	  || { tail -n 20 $(REPORTS)/5_4_eco.log; exit 1; }
	@grep '^eco:' $(REPORTS)/5_4_eco.log
	$(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_5_ports_func CORNERS=fast \
	  PORT_HOLD_MODE=func PORT_HOLD_INPUT=5_3_balance PORT_HOLD_OUTPUT=5_5_ports_func \
	  > $(REPORTS)/5_5_ports_func.log 2>&1 || { tail -n 20 $(REPORTS)/5_5_ports_func.log; exit 1; }
	@grep '^eco:' $(REPORTS)/5_5_ports_func.log
	$(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_6_ports_shift CORNERS=fast \
	  PORT_HOLD_MODE=shift PORT_HOLD_INPUT=5_5_ports_func PORT_HOLD_OUTPUT=5_route PORT_HOLD_FILL=1 \
	  > $(REPORTS)/5_6_ports_shift.log 2>&1 || { tail -n 20 $(REPORTS)/5_6_ports_shift.log; exit 1; }
	@grep '^eco:' $(REPORTS)/5_6_ports_shift.log
	$(call stage_def,5_route)

# ---------------------------------------------------------------- final
# final database, DEF, netlist and parasitics, then the merged GDS, and
# the timing of each mode at each corner in a session of its own
FINAL_INPUTS := $(STAMPS)/eco.sha flow/final_layers.tcl flow/report_corner.tcl

$(eval $(call content_stamp,final,$(FINAL_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/5_route.odb))

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	$(PINNED) $(FLOW) do-finish
	$(PINNED) $(FLOW) do-gds
	$(call stage_def,6_final)
	$(call stage_timing,6_final)
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} \
	      CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 || { tail -n 20 $(REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(REPORTS)/6_timing_*.rpt

include eco/eco.mk
include eco/eco2.mk
include eco/eco2_power.mk
include eco/eco3/eco3.mk
include eco/eco4/eco4.mk
include eco/mutants.mk
include eco/eco3/mutants.mk
include eco/eco4/mutants.mk
include flow/compact.mk

# ---------------------------------------------------------------- hand-off views
# GDS, abstract LEF, one Liberty view per corner each from a session of its
# own, the netlist with scan, parasitics, the SDC of each mode, the pin
# order and, from release 1.2 on, the spare table. The views read the
# routed layout as it stands and start no stage of the flow, so the
# release's layout comes first (make compact-final for release 2.0, make
# final and eco1 to eco4 for the others). They are redone when the
# content of the layout or of their own inputs changes. They are release
# 2.0's, from the compact layout, in build/views; VIEW_RELEASE=1.4, 1.3,
# 1.2, 1.1 or 1.0 writes that release's from its own into
# build/views_RELEASE, and any other release fails.
VIEW_RELEASE  ?= 2.0
VIEW_RELEASES := 1.0 1.1 1.2 1.3 1.4 2.0
VIEW_KNOWN    := $(filter $(VIEW_RELEASES),$(VIEW_RELEASE))
VIEW_RESULTS  := $(if $(filter 1.0,$(VIEW_RELEASE)),$(RESULTS),$(if $(filter 1.1,$(VIEW_RELEASE)),$(ECO1_RESULTS),$(if $(filter 1.2,$(VIEW_RELEASE)),$(ECO2_RESULTS),$(if $(filter 1.3,$(VIEW_RELEASE)),$(ECO3_RESULTS),$(if $(filter 1.4,$(VIEW_RELEASE)),$(ECO4_RESULTS),$(COMPACT_RESULTS))))))
VIEW_DEF      := $(if $(filter 1.0,$(VIEW_RELEASE)),$(DEFS)/6_final.def,$(if $(filter 1.1,$(VIEW_RELEASE)),$(ECO1_DEF),$(if $(filter 1.2,$(VIEW_RELEASE)),$(ECO2_DEF),$(if $(filter 1.3,$(VIEW_RELEASE)),$(ECO3_DEF),$(if $(filter 1.4,$(VIEW_RELEASE)),$(ECO4_DEF),$(COMPACT_DEF))))))
VIEW_CONFIG   := $(if $(filter 2.0,$(VIEW_RELEASE)),$(COMPACT_CONFIG),flow/config.mk)
VIEWS         := $(BUILD)/views$(if $(filter 2.0,$(VIEW_RELEASE)),,_$(VIEW_RELEASE))
VIEW_SPARES   := $(filter 1.2 1.3 1.4 2.0,$(VIEW_RELEASE))
VIEW_LAYOUT  := $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.v \
                $(VIEW_RESULTS)/6_final.spef $(VIEW_DEF)
VIEW_INPUTS  := flow/views.tcl flow/pin_table.py flow/check_floorplan.py flow/pin_order.txt \
                $(FUNC_SDC) $(SHIFT_SDC) $(if $(VIEW_SPARES),flow/spare_table.tcl)
VIEW_LIBS    := $(foreach corner,SS TT FF,$(VIEWS)/maize_mre_$(corner).lib)
VIEW_FILES   := $(VIEWS)/maize_mre.gds $(VIEWS)/maize_mre.lef $(VIEW_LIBS) $(VIEWS)/maize_mre.v \
                $(VIEWS)/maize_mre.spef $(VIEWS)/maize_mre_func.sdc $(VIEWS)/maize_mre_shift.sdc \
                $(VIEWS)/maize_mre_pins.txt $(if $(VIEW_SPARES),$(VIEWS)/maize_mre_spares.txt)

# The layout sessions keep their logs and work files under the views
# folder and read the results folder in place.
VIEW_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(VIEW_CONFIG) WORK_HOME=$(CURDIR)/$(VIEWS)/work \
             RESULTS_DIR=$(CURDIR)/$(VIEW_RESULTS) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4

# $(call view_session,NAME,SETTINGS): one session of views.tcl
define view_session
	$(PINNED) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) $(2) \
	  VIEW_DIR=$(CURDIR)/$(VIEWS) PROJECT_SDC_DIR=$(CURDIR)/constraints \
	  > $(VIEWS)/views_$(1).log 2>&1 || { tail -n 20 $(VIEWS)/views_$(1).log; exit 1; }
endef

.PHONY: views-readback views-scan-enable handoff

views: $(VIEWS)/views.done

# the hash of the routed layout and the view scripts
$(VIEWS)/inputs.sha: FORCE
	@test -n "$(VIEW_KNOWN)" || { echo "views: release '$(VIEW_RELEASE)' is none of $(VIEW_RELEASES)"; exit 1; }
	@mkdir -p $(@D)
	@for input in $(VIEW_LAYOUT); do \
	  test -f $$input || { echo "views: $$input is missing, build release $(VIEW_RELEASE)'s layout first"; exit 1; }; \
	done
	@{ sha256sum $(VIEW_LAYOUT) $(VIEW_INPUTS); echo '$(LAYOUT_VERSION) $(VIEW_RELEASE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/views.done: $(VIEWS)/inputs.sha
	rm -f $(VIEW_FILES) $@
	cp $(VIEW_RESULTS)/6_final.gds  $(VIEWS)/maize_mre.gds
	cp $(VIEW_RESULTS)/6_final.v    $(VIEWS)/maize_mre.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/maize_mre.spef
	$(call view_session,SS,VIEW_CORNER=SS)
	$(call view_session,TT,VIEW_CORNER=TT)
	$(call view_session,FF,VIEW_CORNER=FF)
	$(call view_session,func,VIEW_CORNER=SS VIEW_MODE=func)
	$(call view_session,shift,VIEW_CORNER=SS VIEW_MODE=shift)
	python3 flow/pin_table.py --def $(VIEW_DEF) --output $(VIEWS)/maize_mre_pins.txt
ifneq ($(VIEW_SPARES),)
	$(PINNED) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_table.tcl RUN_LOG_NAME_STEM=views_spares \
	  VIEW_DIR=$(CURDIR)/$(VIEWS) PROJECT_SDC_DIR=$(CURDIR)/constraints \
	  > $(VIEWS)/views_spares.log 2>&1 || { tail -n 20 $(VIEWS)/views_spares.log; exit 1; }
	@grep '^spare_table:' $(VIEWS)/views_spares.log
endif
	@ls -l $(VIEW_FILES)
	touch $@

# ---------------------------------------------------------------- view read-back
# Each view is read once by the open tools: the abstract and each Liberty
# view with one instance of the block, the netlist with its parasitics and
# both modes' SDC, the ports of netlist, LEF, Liberty and pin order side by
# side, and the GDS's top cell and layers.
READBACK     := $(VIEWS)/readback
READBACK_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

views-readback: $(VIEWS)/views.done
	@mkdir -p $(READBACK)
	@for corner in SS TT FF; do \
	  READBACK_CORNER=$$corner READBACK_TECH_LEF=$(READBACK_LEF) READBACK_VIEWS=$(VIEWS) \
	    $(PINNED) openroad -no_init -threads 4 -exit flow/readback_block.tcl > $(READBACK)/block_$$corner.log 2>&1 \
	    || { tail -n 20 $(READBACK)/block_$$corner.log; exit 1; }; \
	  sed -n '/^readback:/p' $(READBACK)/block_$$corner.log; \
	  grep -q 'clock to output times$$' $(READBACK)/block_$$corner.log || exit 1; \
	done
	@for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; log=$(READBACK)/netlist_$${mode}_$$corner.log; \
	  READBACK_VIEWS=$(VIEWS) READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	    $(PINNED) sta -no_init -no_splash -threads 4 -exit flow/readback_netlist.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  sed -n '/^readback:/p' $$log; \
	  grep -q '^readback: .* worst setup slack' $$log || { tail -n 20 $$log; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/readback_files.py --views $(VIEWS) --pin-order flow/pin_order.txt > $(READBACK)/files.log 2>&1 \
	  || { tail -n 20 $(READBACK)/files.log; exit 1; }
	@cat $(READBACK)/files.log

# ---------------------------------------------------------------- scan enable
# scan_en is a constant in both modes, so no sign-off check times its tree.
# The script reads its arrival and slew at every scan-enable pin, SS and FF.
views-scan-enable: $(VIEWS)/views.done
	@mkdir -p $(VIEWS)/scan_enable
	@for corner in SS FF; do \
	  SCAN_ENABLE_VIEWS=$(VIEWS) SCAN_ENABLE_CORNER=$$corner $(PINNED) sta -no_init -no_splash -threads 4 -exit \
	    scripts/scan_enable.tcl > $(VIEWS)/scan_enable/$$corner.log 2>&1; \
	  sed -n '/^scan_enable:/,$$p' $(VIEWS)/scan_enable/$$corner.log; \
	  test "$$(tail -n 1 $(VIEWS)/scan_enable/$$corner.log)" = "scan_enable: PASS" || exit 1; \
	done

# ---------------------------------------------------------------- integration figures
# the views, their read-back, scan_en and the clock trees at every corner
handoff: views
	$(MAKE) --no-print-directory views-readback
	$(MAKE) --no-print-directory views-scan-enable
	$(MAKE) --no-print-directory measure-clocks MEASURE_DIR=$(VIEWS)/clocks MEASURE_FINAL_DEF=$(VIEW_DEF)

# ---------------------------------------------------------------- pictures
images: $(IMAGES)/floorplan.png $(IMAGES)/placement.png $(IMAGES)/routed.png

$(IMAGES)/floorplan.png: $(RESULTS)/2_floorplan.odb
	mkdir -p $(IMAGES)
	STAGE_DEF=$(DEFS)/2_floorplan.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(IMAGES)/floorplan.log 2>&1

$(IMAGES)/placement.png: $(RESULTS)/3_place.odb
	mkdir -p $(IMAGES)
	STAGE_DEF=$(DEFS)/3_place.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(IMAGES)/placement.log 2>&1

$(IMAGES)/routed.png: $(RESULTS)/6_final.gds
	mkdir -p $(IMAGES)
	STAGE_DEF=$(DEFS)/6_final.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(IMAGES)/routed.log 2>&1

# ---------------------------------------------------------------- README pictures
# macros, centre-band cells and pin groups of release 2.0's routed layout,
# and of release 1.3's, drawn small enough for the README's first screen
OVERVIEW   := $(BUILD)/overview
PYTHON_EXE ?= python3

.PHONY: overview-1.3

overview: doc/maize_mre_layout.png

overview-1.3: doc/maize_mre_layout_1.3.png

doc/maize_mre_layout.png: $(COMPACT_GDS) flow/overview.py
	mkdir -p $(OVERVIEW)
	STAGE_DEF=$(COMPACT_DEF) STAGE_PNG=$(OVERVIEW)/maize_mre_layout.png \
	  $(PINNED) $(PYTHON_EXE) flow/overview.py > $(OVERVIEW)/overview.log 2>&1 || { tail -n 5 $(OVERVIEW)/overview.log; exit 1; }
	cp $(OVERVIEW)/maize_mre_layout.png $@

doc/maize_mre_layout_1.3.png: $(ECO3_GDS) flow/overview.py
	mkdir -p $(OVERVIEW)
	STAGE_DEF=$(ECO3_DEF) STAGE_PNG=$(OVERVIEW)/maize_mre_layout_1.3.png \
	  $(PINNED) $(PYTHON_EXE) flow/overview.py > $(OVERVIEW)/overview_1.3.log 2>&1 || { tail -n 5 $(OVERVIEW)/overview_1.3.log; exit 1; }
	cp $(OVERVIEW)/maize_mre_layout_1.3.png $@

# ---------------------------------------------------------------- spare picture
# release 1.2's routed layout with each spare cluster framed
.PHONY: spare-picture

spare-picture: $(ECO2_DIR)/maize_mre_spares.png

$(ECO2_DIR)/maize_mre_spares.png: $(ECO2_GDS) flow/spare_picture.py
	mkdir -p $(@D)
	STAGE_DEF=$(ECO2_DEF) STAGE_PNG=$@ $(PINNED) $(PYTHON_EXE) flow/spare_picture.py > $(@D)/spare_picture.log 2>&1 \
	  || { tail -n 5 $(@D)/spare_picture.log; exit 1; }
	@grep '^spare_picture:' $(@D)/spare_picture.log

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

# ---------------------------------------------------------------- measurements
include scripts/scripts.mk

# ---------------------------------------------------------------- continuous integration
include ci.mk

# ---------------------------------------------------------------- sign-off
# Release 1.4 is ECO 4 on release 1.3's layout, which is ECO 3 on release
# 1.2's, ECO 2 on release 1.1's and ECO 1 on release 1.0's. make signoff
# builds every stage of release 1.0 to GDS and ECO 1 to ECO 3, checks the
# rebuilt files of release 1.3 against run 27's hashes before ECO 4's
# script runs, then builds ECO 4 and release 1.4's views, and runs its
# sign-off and the project's measurements of its layout side by side,
# each whatever the other's verdict, then the flow's timing beside
# sign-off's, the mask comparison with release 1.3 and the routed slack
# against the plan's estimate. SIGNOFF_FLAGS takes --record, which renews
# runs/signoff.csv, or --release.
#
# Release 2.0 is release 1.3's sources laid out again in the compact
# outline (flow/compact). make signoff-2.0 builds it to GDS with its
# spares and views, checks its routed DEF, netlist, chain record and
# spare table against run 30's hashes, and signs it off in the same way.
# make signoff-1.3 to signoff-1.0 build their release, compare the rebuilt
# files with run 27's hashes and sign it off.
SIGNOFF_OUT   := $(BUILD)/signoff/maize_mre_eco3
SIGNOFF_FLAGS ?=

ECO1_BENCH   := $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))
ECO_SOURCES  := MEASURE_SYNTH=$(ECO1_SYNTH)/maize_mre.v MEASURE_CHAINS=$(ECO1_CHAINS) MEASURE_SUMMARY=$(ECO1_SUMMARY) \
                RTL_FILES="$(ECO1_RTL)" TB_RTL="$(ECO1_RTL)" BENCH_FILES="$(ECO1_BENCH)" TB_BENCH="$(ECO1_BENCH)" \
                IDLE_FILES="$(addprefix $(ECO1_SRC)/,tb/mre_gate_monitor.sv tb/mre_idle_gates_tb.sv)"
ECO1_MEASURE := MEASURE_DIR=$(ECO1_DIR)/measure MEASURE_FINAL_DEF=$(ECO1_DEF) MEASURE_NETLIST=$(ECO1_NETLIST) \
                $(ECO_SOURCES)

# ECO 2 keeps release 1.1's chains and sources
ECO2_MEASURE := MEASURE_DIR=$(ECO2_DIR)/measure MEASURE_FINAL_DEF=$(ECO2_DEF) MEASURE_NETLIST=$(ECO2_NETLIST) \
                MEASURE_FINAL_SPEF=$(ECO2_SPEF) $(ECO_SOURCES)

# ECO 3 has its own sources, synthesis and chain records
ECO3_BENCH   := $(addprefix $(ECO3_SRC)/,$(BENCH_FILES))
ECO3_MEASURE := MEASURE_DIR=$(ECO3_DIR)/measure MEASURE_FINAL_DEF=$(ECO3_DEF) MEASURE_NETLIST=$(ECO3_NETLIST) \
                MEASURE_FINAL_SPEF=$(ECO3_SPEF) \
                MEASURE_SYNTH=$(ECO3_SYNTH)/maize_mre.v MEASURE_CHAINS=$(ECO3_CHAINS) MEASURE_SUMMARY=$(ECO3_SUMMARY) \
                RTL_FILES="$(ECO3_RTL)" TB_RTL="$(ECO3_RTL)" BENCH_FILES="$(ECO3_BENCH)" TB_BENCH="$(ECO3_BENCH)" \
                IDLE_FILES="$(addprefix $(ECO3_SRC)/,tb/mre_gate_monitor.sv tb/mre_idle_gates_tb.sv)"

# Release 2.0 has release 1.3's sources, synthesis and bench, and its own
# layout, chain records and floorplan targets
COMPACT_MEASURE := MEASURE_DIR=$(COMPACT_DIR)/measure MEASURE_START_DEF=$(COMPACT_DEFS)/2_floorplan.def \
                   MEASURE_FINAL_DEF=$(COMPACT_DEF) MEASURE_NETLIST=$(COMPACT_NETLIST) MEASURE_FINAL_SPEF=$(COMPACT_SPEF) \
                   MEASURE_TARGETS=$(COMPACT_TARGETS) \
                   MEASURE_SYNTH=$(ECO3_SYNTH)/maize_mre.v MEASURE_CHAINS=$(COMPACT_CHAINS) MEASURE_SUMMARY=$(COMPACT_SUMMARY) \
                   RTL_FILES="$(ECO3_RTL)" TB_RTL="$(ECO3_RTL)" BENCH_FILES="$(ECO3_BENCH)" TB_BENCH="$(ECO3_BENCH)" \
                   IDLE_FILES="$(addprefix $(ECO3_SRC)/,tb/mre_gate_monitor.sv tb/mre_idle_gates_tb.sv)"
SIGNOFF_COMPACT := $(BUILD)/signoff/maize_mre_compact

.PHONY: measure-compact timing-sides-compact

measure-compact: compact-final
	@status=0; \
	$(MAKE) --no-print-directory measure $(COMPACT_MEASURE) || status=1; \
	$(MAKE) --no-print-directory measure-spares $(COMPACT_MEASURE) || status=1; \
	exit $$status

timing-sides-compact:
	@$(MAKE) --no-print-directory timing-sides MEASURE_DIR=$(COMPACT_DIR)/measure SIDES_FLOW=$(COMPACT_REPORTS) \
	  SIDES_SIGNOFF=$(SIGNOFF_COMPACT)

signoff-2.0: compact-final eco3-src
	@$(MAKE) --no-print-directory views VIEW_RELEASE=2.0
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=2.0 HASH_FILE=runs/30_hashes.txt
	@mkdir -p $(dir $(SIGNOFF_COMPACT))
	status=0; \
	signoff run signoff/maize_mre_compact.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_COMPACT) > $(SIGNOFF_COMPACT).log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory measure-compact || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_COMPACT).log; \
	$(MAKE) --no-print-directory timing-sides-compact || status=1; \
	exit $$status

# Release 1.4 keeps release 1.3's chain records and has its own sources,
# synthesis and layout. Its spare reach reads release 1.3's reach listing,
# which measure-eco4 writes first when it is missing.
ECO3_REACH   := $(ECO3_DIR)/measure/spare_reach/spare_reach.txt
ECO4_MEASURE := MEASURE_DIR=$(ECO4_DIR)/measure MEASURE_FINAL_DEF=$(ECO4_DEF) MEASURE_NETLIST=$(ECO4_NETLIST) \
                MEASURE_FINAL_SPEF=$(ECO4_SPEF) MEASURE_BASE_REACH=$(ECO3_REACH) \
                MEASURE_SYNTH=$(ECO4_SYNTH)/maize_mre.v MEASURE_CHAINS=$(ECO3_CHAINS) MEASURE_SUMMARY=$(ECO3_SUMMARY) \
                RTL_FILES="$(ECO4_RTL)" TB_RTL="$(ECO4_RTL)" BENCH_FILES="$(ECO4_BENCH)" TB_BENCH="$(ECO4_BENCH)" \
                IDLE_FILES="$(addprefix $(ECO4_SRC)/,tb/mre_gate_monitor.sv tb/mre_idle_gates_tb.sv)"
SIGNOFF_ECO4 := $(BUILD)/signoff/maize_mre_eco4

.PHONY: signoff-2.0 measure-eco4 timing-sides-eco4

measure-eco4: eco4
	@status=0; \
	$(MAKE) --no-print-directory measure $(ECO4_MEASURE) || status=1; \
	test -f $(ECO3_REACH) || $(MAKE) --no-print-directory measure-spares $(ECO3_MEASURE) || status=1; \
	$(MAKE) --no-print-directory measure-spares $(ECO4_MEASURE) || status=1; \
	exit $$status

timing-sides-eco4:
	@$(MAKE) --no-print-directory timing-sides MEASURE_DIR=$(ECO4_DIR)/measure SIDES_FLOW=$(ECO4_REPORTS) \
	  SIDES_SIGNOFF=$(SIGNOFF_ECO4)

signoff: final eco1 eco2 eco3
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.3
	@$(MAKE) --no-print-directory eco4 eco4-src
	@$(MAKE) --no-print-directory views VIEW_RELEASE=1.4
	@mkdir -p $(dir $(SIGNOFF_ECO4))
	status=0; \
	signoff run signoff/maize_mre_eco4.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO4) > $(SIGNOFF_ECO4).log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory measure-eco4 || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_ECO4).log; \
	$(MAKE) --no-print-directory timing-sides-eco4 || status=1; \
	$(MAKE) --no-print-directory eco4-masks || status=1; \
	$(MAKE) --no-print-directory eco4-estimate || status=1; \
	exit $$status

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 check-hashes check-hashes-case measure-eco1 measure-eco2 measure-eco3 \
        timing-sides-eco1 timing-sides-eco2 timing-sides-eco3

# every measurement on an ECO's layout, with the patched sources and bench
measure-eco1: eco1
	@$(MAKE) --no-print-directory measure $(ECO1_MEASURE)

measure-eco2: eco2
	@status=0; \
	$(MAKE) --no-print-directory measure $(ECO2_MEASURE) || status=1; \
	$(MAKE) --no-print-directory measure-spares $(ECO2_MEASURE) || status=1; \
	exit $$status

measure-eco3: eco3
	@status=0; \
	$(MAKE) --no-print-directory measure $(ECO3_MEASURE) || status=1; \
	$(MAKE) --no-print-directory measure-spares $(ECO3_MEASURE) || status=1; \
	exit $$status

timing-sides-eco1:
	@$(MAKE) --no-print-directory timing-sides MEASURE_DIR=$(ECO1_DIR)/measure SIDES_FLOW=$(ECO1_REPORTS) \
	  SIDES_SIGNOFF=$(BUILD)/signoff/maize_mre_eco1

timing-sides-eco2:
	@$(MAKE) --no-print-directory timing-sides MEASURE_DIR=$(ECO2_DIR)/measure SIDES_FLOW=$(ECO2_REPORTS) \
	  SIDES_SIGNOFF=$(BUILD)/signoff/maize_mre_eco2

timing-sides-eco3:
	@$(MAKE) --no-print-directory timing-sides MEASURE_DIR=$(ECO3_DIR)/measure SIDES_FLOW=$(ECO3_REPORTS) \
	  SIDES_SIGNOFF=$(SIGNOFF_OUT)

# ---------------------------------------------------------------- rebuilt releases
# The rebuilt routed DEFs, netlists, chain records and ECO 3's synthesis
# of HASH_RELEASE and every release before it, against run 27's hashes.
HASH_FILE    ?= runs/27_hashes.txt
HASH_RELEASE ?= 1.3

check-hashes:
	@awk -v release=$(HASH_RELEASE) '!/^#/ && NF == 3 && $$1 <= release { print $$2 "  " $$3 }' $(HASH_FILE) \
	  > $(BUILD)/hashes_$(HASH_RELEASE).sha256
	@test -s $(BUILD)/hashes_$(HASH_RELEASE).sha256 || { echo "check-hashes: no line for release $(HASH_RELEASE)"; exit 1; }
	@sha256sum --strict -c $(BUILD)/hashes_$(HASH_RELEASE).sha256 \
	  || { echo "check-hashes: release $(HASH_RELEASE) does not rebuild to $(HASH_FILE)"; exit 1; }
	@echo "check-hashes: release $(HASH_RELEASE), $$(wc -l < $(BUILD)/hashes_$(HASH_RELEASE).sha256) files as in $(HASH_FILE)"

# The hash check on a chain record of release 1.3 with two flops swapped,
# which it must fail
HASH_CASE_DIR := $(BUILD)/ci/cases/hashes

check-hashes-case: eco3
	@mkdir -p $(HASH_CASE_DIR)
	@sed '3{h;d};4{G}' $(ECO3_CHAINS) > $(HASH_CASE_DIR)/scan_chains.txt
	@! cmp -s $(ECO3_CHAINS) $(HASH_CASE_DIR)/scan_chains.txt || { echo "check-hashes-case: the edit changed nothing"; exit 1; }
	@awk '$$3 == "$(ECO3_CHAINS)" { print $$1, $$2, "$(HASH_CASE_DIR)/scan_chains.txt" }' $(HASH_FILE) > $(HASH_CASE_DIR)/hashes.txt
	@test -s $(HASH_CASE_DIR)/hashes.txt || { echo "check-hashes-case: $(HASH_FILE) has no line for $(ECO3_CHAINS)"; exit 1; }
	@if $(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.3 HASH_FILE=$(HASH_CASE_DIR)/hashes.txt; then \
	  echo "check-hashes-case: the check passed a changed chain record"; exit 1; \
	else \
	  echo "check-hashes-case: the check failed on the changed chain record, as it must"; \
	fi

signoff-1.3: final eco1 eco2 eco3
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.3
	@$(MAKE) --no-print-directory views VIEW_RELEASE=1.3
	@mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	signoff run signoff/maize_mre_eco3.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory measure-eco3 || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory timing-sides-eco3 || status=1; \
	exit $$status

signoff-1.2: final eco1 eco2
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.2
	@$(MAKE) --no-print-directory views VIEW_RELEASE=1.2
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/maize_mre_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/maize_mre_eco2 || status=1; \
	$(MAKE) --no-print-directory timing-sides-eco2 || status=1; \
	$(MAKE) --no-print-directory measure-eco2 || status=1; \
	exit $$status

signoff-1.1: final eco1
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.1
	@$(MAKE) --no-print-directory views VIEW_RELEASE=1.1
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/maize_mre_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/maize_mre_eco1 || status=1; \
	$(MAKE) --no-print-directory timing-sides-eco1 || status=1; \
	$(MAKE) --no-print-directory measure-eco1 || status=1; \
	exit $$status

signoff-1.0: final
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.0
	@$(MAKE) --no-print-directory views VIEW_RELEASE=1.0
	status=0; \
	signoff run signoff/maize_mre.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/maize_mre || status=1; \
	$(MAKE) --no-print-directory timing-sides || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	exit $$status

# ---------------------------------------------------------------- housekeeping
clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_WORK)

FORCE:
