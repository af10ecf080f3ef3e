# ============================================================================
# eco4.mk : ECO 4 of release 1.4, a zero status byte on PROTOCOL completions
#           and the revision ID, in metal alone with release 1.2's spares
# ============================================================================

# Included by the project Makefile after eco/eco3/eco3.mk. Release 1.0's
# RTL and scripts and the patches and scripts of ECO 1 to ECO 3 and of
# release 2.0 stay as they are: ECO 4's copy of the sources is ECO 3's
# copy with eco/eco4/*.patch applied, and ECO 4 reads release 1.3's final
# database, which make rebuilds through release 1.0's flow and ECO 1 to
# ECO 3 when it is missing.

# ---------------------------------------------------------------- folders
ECO4_DIR     := $(BUILD)/eco4
ECO4_SRC     := $(ECO4_DIR)/src
ECO4_SYNTH   := $(ECO4_DIR)/synth
ECO4_REPORTS := $(ECO4_DIR)/reports
ECO4_VARIANT := eco4
ECO4_DEFS    := $(DEFS)/$(ECO4_VARIANT)
ECO4_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(ECO4_VARIANT)

# ---------------------------------------------------------------- ECO layout files
ECO4_ODB     := $(ECO4_RESULTS)/6_final.odb
ECO4_GDS     := $(ECO4_RESULTS)/6_final.gds
ECO4_NETLIST := $(ECO4_RESULTS)/6_final.v
ECO4_SPEF    := $(ECO4_RESULTS)/6_final.spef
ECO4_DEF     := $(ECO4_DEFS)/6_final.def
ECO4_RTL     := $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL_FILES))
ECO4_BENCH    = $(addprefix $(ECO4_SRC)/,$(BENCH_FILES))
ECO4_EDITS   := eco/eco4/edits.txt

.PHONY: eco4 eco4-src eco4-synth

eco4: $(ECO4_SYNTH)/maize_mre.v $(ECO4_GDS)

# ---------------------------------------------------------------- patched sources
# ECO 3's patched copy (RTL, bench, model, memory models and design.json)
# with eco/eco4/*.patch applied in name order; design.json's paths point
# into this copy.
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

$(eval $(call content_stamp,eco4_src,$(STAMPS)/eco3_src.sha $(ECO4_PATCHES),,$(ECO3_SRC)/design.json))

eco4-src: $(ECO4_SRC)/design.json

$(ECO4_SRC)/design.json: $(STAMPS)/eco4_src.sha
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/macros $(ECO3_SRC)/design.json $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; done
	sed -i -E 's#"$(ECO3_SRC)/#"$(ECO4_SRC)/#g' $(ECO4_SRC)/design.json
	! grep -q '$(ECO3_SRC)/' $(ECO4_SRC)/design.json

# ---------------------------------------------------------------- synthesis
# the equivalence reference of the ECO
$(eval $(call content_stamp,eco4_synth,$(STAMPS)/eco4_src.sha $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_PARAMETERS),$(ECO4_SRC)/design.json))

eco4-synth: $(ECO4_SYNTH)/maize_mre.v

$(ECO4_SYNTH)/maize_mre.v: $(STAMPS)/eco4_synth.sha
	mkdir -p $(ECO4_SYNTH)
	$(PINNED) $(SYNTHESIZE) $(ECO4_SYNTH) $(FUNC_SDC) $(ECO4_RTL) > $(ECO4_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO4_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO4_SYNTH)/synth.log

# ---------------------------------------------------------------- layout
# The ECO runs on release 1.3's final database only after release 1.3's
# rebuilt files have been checked against run 27's hashes, since the
# frozen table and the mask comparison take that layout as the cut one.
# It writes 6_1_fill of its own flow variant; the flow's final report and
# GDS merge make 6_final from it. Then the DEF copy and the timing of each
# mode at each corner in a session of its own. The chain records stay
# release 1.3's.
ECO4_INPUTS := $(STAMPS)/eco3_layout.sha eco/eco4/eco4.tcl eco/eco4/edits.tcl $(ECO4_EDITS) flow/eco_route.tcl \
               $(WIRING_CHECK) flow/final_layers.tcl flow/report_corner.tcl flow/write_def.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco4_layout,$(ECO4_INPUTS),$(LAYOUT_VERSION),$(ECO3_GDS)))

