# ============================================================================
# Makefile : maize_mre from RTL to GDS and its hand-off views
# ============================================================================

include tools/tools.mk

# ---------------------------------------------------------------- folders
BUILD     := build
STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow
DEFS      := $(FLOW_WORK)/def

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

.PHONY: all synth synth-units src floorplan place cts grt route final views overview model sim signoff clean FORCE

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

# ---------------------------------------------------------------- bench sources
# The bench, the reference model and the memory models, with the bench
# patches applied in this order, in build/src. The files of tb/ and model/
# and the first two patches are kept equal to the locked copies, so every
# addition to the bench since is a patch here. The copy's design.json
# names the RTL in rtl/ and the bench in the copy.
SRC           := $(BUILD)/src
BENCH_PATCHES := eco/bench.patch eco/eco3/bench.patch eco/eco4/bench.patch tb/core_reset_intake.patch
SRC_COPIED    := design.json $(sort $(shell find tb model macros -type f))

$(eval $(call content_stamp,src,$(SRC_COPIED) $(BENCH_PATCHES),))

src: $(SRC)/design.json

$(SRC)/design.json: $(STAMPS)/src.sha
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r tb model macros design.json $(SRC)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(SRC) < $$patch || exit 1; done
	sed -i -E 's#"(tb|model)/#"$(SRC)/\1/#g' $(SRC)/design.json

SRC_BENCH := $(shell python3 -c 'import json; print(" ".join("$(SRC)/" + f for f in json.load(open("design.json"))["bench"]["files"]))')
SRC_IDLE  := $(SRC)/tb/mre_gate_monitor.sv $(SRC)/tb/mre_idle_gates_tb.sv

$(SRC_BENCH) $(SRC_IDLE): $(SRC)/design.json ;

# ---------------------------------------------------------------- layout
# one saved database a stage, from floorplan to GDS
include flow/layout.mk

RESULTS := $(LAYOUT_RESULTS)
REPORTS := $(LAYOUT_REPORTS)

# ---------------------------------------------------------------- hand-off views
# GDS, abstract LEF, one Liberty view per corner each from a session of its
# own, the netlist with scan, parasitics, the SDC of each mode, the pin
# order and the spare table, in build/views. The views read the routed
# layout as it stands and start no stage of the flow, so make final comes
# first. They are redone when the content of the layout or of their own
# inputs changes.
VIEWS        := $(BUILD)/views
VIEW_RESULTS := $(LAYOUT_RESULTS)
VIEW_DEF     := $(LAYOUT_DEF)
VIEW_LAYOUT  := $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.v \
                $(VIEW_RESULTS)/6_final.spef $(VIEW_DEF)
VIEW_INPUTS  := flow/views.tcl flow/pin_table.py flow/check_floorplan.py flow/pin_order.txt \
                $(FUNC_SDC) $(SHIFT_SDC) flow/spare_table.tcl
VIEW_LIBS    := $(foreach corner,SS TT FF,$(VIEWS)/maize_mre_$(corner).lib)
VIEW_FILES   := $(VIEWS)/maize_mre.gds $(VIEWS)/maize_mre.lef $(VIEW_LIBS) $(VIEWS)/maize_mre.v \
                $(VIEWS)/maize_mre.spef $(VIEWS)/maize_mre_func.sdc $(VIEWS)/maize_mre_shift.sdc \
                $(VIEWS)/maize_mre_pins.txt $(VIEWS)/maize_mre_spares.txt

