# ============================================================================
# eco3.mk : ECO 3 of release 1.3, short sense data and the revision ID,
#           in metal alone with release 1.2's spares
# ============================================================================

# Included by the project Makefile after eco/eco2.mk. Release 1.0's RTL and
# scripts and the patches and scripts of ECO 1 and ECO 2 stay as they are:
# ECO 3's copy of the sources is ECO 1's copy with eco/eco3/*.patch
# applied, and ECO 3 reads ECO 2's final database, which make rebuilds
# through release 1.0's flow, ECO 1 and ECO 2 when it is missing.

# ---------------------------------------------------------------- folders
ECO3_DIR     := $(BUILD)/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_SYNTH   := $(ECO3_DIR)/synth
ECO3_REPORTS := $(ECO3_DIR)/reports
ECO3_VARIANT := eco3
ECO3_DEFS    := $(DEFS)/$(ECO3_VARIANT)
ECO3_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(ECO3_VARIANT)

# ---------------------------------------------------------------- ECO layout files
ECO3_ODB     := $(ECO3_RESULTS)/6_final.odb
ECO3_GDS     := $(ECO3_RESULTS)/6_final.gds
ECO3_NETLIST := $(ECO3_RESULTS)/6_final.v
ECO3_SPEF    := $(ECO3_RESULTS)/6_final.spef
ECO3_DEF     := $(ECO3_DEFS)/6_final.def
ECO3_CHAINS  := $(ECO3_DIR)/scan_chains.txt
ECO3_SUMMARY := $(ECO3_DIR)/scan_summary.txt
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))
ECO3_EDITS   := eco/eco3/edits.txt

.PHONY: eco3 eco3-src eco3-synth

eco3: $(ECO3_SYNTH)/maize_mre.v $(ECO3_GDS)

# ---------------------------------------------------------------- patched sources
# ECO 1's patched copy (RTL, bench, model, memory models and design.json)
# with eco/eco3/*.patch applied in name order; design.json's paths point
# into this copy.
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(eval $(call content_stamp,eco3_src,$(STAMPS)/eco1_src.sha $(ECO3_PATCHES),,$(ECO1_SRC)/design.json))

eco3-src: $(ECO3_SRC)/design.json

$(ECO3_SRC)/design.json: $(STAMPS)/eco3_src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/macros $(ECO1_SRC)/design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	sed -i -E 's#"$(ECO1_SRC)/#"$(ECO3_SRC)/#g' $(ECO3_SRC)/design.json
	! grep -q '$(ECO1_SRC)/' $(ECO3_SRC)/design.json

# ---------------------------------------------------------------- synthesis
# the equivalence reference of the ECO
$(eval $(call content_stamp,eco3_synth,$(STAMPS)/eco3_src.sha $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_PARAMETERS),$(ECO3_SRC)/design.json))

eco3-synth: $(ECO3_SYNTH)/maize_mre.v

$(ECO3_SYNTH)/maize_mre.v: $(STAMPS)/eco3_synth.sha
	mkdir -p $(ECO3_SYNTH)
	$(PINNED) $(SYNTHESIZE) $(ECO3_SYNTH) $(FUNC_SDC) $(ECO3_RTL) > $(ECO3_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO3_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO3_SYNTH)/synth.log

# ---------------------------------------------------------------- layout
# The ECO writes 6_1_fill of its own flow variant and its scan chain
# records; the flow's final report and GDS merge make 6_final from it.
# Then the DEF copy and the timing of each mode at each corner in a
# session of its own.
ECO3_INPUTS := $(STAMPS)/eco2_layout.sha eco/eco3/eco3.tcl eco/eco3/edits.tcl $(ECO3_EDITS) flow/eco_route.tcl $(WIRING_CHECK) \
               flow/final_layers.tcl flow/report_corner.tcl flow/write_def.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco3_layout,$(ECO3_INPUTS),$(LAYOUT_VERSION),$(ECO2_GDS)))

