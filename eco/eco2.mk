# ============================================================================
# eco2.mk : ECO 2 of release 1.2, spare cells on release 1.1
# ============================================================================

# Included by the project Makefile after eco/eco.mk. Release 1.1's
# sources, patches and scripts stay as they are: ECO 2 reads ECO 1's final
# database, which make rebuilds through release 1.0's flow and ECO 1 when
# it is missing. The spares carry no function, so the patched sources and
# their synthesis are release 1.1's.

# ---------------------------------------------------------------- folders
ECO2_DIR     := $(BUILD)/eco2
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_VARIANT := eco2
ECO2_DEFS    := $(DEFS)/$(ECO2_VARIANT)
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(ECO2_VARIANT)

# ---------------------------------------------------------------- ECO layout files
ECO2_ODB      := $(ECO2_RESULTS)/6_final.odb
ECO2_GDS      := $(ECO2_RESULTS)/6_final.gds
ECO2_NETLIST  := $(ECO2_RESULTS)/6_final.v
ECO2_SPEF     := $(ECO2_RESULTS)/6_final.spef
ECO2_DEF      := $(ECO2_DEFS)/6_final.def
ECO2_CLUSTERS := $(ECO2_DIR)/spare_clusters.txt

.PHONY: eco2

eco2: $(ECO2_GDS)

# ---------------------------------------------------------------- layout
# The ECO writes 6_1_fill of its own flow variant and the list of its
# clusters; the flow's final report and GDS merge make 6_final from it.
# Then the DEF copy and the timing of each mode at each corner in a
# session of its own.
ECO2_INPUTS := $(STAMPS)/eco1_layout.sha eco/eco2.tcl eco/eco2_sites.tcl flow/eco_route.tcl $(WIRING_CHECK) \
               flow/final_layers.tcl flow/report_corner.tcl flow/write_def.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco2_layout,$(ECO2_INPUTS),$(LAYOUT_VERSION),$(ECO1_GDS)))

$(ECO2_GDS): $(STAMPS)/eco2_layout.sha
	mkdir -p $(ECO2_REPORTS) $(ECO2_DEFS)
	$(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO2_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=6_1_eco2 \
	  ECO_BASE_DB=$(CURDIR)/$(ECO1_ODB) ECO_BASE_SPEF=$(CURDIR)/$(ECO1_SPEF) \
	  ECO_BASE_SDC=$(CURDIR)/$(ECO1_RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_CLUSTERS_OUT=$(CURDIR)/$(ECO2_CLUSTERS) \
	  > $(ECO2_REPORTS)/6_1_eco2.log 2>&1 || { tail -n 20 $(ECO2_REPORTS)/6_1_eco2.log; exit 1; }
	@grep '^eco2:' $(ECO2_REPORTS)/6_1_eco2.log
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report
	$(PINNED) $(FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-gds
	STAGE_DB=$(ECO2_ODB) STAGE_DEF=$(ECO2_DEF) $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl > $(ECO2_DEFS)/6_final.log 2>&1
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(FLOW) run FLOW_VARIANT=$(ECO2_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(ECO2_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(ECO2_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(ECO2_REPORTS)/6_timing_*.rpt