$(ECO4_GDS): $(STAMPS)/eco4_layout.sha
	@$(MAKE) --no-print-directory check-hashes HASH_RELEASE=1.3
	mkdir -p $(ECO4_REPORTS) $(ECO4_DEFS)
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO4_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco4/eco4.tcl RUN_LOG_NAME_STEM=6_1_eco4 \
	  ECO_BASE_DB=$(CURDIR)/$(ECO3_ODB) ECO_BASE_SPEF=$(CURDIR)/$(ECO3_SPEF) \
	  ECO_BASE_SDC=$(CURDIR)/$(ECO3_RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_EDITS=$(CURDIR)/$(ECO4_EDITS) \
	  > $(ECO4_REPORTS)/6_1_eco4.log 2>&1 || { tail -n 20 $(ECO4_REPORTS)/6_1_eco4.log; exit 1; }
	@grep '^eco4:' $(ECO4_REPORTS)/6_1_eco4.log | grep -v 'neighbouring net routed again:\|touched net '
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_final.sdc
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO4_VARIANT) do-6_report
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO4_VARIANT) do-gds
	STAGE_DB=$(ECO4_ODB) STAGE_DEF=$(ECO4_DEF) $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl > $(ECO4_DEFS)/6_final.log 2>&1
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO4_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(ECO4_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(ECO4_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(ECO4_REPORTS)/6_timing_*.rpt

# ---------------------------------------------------------------- slack estimates
# The slack at every pin that ECO 4 moves and at the drivers that gain or
# lose a load, in each mode, setup at SS and hold at FF, each in a session
# of its own. The plan's estimate (make eco4-plan) reads release 1.3's
# layout and the edit table alone, and the ECO is built only when it
# passes; make eco4-estimate adds the routed figures of ECO 4's layout.
ECO4_PLAN     := $(ECO4_DIR)/plan
ECO4_ESTIMATE := $(ECO4_DIR)/estimate
ECO4_PLAN_INPUTS := $(STAMPS)/eco3_layout.sha $(ECO4_EDITS) eco/eco4/edits.tcl eco/eco4/estimate.tcl \
                    eco/eco4/estimate_table.py $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: eco4-plan eco4-estimate

# $(call eco4_estimate,STAGE,DB,SPEF,MODE,CORNER,FOLDER)
define eco4_estimate
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO4_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco4/estimate.tcl \
	  RUN_LOG_NAME_STEM=estimate_$(1)_$(4)_$(5) CORNERS=$(5) ESTIMATE_STAGE=$(1) ESTIMATE_MODE=$(4) ESTIMATE_CORNER=$(5) \
	  ESTIMATE_DB=$(CURDIR)/$(2) ESTIMATE_SPEF=$(CURDIR)/$(3) ECO_EDITS=$(CURDIR)/$(ECO4_EDITS) \
	  PROJECT_SDC_DIR=$(CURDIR)/constraints > $(6)/$(1)_$(4)_$(5).log 2>&1 \
	  || { tail -n 20 $(6)/$(1)_$(4)_$(5).log; exit 1; }
	grep -q '^estimate: [0-9]* pins$$' $(6)/$(1)_$(4)_$(5).log

endef

$(eval $(call content_stamp,eco4_plan,$(ECO4_PLAN_INPUTS),$(LAYOUT_VERSION),$(ECO3_GDS)))

eco4-plan: $(ECO4_PLAN)/plan.txt
	@cat $<

$(ECO4_PLAN)/plan.txt: $(STAMPS)/eco4_plan.sha
	rm -rf $(ECO4_PLAN)
	mkdir -p $(ECO4_PLAN)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco4_estimate,plan,$(ECO3_ODB),$(ECO3_SPEF),$(mode),$(corner),$(ECO4_PLAN))))
	python3 eco/eco4/estimate_table.py --plan $(ECO4_PLAN)/*.log > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

$(ECO4_GDS): $(ECO4_PLAN)/plan.txt

eco4-estimate: $(ECO4_PLAN)/plan.txt $(ECO4_GDS)
	rm -rf $(ECO4_ESTIMATE)
	mkdir -p $(ECO4_ESTIMATE)
	cp $(ECO4_PLAN)/*.log $(ECO4_ESTIMATE)/
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco4_estimate,routed,$(ECO4_ODB),$(ECO4_SPEF),$(mode),$(corner),$(ECO4_ESTIMATE))))
	python3 eco/eco4/estimate_table.py $(ECO4_ESTIMATE)/*.log > $(ECO4_ESTIMATE)/estimate.txt \
	  || { cat $(ECO4_ESTIMATE)/estimate.txt; exit 1; }
	@cat $(ECO4_ESTIMATE)/estimate.txt

# ---------------------------------------------------------------- used spares
.PHONY: eco4-spares-used

eco4-spares-used: $(ECO4_GDS)
	python3 eco/eco4/spare_use.py --edits $(ECO4_EDITS) --def $(ECO4_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# ---------------------------------------------------------------- masks
# a per-layer comparison of release 1.3's and release 1.4's GDS: it passes
# when no base layer differs and every layer that differs is one that the
# plan allows (specification, section 17.7)
ECO4_LAYERS := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

.PHONY: eco4-masks eco4-picture

eco4-masks: $(ECO4_GDS)
	@mkdir -p $(ECO4_DIR)/masks
	$(PINNED) $(PYTHON_EXE) scripts/gds_xor.py $(ECO3_GDS) $(ECO4_GDS) --allowed $(ECO4_LAYERS) \
	  --output $(ECO4_DIR)/masks/gds_xor.txt > $(ECO4_DIR)/masks/gds_xor.log 2>&1; \
	  status=$$?; cat $(ECO4_DIR)/masks/gds_xor.log; exit $$status

# ---------------------------------------------------------------- picture
# release 1.4's layout with the used spares and the touched nets marked
eco4-picture: $(ECO4_GDS) eco/eco4/eco4_picture.py
	@mkdir -p $(ECO4_DIR)/picture
	STAGE_DEF=$(ECO4_DEF) STAGE_PNG=$(ECO4_DIR)/picture/maize_mre_eco4.png \
	  ZOOM_PNG=$(ECO4_DIR)/picture/maize_mre_eco4_zoom.png ECO_EDITS=$(ECO4_EDITS) FLOW_HOME=$(FLOW_HOME) \
	  $(PINNED) $(PYTHON_EXE) eco/eco4/eco4_picture.py > $(ECO4_DIR)/picture/eco4_picture.log 2>&1 \
	  || { tail -n 5 $(ECO4_DIR)/picture/eco4_picture.log; exit 1; }
	@grep '^eco4_picture:' $(ECO4_DIR)/picture/eco4_picture.log