# The layout sessions keep their logs and work files under the views
# folder and read the results folder in place.
VIEW_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(VIEWS)/work \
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
	@mkdir -p $(@D)
	@for input in $(VIEW_LAYOUT); do \
	  test -f $$input || { echo "views: $$input is missing, build the layout first (make final)"; exit 1; }; \
	done
	@{ sha256sum $(VIEW_LAYOUT) $(VIEW_INPUTS); echo '$(LAYOUT_VERSION)'; } | sha256sum > $@.new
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
	$(PINNED) $(VIEW_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_table.tcl RUN_LOG_NAME_STEM=views_spares \
	  VIEW_DIR=$(CURDIR)/$(VIEWS) PROJECT_SDC_DIR=$(CURDIR)/constraints \
	  > $(VIEWS)/views_spares.log 2>&1 || { tail -n 20 $(VIEWS)/views_spares.log; exit 1; }
	@grep '^spare_table:' $(VIEWS)/views_spares.log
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

# ---------------------------------------------------------------- README picture
# macros, centre-band cells and pin groups of the routed layout, drawn
# small enough for the README's first screen
OVERVIEW   := $(BUILD)/overview
PYTHON_EXE ?= python3

overview: doc/maize_mre_layout.png

doc/maize_mre_layout.png: $(LAYOUT_GDS) flow/overview.py
	mkdir -p $(OVERVIEW)
	STAGE_DEF=$(LAYOUT_DEF) STAGE_PNG=$(OVERVIEW)/maize_mre_layout.png \
	  $(PINNED) $(PYTHON_EXE) flow/overview.py > $(OVERVIEW)/overview.log 2>&1 || { tail -n 5 $(OVERVIEW)/overview.log; exit 1; }
	cp $(OVERVIEW)/maize_mre_layout.png $@

# ---------------------------------------------------------------- models and testbench
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# The bench and its idle gate check run from the patched copy in build/src.
override TB_BENCH   := $(SRC_BENCH)
override IDLE_FILES := $(SRC_IDLE)

ifneq ($(wildcard tb/tb.mk),)
include tb/tb.mk
else
sim:
	@echo "sim: tb/tb.mk is missing"; exit 1
endif

include tests/tests.mk

# ---------------------------------------------------------------- measurements
override BENCH_FILES := $(SRC_BENCH)

include scripts/scripts.mk

# every measurement of the routed layout, the spare reach included
.PHONY: measure-all

measure-all: final src
	@status=0; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory measure-spares || status=1; \
	exit $$status

# ---------------------------------------------------------------- continuous integration
include ci.mk

# ---------------------------------------------------------------- sign-off
# make signoff builds every stage to GDS with the spare stage, the bench
# copy and the views, then runs the sign-off command and the project's
# measurements side by side, each whatever the other's verdict, and the
# flow's timing beside sign-off's. SIGNOFF_FLAGS takes --record, which
# renews runs/signoff.csv, or --release.
SIGNOFF_OUT   := $(BUILD)/signoff/maize_mre
SIGNOFF_FLAGS ?=

signoff: final src
	@$(MAKE) --no-print-directory views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	signoff run signoff/maize_mre.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory measure-all || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory timing-sides || status=1; \
	exit $$status

# ---------------------------------------------------------------- rebuilt layout
# The rebuilt routed DEF, netlist, chain record, spare table and synthesis
# against the hashes of HASH_FILE, which a release run checks against the
# run that signed the layout off.
HASH_FILE ?= runs/38_hashes.txt

.PHONY: check-hashes check-hashes-case

check-hashes:
	@mkdir -p $(BUILD)
	@grep -vE '^(#|$$)' $(HASH_FILE) > $(BUILD)/hashes.sha256
	@test -s $(BUILD)/hashes.sha256 || { echo "check-hashes: $(HASH_FILE) holds no hash"; exit 1; }
	@sha256sum --strict -c $(BUILD)/hashes.sha256 \
	  || { echo "check-hashes: the layout does not rebuild to $(HASH_FILE)"; exit 1; }
	@echo "check-hashes: $$(wc -l < $(BUILD)/hashes.sha256) files as in $(HASH_FILE)"

# The hash check on a chain record with two flops swapped, which it must
# fail
HASH_CASE_DIR := $(BUILD)/ci/cases/hashes

check-hashes-case:
	@mkdir -p $(HASH_CASE_DIR)
	@test -f $(LAYOUT_CHAINS) || { echo "check-hashes-case: $(LAYOUT_CHAINS) is missing"; exit 1; }
	@sed '3{h;d};4{G}' $(LAYOUT_CHAINS) > $(HASH_CASE_DIR)/scan_chains.txt
	@! cmp -s $(LAYOUT_CHAINS) $(HASH_CASE_DIR)/scan_chains.txt || { echo "check-hashes-case: the edit changed nothing"; exit 1; }
	@awk '$$2 == "$(LAYOUT_CHAINS)" { print $$1 "  $(HASH_CASE_DIR)/scan_chains.txt" }' $(HASH_FILE) > $(HASH_CASE_DIR)/hashes.txt
	@test -s $(HASH_CASE_DIR)/hashes.txt || { echo "check-hashes-case: $(HASH_FILE) has no line for $(LAYOUT_CHAINS)"; exit 1; }
	@if $(MAKE) --no-print-directory check-hashes HASH_FILE=$(HASH_CASE_DIR)/hashes.txt; then \
	  echo "check-hashes-case: the check passed a changed chain record"; exit 1; \
	else \
	  echo "check-hashes-case: the check failed on the changed chain record, as it must"; \
	fi

# ---------------------------------------------------------------- housekeeping
clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_WORK) $(SRC)

FORCE:
