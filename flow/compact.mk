# ============================================================================
# compact.mk : layout stages in the compact outline
# ============================================================================

# Included by the project Makefile after synthesis. The layout runs the
# scripts of flow/ with the settings of flow/config_compact.mk, in a flow
# variant of its own. Every stage saves its database and DEF and is redone
# when the content of its inputs changes.

# ---------------------------------------------------------------- folders
COMPACT_VARIANT := compact
COMPACT_DIR     := $(BUILD)/compact
COMPACT_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(COMPACT_VARIANT)
COMPACT_DEFS    := $(DEFS)/$(COMPACT_VARIANT)
COMPACT_REPORTS := $(COMPACT_DIR)/reports
COMPACT_CONFIG  := flow/config_compact.mk
COMPACT_TARGETS := flow/floorplan_targets_compact.mk

# ---------------------------------------------------------------- layout files
COMPACT_ODB      := $(COMPACT_RESULTS)/6_final.odb
COMPACT_GDS      := $(COMPACT_RESULTS)/6_final.gds
COMPACT_NETLIST  := $(COMPACT_RESULTS)/6_final.v
COMPACT_SPEF     := $(COMPACT_RESULTS)/6_final.spef
COMPACT_DEF      := $(COMPACT_DEFS)/6_final.def
COMPACT_CHAINS   := $(FLOW_WORK)/scan_chains_compact.txt
COMPACT_SUMMARY  := $(FLOW_WORK)/scan_summary_compact.txt
COMPACT_CLUSTERS := $(COMPACT_DIR)/spare_clusters.txt

COMPACT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) FLOW_VARIANT=$(COMPACT_VARIANT) \
                WORK_HOME=$(CURDIR)/$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4

.PHONY: compact compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco \
        compact-spares compact-final

compact: $(COMPACT_GDS)

# DEF copy and timing of a saved stage: $(call compact_def,STEM), $(call compact_timing,STEM)
define compact_def
	mkdir -p $(COMPACT_DEFS)
	STAGE_DB=$(COMPACT_RESULTS)/$(1).odb STAGE_DEF=$(COMPACT_DEFS)/$(1).def $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl \
	  > $(COMPACT_DEFS)/$(1).log 2>&1
endef

define compact_timing
	mkdir -p $(COMPACT_REPORTS)
	$(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  STAGE_ODB=$(1).odb STAGE_SDC=$(1).sdc > $(COMPACT_REPORTS)/$(1)_timing.rpt 2>&1
	@sed -n '/^clock /,/^$$/p' $(COMPACT_REPORTS)/$(1)_timing.rpt
endef

# ---------------------------------------------------------------- floorplan
# synthesis, outline, pins, scan flops, macros, taps and grid
COMPACT_FLOORPLAN_INPUTS := $(SYNTH_DIR)/maize_mre.v $(FUNC_SDC) $(FLOW_SDC) $(COMPACT_CONFIG) flow/config.mk \
                            flow/dont_use.tcl flow/bands.tcl flow/pins.tcl flow/pin_order.txt flow/scan_replace.tcl \
                            flow/macros.tcl flow/macros_compact.tcl flow/tapcell.tcl flow/pdn_compact.tcl flow/write_def.tcl

$(eval $(call content_stamp,compact_floorplan,$(COMPACT_FLOORPLAN_INPUTS),$(LAYOUT_VERSION),$(SYNTH_DIR)/maize_mre.v))

compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb

$(COMPACT_RESULTS)/2_floorplan.odb: $(STAMPS)/compact_floorplan.sha
	mkdir -p $(COMPACT_RESULTS)
	cp $(SYNTH_DIR)/maize_mre.v $(COMPACT_RESULTS)/1_2_yosys.v
	cat $(FUNC_SDC) $(FLOW_SDC) > $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(PINNED) $(COMPACT_FLOW) do-1_synth do-floorplan
	$(call compact_def,2_floorplan)

# ---------------------------------------------------------------- placement
COMPACT_PLACE_INPUTS := $(STAMPS)/compact_floorplan.sha flow/scan_stitch.tcl flow/place_repair.tcl flow/report_timing.tcl

$(eval $(call content_stamp,compact_place,$(COMPACT_PLACE_INPUTS),$(LAYOUT_VERSION),$(COMPACT_RESULTS)/2_floorplan.odb))

compact-place: $(COMPACT_RESULTS)/3_place.odb

$(COMPACT_RESULTS)/3_place.odb: $(STAMPS)/compact_place.sha
	$(PINNED) $(COMPACT_FLOW) do-place
	$(call compact_def,3_3_place_gp)
	$(call compact_def,3_place)
	$(call compact_timing,3_place)

# ---------------------------------------------------------------- clock trees
COMPACT_CTS_INPUTS := $(STAMPS)/compact_place.sha flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_span.tcl \
                      flow/clock_report.tcl flow/hold_share.tcl

$(eval $(call content_stamp,compact_cts,$(COMPACT_CTS_INPUTS),$(LAYOUT_VERSION),$(COMPACT_RESULTS)/3_place.odb))

compact-cts: $(COMPACT_RESULTS)/4_cts.odb

$(COMPACT_RESULTS)/4_cts.odb: $(STAMPS)/compact_cts.sha
	$(PINNED) $(COMPACT_FLOW) do-cts
	$(call compact_def,4_cts)
	$(call compact_timing,4_cts)

# ---------------------------------------------------------------- global route
$(eval $(call content_stamp,compact_grt,$(STAMPS)/compact_cts.sha,$(LAYOUT_VERSION),$(COMPACT_RESULTS)/4_cts.odb))

compact-grt: $(COMPACT_RESULTS)/5_1_grt.odb

$(COMPACT_RESULTS)/5_1_grt.odb: $(STAMPS)/compact_grt.sha
	$(PINNED) $(COMPACT_FLOW) do-grt
	$(call compact_def,5_1_grt)
	$(call compact_timing,5_1_grt)

# ---------------------------------------------------------------- detailed route
$(eval $(call content_stamp,compact_route,$(STAMPS)/compact_grt.sha,$(LAYOUT_VERSION),$(COMPACT_RESULTS)/5_1_grt.odb))

compact-route: $(COMPACT_RESULTS)/5_2_route.odb

$(COMPACT_RESULTS)/5_2_route.odb: $(STAMPS)/compact_route.sha
	$(PINNED) $(COMPACT_FLOW) do-5_2_route

# ---------------------------------------------------------------- routed ECO
# tree balance, SLVT to LVT by slack, then
# input-port hold in each mode at FF, and the filler cells
COMPACT_ECO_INPUTS := $(STAMPS)/compact_route.sha flow/eco.tcl flow/eco_ports.tcl flow/eco_route.tcl \
                      flow/clock_span.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,compact_eco,$(COMPACT_ECO_INPUTS),$(LAYOUT_VERSION),$(COMPACT_RESULTS)/5_2_route.odb))

compact-eco: $(COMPACT_RESULTS)/5_route.odb

$(COMPACT_RESULTS)/5_route.odb: $(STAMPS)/compact_eco.sha
	mkdir -p $(COMPACT_REPORTS)
	$(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(COMPACT_REPORTS)/5_4_eco.log 2>&1 \
	  || { tail -n 20 $(COMPACT_REPORTS)/5_4_eco.log; exit 1; }
	@grep '^eco:' $(COMPACT_REPORTS)/5_4_eco.log
	$(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_5_ports_func CORNERS=fast \
	  PORT_HOLD_MODE=func PORT_HOLD_INPUT=5_3_balance PORT_HOLD_OUTPUT=5_5_ports_func \
	  > $(COMPACT_REPORTS)/5_5_ports_func.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/5_5_ports_func.log; exit 1; }
	@grep '^eco:' $(COMPACT_REPORTS)/5_5_ports_func.log
	$(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_6_ports_shift CORNERS=fast \
	  PORT_HOLD_MODE=shift PORT_HOLD_INPUT=5_5_ports_func PORT_HOLD_OUTPUT=5_route PORT_HOLD_FILL=1 \
	  > $(COMPACT_REPORTS)/5_6_ports_shift.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/5_6_ports_shift.log; exit 1; }
	@grep '^eco:' $(COMPACT_REPORTS)/5_6_ports_shift.log
	$(call compact_def,5_route)

# ---------------------------------------------------------------- spare cells
# eco/eco2.tcl places the spare grid on the routed layout after the
# routed ECO, so that the grid is sized on the slack left once the SLVT
# cells with room are LVT. The spare reach on the final layout is then
# the gate of the stage: each failing measurement is followed by a pass
# that adds clusters at the cells that miss, and a third failure ends
# the build. Each pass keeps its reach report and the cluster list as it
# stood.
COMPACT_SPARE_INPUTS := $(STAMPS)/compact_eco.sha eco/eco2.tcl eco/eco2_sites.tcl flow/spare_pass.tcl flow/eco_route.tcl \
                        $(WIRING_CHECK) flow/final_layers.tcl flow/write_def.tcl scripts/spare_reach.tcl \
                        scripts/layout_load.tcl $(FUNC_SDC)
COMPACT_SPARE_PASSES := 3
COMPACT_REACH        := $(COMPACT_DIR)/reach

$(eval $(call content_stamp,compact_spares,$(COMPACT_SPARE_INPUTS),$(LAYOUT_VERSION),$(COMPACT_RESULTS)/5_route.odb))

compact-spares: $(COMPACT_DIR)/spares.done

# $(call compact_report): the final report, netlist, parasitics and DEF of
# the variant's 6_1_fill
define compact_report
	cp $(COMPACT_RESULTS)/6_1_fill.sdc $(COMPACT_RESULTS)/6_final.sdc
	$(PINNED) $(COMPACT_FLOW) do-6_report > $(COMPACT_REPORTS)/6_report.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/6_report.log; exit 1; }
	$(call compact_def,6_final)
endef

