# ============================================================================
# eco.mk : ECO 1 of release 1.1 on release 1.0's routed layout
# ============================================================================

# Included by the project Makefile after its stages. Release 1.0's RTL,
# scripts and database stay as they are: the patches go into a copy of
# the sources, and the ECO reads release 1.0's final database, which make
# rebuilds through the final stage when it is missing.

# ---------------------------------------------------------------- folders
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_VARIANT := eco1
ECO1_DEFS    := $(DEFS)/$(ECO1_VARIANT)
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(ECO1_VARIANT)

# ---------------------------------------------------------------- ECO layout files
# for the views and the measurements, such as
# make measure-scan MEASURE_NETLIST=$(ECO1_NETLIST) MEASURE_CHAINS=$(ECO1_CHAINS) ..
ECO1_ODB     := $(ECO1_RESULTS)/6_final.odb
ECO1_GDS     := $(ECO1_RESULTS)/6_final.gds
ECO1_NETLIST := $(ECO1_RESULTS)/6_final.v
ECO1_SPEF    := $(ECO1_RESULTS)/6_final.spef
ECO1_DEF     := $(ECO1_DEFS)/6_final.def
ECO1_CHAINS  := $(ECO1_DIR)/scan_chains.txt
ECO1_SUMMARY := $(ECO1_DIR)/scan_summary.txt
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1 eco1-src eco1-synth

eco1: $(ECO1_SYNTH)/maize_mre.v $(ECO1_GDS)

# ---------------------------------------------------------------- patched sources
# RTL, bench, model, memory models and design.json, with eco/*.patch
# applied in name order. Sign-off reads design.json's paths from the
# project root, so they are pointed into the copy.
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED  := design.json $(sort $(shell find rtl tb model macros -type f))

$(eval $(call content_stamp,eco1_src,$(ECO1_COPIED) $(ECO1_PATCHES),))

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model macros design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model|macros)/#"$(ECO1_SRC)/\1/#g' $(ECO1_SRC)/design.json

# ---------------------------------------------------------------- port activity check
# The sign-off bench with a monitor bound into the patched design, which
# holds STATUS bits 3 and 4 to every term of the port activity table in
# each core cycle and counts the cycles in which each term alone is true.
# The sign-off bench sees only the ports, so this check stands beside it.
# Each run must reach every term of both ports and give both verdicts.
ECO1_ACTIVITY_DIR     := $(ECO1_DIR)/activity
ECO1_ACTIVITY_TOP     := mre_activity_tb
ECO1_ACTIVITY_FILES   := tb/mre_activity_monitor.sv tb/mre_activity_tb.sv
ECO1_ACTIVITY_RUNS    := errors:+test=errors \
                         timeout:+test=timeout \
                         port_reset:+test=port_reset \
                         interleave:+test=interleave
ECO1_ACTIVITY_LIMIT_S := 120

# The C++ is compiled without optimization, in 30 s in place of 160 s,
# and the four runs then take 31 s in place of 7 s.
ECO1_ACTIVITY_FLAGS  = $(TB_VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0

# file list of a patched copy: design and bench files of its design.json,
# memory models, then the monitor; $(1) is the copy's folder with a slash,
# empty from inside the copy
define eco1_activity_list
{ python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' $(1)design.json \
  && printf '%s\n' $(1)macros/*.sv $(addprefix $(1),$(ECO1_ACTIVITY_FILES)); }
endef

# one run: $(call eco1_activity_run,BINARY,PLUSARGS,LOG) prints
# "ACTIVITY TERMS PASS, BENCH PASS" or what the run gave instead
define eco1_activity_run
timeout $(ECO1_ACTIVITY_LIMIT_S) $(PINNED) $(1) $(2) +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1; \
status=$$?; \
activity=$$(grep -oE '^ACTIVITY TERMS (PASS|FAIL)' $(3) | tail -1); \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
echo "$${activity:-no activity verdict}, $${verdict:-no verdict}$$(test $$status -eq 0 || echo ", exit $$status")"
endef

.PHONY: eco1-activity

$(ECO1_ACTIVITY_DIR)/files.f: $(ECO1_SRC)/design.json eco/eco.mk
	@mkdir -p $(@D)
	@$(call eco1_activity_list,$(ECO1_SRC)/) > $@

$(ECO1_ACTIVITY_DIR)/$(ECO1_ACTIVITY_TOP): $(ECO1_ACTIVITY_DIR)/files.f
	@echo "eco1-activity: building"
	@$(PINNED) verilator $(ECO1_ACTIVITY_FLAGS) --top-module $(ECO1_ACTIVITY_TOP) -f $< \
	  --Mdir $(@D)/obj -o ../$(ECO1_ACTIVITY_TOP) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

eco1-activity: $(ECO1_ACTIVITY_DIR)/$(ECO1_ACTIVITY_TOP)
	@failed=0; \
	for run in $(ECO1_ACTIVITY_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(ECO1_ACTIVITY_DIR)/$$name.log; \
	  result=$$($(call eco1_activity_run,$(ECO1_ACTIVITY_DIR)/$(ECO1_ACTIVITY_TOP),$$args,$$log)); \
	  echo "$$name: $$result"; \
	  grep -E '^activity' $$log | sed 's/^/  /'; \
	  test "$$result" = "ACTIVITY TERMS PASS, BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- synthesis
# the equivalence reference of the ECO
$(eval $(call content_stamp,eco1_synth,$(STAMPS)/eco1_src.sha $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH_PARAMETERS),$(ECO1_SRC)/design.json))

eco1-synth: $(ECO1_SYNTH)/maize_mre.v

$(ECO1_SYNTH)/maize_mre.v: $(STAMPS)/eco1_synth.sha
	mkdir -p $(ECO1_SYNTH)
	$(PINNED) $(SYNTHESIZE) $(ECO1_SYNTH) $(FUNC_SDC) $(ECO1_RTL) > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO1_SYNTH)/synth.log

# ---------------------------------------------------------------- layout
# The ECO writes 6_1_fill of its own flow variant and its scan chain
# records; the flow's final report and GDS merge make 6_final from it.
# Then the DEF copy and the timing of each mode at each corner in a
# session of its own.
ECO1_INPUTS := $(STAMPS)/final.sha eco/eco1.tcl eco/eco1_place.tcl flow/eco_route.tcl $(WIRING_CHECK) \
               flow/final_layers.tcl flow/report_corner.tcl flow/write_def.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco1_layout,$(ECO1_INPUTS),$(LAYOUT_VERSION),$(RESULTS)/6_final.gds))

$(ECO1_GDS): $(STAMPS)/eco1_layout.sha
	mkdir -p $(ECO1_REPORTS) $(ECO1_DEFS)
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_1_eco1 \
	  ECO_BASE_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_BASE_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  ECO_BASE_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_CHAINS_IN=$(CURDIR)/$(FLOW_WORK)/scan_chains.txt ECO_SUMMARY_IN=$(CURDIR)/$(FLOW_WORK)/scan_summary.txt \
	  ECO_CHAINS_OUT=$(CURDIR)/$(ECO1_CHAINS) ECO_SUMMARY_OUT=$(CURDIR)/$(ECO1_SUMMARY) \
	  > $(ECO1_REPORTS)/6_1_eco1.log 2>&1 || { tail -n 20 $(ECO1_REPORTS)/6_1_eco1.log; exit 1; }
	@grep '^eco1:' $(ECO1_REPORTS)/6_1_eco1.log
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	STAGE_DB=$(ECO1_ODB) STAGE_DEF=$(ECO1_DEF) $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl > $(ECO1_DEFS)/6_final.log 2>&1
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(ECO1_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(ECO1_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(ECO1_REPORTS)/6_timing_*.rpt