$(ECO3_GDS): $(STAMPS)/eco3_layout.sha
	mkdir -p $(ECO3_REPORTS) $(ECO3_DEFS)
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO3_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco3/eco3.tcl RUN_LOG_NAME_STEM=6_1_eco3 \
	  ECO_BASE_DB=$(CURDIR)/$(ECO2_ODB) ECO_BASE_SPEF=$(CURDIR)/$(ECO2_SPEF) \
	  ECO_BASE_SDC=$(CURDIR)/$(ECO2_RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_EDITS=$(CURDIR)/$(ECO3_EDITS) \
	  ECO_CHAINS_IN=$(CURDIR)/$(ECO1_CHAINS) ECO_SUMMARY_IN=$(CURDIR)/$(ECO1_SUMMARY) \
	  ECO_CHAINS_OUT=$(CURDIR)/$(ECO3_CHAINS) ECO_SUMMARY_OUT=$(CURDIR)/$(ECO3_SUMMARY) \
	  > $(ECO3_REPORTS)/6_1_eco3.log 2>&1 || { tail -n 20 $(ECO3_REPORTS)/6_1_eco3.log; exit 1; }
	@grep '^eco3:' $(ECO3_REPORTS)/6_1_eco3.log | grep -v 'neighbouring net routed again:\|touched net '
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO3_VARIANT) do-6_report
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO3_VARIANT) do-gds
	STAGE_DB=$(ECO3_ODB) STAGE_DEF=$(ECO3_DEF) $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl > $(ECO3_DEFS)/6_final.log 2>&1
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO3_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(ECO3_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(ECO3_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(ECO3_REPORTS)/6_timing_*.rpt

# ---------------------------------------------------------------- slack estimates
# The slack at every pin that ECO 3 moves and at the drivers that gain or
# lose a load, in each mode, setup at SS and hold at FF, each in a session
# of its own. The plan's estimate (make eco3-plan) reads release 1.2's
# layout and the edit table alone, and the ECO is built only when it
# passes; make eco3-estimate adds the routed figures of ECO 3's layout.
ECO3_PLAN     := $(ECO3_DIR)/plan
ECO3_ESTIMATE := $(ECO3_DIR)/estimate
ECO3_PLAN_INPUTS := $(STAMPS)/eco2_layout.sha $(ECO3_EDITS) eco/eco3/edits.tcl eco/eco3/estimate.tcl \
                    eco/eco3/estimate_table.py $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: eco3-plan eco3-estimate

# $(call eco3_estimate,STAGE,DB,SPEF,MODE,CORNER,FOLDER)
define eco3_estimate
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO3_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco3/estimate.tcl \
	  RUN_LOG_NAME_STEM=estimate_$(1)_$(4)_$(5) CORNERS=$(5) ESTIMATE_STAGE=$(1) ESTIMATE_MODE=$(4) ESTIMATE_CORNER=$(5) \
	  ESTIMATE_DB=$(CURDIR)/$(2) ESTIMATE_SPEF=$(CURDIR)/$(3) ECO_EDITS=$(CURDIR)/$(ECO3_EDITS) \
	  PROJECT_SDC_DIR=$(CURDIR)/constraints > $(6)/$(1)_$(4)_$(5).log 2>&1 \
	  || { tail -n 20 $(6)/$(1)_$(4)_$(5).log; exit 1; }
	grep -q '^estimate: [0-9]* pins$$' $(6)/$(1)_$(4)_$(5).log

endef

$(eval $(call content_stamp,eco3_plan,$(ECO3_PLAN_INPUTS),$(LAYOUT_VERSION),$(ECO2_GDS)))

eco3-plan: $(ECO3_PLAN)/plan.txt
	@cat $<

$(ECO3_PLAN)/plan.txt: $(STAMPS)/eco3_plan.sha
	rm -rf $(ECO3_PLAN)
	mkdir -p $(ECO3_PLAN)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco3_estimate,plan,$(ECO2_ODB),$(ECO2_SPEF),$(mode),$(corner),$(ECO3_PLAN))))
	python3 eco/eco3/estimate_table.py --plan $(ECO3_PLAN)/*.log > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

$(ECO3_GDS): $(ECO3_PLAN)/plan.txt

eco3-estimate: $(ECO3_PLAN)/plan.txt $(ECO3_GDS)
	rm -rf $(ECO3_ESTIMATE)
	mkdir -p $(ECO3_ESTIMATE)
	cp $(ECO3_PLAN)/*.log $(ECO3_ESTIMATE)/
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call eco3_estimate,routed,$(ECO3_ODB),$(ECO3_SPEF),$(mode),$(corner),$(ECO3_ESTIMATE))))
	python3 eco/eco3/estimate_table.py $(ECO3_ESTIMATE)/*.log > $(ECO3_ESTIMATE)/estimate.txt \
	  || { cat $(ECO3_ESTIMATE)/estimate.txt; exit 1; }
	@cat $(ECO3_ESTIMATE)/estimate.txt

# ---------------------------------------------------------------- used spares
.PHONY: eco3-spares-used

eco3-spares-used: $(ECO3_GDS)
	python3 eco/eco3/spare_use.py --edits $(ECO3_EDITS) --def $(ECO3_DEF)

# ---------------------------------------------------------------- masks
# a per-layer comparison of release 1.2's and release 1.3's GDS: it passes
# when no base layer differs and every layer that differs is one that the
# plan allows (specification, section 15.6)
ECO3_LAYERS := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

.PHONY: eco3-masks eco3-picture

eco3-masks: $(ECO3_GDS)
	@mkdir -p $(ECO3_DIR)/masks
	$(PINNED) $(PYTHON_EXE) scripts/gds_xor.py $(ECO2_GDS) $(ECO3_GDS) --allowed $(ECO3_LAYERS) \
	  --output $(ECO3_DIR)/masks/gds_xor.txt > $(ECO3_DIR)/masks/gds_xor.log 2>&1; \
	  status=$$?; cat $(ECO3_DIR)/masks/gds_xor.log; exit $$status

# ---------------------------------------------------------------- picture
# release 1.3's layout with the used spares and the touched nets marked
eco3-picture: $(ECO3_GDS) flow/eco3_picture.py
	@mkdir -p $(ECO3_DIR)/picture
	STAGE_DEF=$(ECO3_DEF) STAGE_PNG=$(ECO3_DIR)/picture/maize_mre_eco3.png \
	  ZOOM_PNG=$(ECO3_DIR)/picture/maize_mre_eco3_zoom.png ECO_EDITS=$(ECO3_EDITS) FLOW_HOME=$(FLOW_HOME) \
	  $(PINNED) $(PYTHON_EXE) flow/eco3_picture.py > $(ECO3_DIR)/picture/eco3_picture.log 2>&1 \
	  || { tail -n 5 $(ECO3_DIR)/picture/eco3_picture.log; exit 1; }
	@grep '^eco3_picture:' $(ECO3_DIR)/picture/eco3_picture.log

# ---------------------------------------------------------------- listed miss
# The sense cases with SCSI status 2 in their format-error responses: the
# interface (section 2.4) gives a PROTOCOL completion status 0, and every
# release reports the response's status byte there. This run fails until
# that is changed, and is not among the bench runs that sign-off makes.
.PHONY: eco3-protocol-status

# It runs the bench binary of the mutant runs' unmutated copy.
eco3-protocol-status: build/eco3_mutants/base/verdicts.txt
	@cd build/eco3_mutants/base/src && $(PINNED) build/tb/verilator/maize_mre_tb +test=sense +format_status=2 \
	  +period_ns=$(TB_PERIOD_NS) > ../protocol_status.log 2>&1; \
	  grep -E '^sense: .*PROTOCOL|^BENCH' ../protocol_status.log | head -n 12; \
	  grep -q '^BENCH PASS' ../protocol_status.log