$(COMPACT_DIR)/spares.done: $(STAMPS)/compact_spares.sha
	mkdir -p $(COMPACT_REPORTS)
	rm -rf $(COMPACT_REACH) $@
	mkdir -p $(COMPACT_REACH)
	$(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=6_1_spares \
	  ECO_BASE_DB=$(CURDIR)/$(COMPACT_RESULTS)/5_route.odb ECO_BASE_SPEF=$(CURDIR)/$(COMPACT_RESULTS)/5_route.spef \
	  ECO_BASE_SDC=$(CURDIR)/$(COMPACT_RESULTS)/5_route.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_CLUSTERS_OUT=$(CURDIR)/$(COMPACT_CLUSTERS) \
	  > $(COMPACT_REPORTS)/6_1_spares.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/6_1_spares.log; exit 1; }
	@grep '^eco2:' $(COMPACT_REPORTS)/6_1_spares.log | grep -v 'existing net routed again:'
	$(call compact_report)
	@pass=0; \
	while ! $(MAKE) --no-print-directory measure-spares MEASURE_DIR=$(COMPACT_REACH)/pass_$$pass \
	    MEASURE_FINAL_DEF=$(COMPACT_DEFS)/6_final.def MEASURE_FINAL_SPEF=$(COMPACT_RESULTS)/6_final.spef \
	    > $(COMPACT_REACH)/pass_$$pass.log 2>&1; do \
	  grep '^spare_reach: ' $(COMPACT_REACH)/pass_$$pass.log; \
	  if [ $$pass -ge $(COMPACT_SPARE_PASSES) ]; then \
	    echo "compact-spares: cells beyond spare reach after $$pass passes"; exit 1; \
	  fi; \
	  pass=$$((pass + 1)); \
	  cp $(COMPACT_CLUSTERS) $(COMPACT_REACH)/clusters_before_pass_$$pass.txt; \
	  $(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_pass.tcl RUN_LOG_NAME_STEM=6_1_spare_pass_$$pass \
	    ECO_BASE_DB=$(CURDIR)/$(COMPACT_RESULTS)/6_final.odb ECO_BASE_SPEF=$(CURDIR)/$(COMPACT_RESULTS)/6_final.spef \
	    ECO_BASE_SDC=$(CURDIR)/$(COMPACT_RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	    ECO_CLUSTERS_OUT=$(CURDIR)/$(COMPACT_CLUSTERS) \
	    SPARE_LISTING=$(CURDIR)/$(COMPACT_REACH)/pass_$$((pass - 1))/spare_reach/spare_reach.txt \
	    > $(COMPACT_REPORTS)/6_1_spare_pass_$$pass.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/6_1_spare_pass_$$pass.log; exit 1; }; \
	  grep '^spare_pass:' $(COMPACT_REPORTS)/6_1_spare_pass_$$pass.log; \
	  cp $(COMPACT_RESULTS)/6_1_fill.sdc $(COMPACT_RESULTS)/6_final.sdc; \
	  $(PINNED) $(COMPACT_FLOW) do-6_report > $(COMPACT_REPORTS)/6_report.log 2>&1 || { tail -n 20 $(COMPACT_REPORTS)/6_report.log; exit 1; }; \
	  STAGE_DB=$(COMPACT_RESULTS)/6_final.odb STAGE_DEF=$(COMPACT_DEFS)/6_final.def $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl \
	    > $(COMPACT_DEFS)/6_final.log 2>&1; \
	done; \
	grep '^spare_reach: ' $(COMPACT_REACH)/pass_$$pass.log; \
	echo "compact-spares: every logic cell within spare reach after $$pass passes"
	touch $@

# ---------------------------------------------------------------- final
# the merged GDS, the DEF copy, and the timing of each mode at each corner
# in a session of its own
COMPACT_FINAL_INPUTS := $(STAMPS)/compact_spares.sha flow/final_layers.tcl flow/report_corner.tcl

$(eval $(call content_stamp,compact_final,$(COMPACT_FINAL_INPUTS),$(LAYOUT_VERSION),$(COMPACT_DIR)/spares.done))

compact-final: $(COMPACT_GDS)

$(COMPACT_GDS): $(STAMPS)/compact_final.sha
	$(PINNED) $(COMPACT_FLOW) do-gds
	$(call compact_timing,6_final)
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(COMPACT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(COMPACT_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(COMPACT_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(COMPACT_REPORTS)/6_timing_*.rpt

# ---------------------------------------------------------------- feed points
# The feed points are written by scripts/feed_points.py from the
# floorplan's M9 straps, with the bump array's origin 17 um west and south
# of the die's corner (specification, section 10.5). The check fails when
# the committed table differs from what the rule gives.
COMPACT_FEED_POINTS := signoff/maize_mre_compact.feed_points.toml
COMPACT_BUMP_ORIGIN := -17 -17

.PHONY: feed-points-compact check-feed-points

feed-points-compact: $(COMPACT_RESULTS)/2_floorplan.odb
	python3 scripts/feed_points.py --def $(COMPACT_DEFS)/2_floorplan.def --origin $(COMPACT_BUMP_ORIGIN) \
	  --output $(COMPACT_FEED_POINTS)

check-feed-points: $(COMPACT_RESULTS)/2_floorplan.odb
	@mkdir -p $(COMPACT_DIR)
	python3 scripts/feed_points.py --def $(COMPACT_DEFS)/2_floorplan.def --origin $(COMPACT_BUMP_ORIGIN) \
	  --compare $(COMPACT_FEED_POINTS)

# ---------------------------------------------------------------- pictures
# the routed layout and the global route's congestion map
.PHONY: compact-pictures

compact-pictures: $(COMPACT_DIR)/routed.png $(COMPACT_DIR)/congestion.png

$(COMPACT_DIR)/routed.png: $(COMPACT_GDS) flow/picture.tcl
	STAGE_DEF=$(COMPACT_DEF) STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(COMPACT_DIR)/routed_picture.log 2>&1 \
	  || { tail -n 5 $(COMPACT_DIR)/routed_picture.log; exit 1; }

$(COMPACT_DIR)/congestion.png: $(COMPACT_RESULTS)/5_1_grt.odb flow/congestion_picture.py
	STAGE_DEF=$(COMPACT_DEFS)/5_1_grt.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  CONGESTION_REPORT=$(FLOW_WORK)/reports/asap7/maize_mre/$(COMPACT_VARIANT)/congestion.rpt \
	  TITLE="maize_mre, global route" \
	  $(PINNED) $(PYTHON_EXE) flow/congestion_picture.py
