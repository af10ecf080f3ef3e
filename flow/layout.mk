# ============================================================================
# layout.mk : layout stages from floorplan to GDS
# ============================================================================

# Included by the project Makefile after synthesis. The layout runs the
# scripts of flow/ with the settings of flow/config.mk. Every stage saves
# its database and DEF and is redone when the content of its inputs
# changes.

# ---------------------------------------------------------------- folders
LAYOUT_VARIANT := base
LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_RESULTS := $(FLOW_WORK)/results/asap7/maize_mre/$(LAYOUT_VARIANT)
LAYOUT_DEFS    := $(DEFS)
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_CONFIG  := flow/config.mk
LAYOUT_TARGETS := flow/floorplan_targets.mk

# ---------------------------------------------------------------- layout files
LAYOUT_ODB      := $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_GDS      := $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_NETLIST  := $(LAYOUT_RESULTS)/6_final.v
LAYOUT_SPEF     := $(LAYOUT_RESULTS)/6_final.spef
LAYOUT_DEF      := $(LAYOUT_DEFS)/6_final.def
LAYOUT_CHAINS   := $(FLOW_WORK)/scan_chains.txt
LAYOUT_SUMMARY  := $(FLOW_WORK)/scan_summary.txt
LAYOUT_CLUSTERS := $(LAYOUT_DIR)/spare_clusters.txt

LAYOUT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) FLOW_VARIANT=$(LAYOUT_VARIANT) \
                WORK_HOME=$(CURDIR)/$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4

.PHONY: floorplan place cts grt route route-eco spares final

# DEF copy and timing of a saved stage: $(call stage_def,STEM), $(call stage_timing,STEM)
define stage_def
	mkdir -p $(LAYOUT_DEFS)
	STAGE_DB=$(LAYOUT_RESULTS)/$(1).odb STAGE_DEF=$(LAYOUT_DEFS)/$(1).def $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl \
	  > $(LAYOUT_DEFS)/$(1).log 2>&1
endef

define stage_timing
	mkdir -p $(LAYOUT_REPORTS)
	$(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  STAGE_ODB=$(1).odb STAGE_SDC=$(1).sdc > $(LAYOUT_REPORTS)/$(1)_timing.rpt 2>&1
	@sed -n '/^clock /,/^$$/p' $(LAYOUT_REPORTS)/$(1)_timing.rpt
endef

# ---------------------------------------------------------------- floorplan
# synthesis, outline, pins, scan flops, macros, taps and grid
LAYOUT_FLOORPLAN_INPUTS := $(SYNTH_DIR)/maize_mre.v $(FUNC_SDC) $(FLOW_SDC) $(LAYOUT_CONFIG) \
                            flow/dont_use.tcl flow/bands.tcl flow/pins.tcl flow/pin_order.txt flow/scan_replace.tcl \
                            flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/write_def.tcl

$(eval $(call content_stamp,floorplan,$(LAYOUT_FLOORPLAN_INPUTS),$(LAYOUT_VERSION),$(SYNTH_DIR)/maize_mre.v))

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

$(LAYOUT_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/maize_mre.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cat $(FUNC_SDC) $(FLOW_SDC) > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(PINNED) $(LAYOUT_FLOW) do-1_synth do-floorplan
	$(call stage_def,2_floorplan)

# ---------------------------------------------------------------- placement
LAYOUT_PLACE_INPUTS := $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_repair.tcl flow/report_timing.tcl

$(eval $(call content_stamp,place,$(LAYOUT_PLACE_INPUTS),$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/2_floorplan.odb))

place: $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(PINNED) $(LAYOUT_FLOW) do-place
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_place)
	$(call stage_timing,3_place)

# ---------------------------------------------------------------- clock trees
LAYOUT_CTS_INPUTS := $(STAMPS)/place.sha flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_span.tcl \
                      flow/clock_report.tcl flow/hold_share.tcl

$(eval $(call content_stamp,cts,$(LAYOUT_CTS_INPUTS),$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/3_place.odb))

cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(PINNED) $(LAYOUT_FLOW) do-cts
	$(call stage_def,4_cts)
	$(call stage_timing,4_cts)

# ---------------------------------------------------------------- global route
$(eval $(call content_stamp,grt,$(STAMPS)/cts.sha,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/4_cts.odb))

grt: $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(PINNED) $(LAYOUT_FLOW) do-grt
	$(call stage_def,5_1_grt)
	$(call stage_timing,5_1_grt)

# ---------------------------------------------------------------- detailed route
$(eval $(call content_stamp,route,$(STAMPS)/grt.sha,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/5_1_grt.odb))

route: $(LAYOUT_RESULTS)/5_2_route.odb

$(LAYOUT_RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	$(PINNED) $(LAYOUT_FLOW) do-5_2_route

# ---------------------------------------------------------------- routed ECO
# tree balance, SLVT to LVT by slack, then
# input-port hold in each mode at FF, and the filler cells
LAYOUT_ECO_INPUTS := $(STAMPS)/route.sha flow/eco.tcl flow/eco_ports.tcl flow/eco_route.tcl \
                      flow/clock_span.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call content_stamp,eco,$(LAYOUT_ECO_INPUTS),$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/5_2_route.odb))

route-eco: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	mkdir -p $(LAYOUT_REPORTS)
	$(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(LAYOUT_REPORTS)/5_4_eco.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_REPORTS)/5_4_eco.log; exit 1; }
	@grep '^eco:' $(LAYOUT_REPORTS)/5_4_eco.log
	$(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_5_ports_func CORNERS=fast \
	  PORT_HOLD_MODE=func PORT_HOLD_INPUT=5_3_balance PORT_HOLD_OUTPUT=5_5_ports_func \
	  > $(LAYOUT_REPORTS)/5_5_ports_func.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/5_5_ports_func.log; exit 1; }
	@grep '^eco:' $(LAYOUT_REPORTS)/5_5_ports_func.log
	$(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_6_ports_shift CORNERS=fast \
	  PORT_HOLD_MODE=shift PORT_HOLD_INPUT=5_5_ports_func PORT_HOLD_OUTPUT=5_route PORT_HOLD_FILL=1 \
	  > $(LAYOUT_REPORTS)/5_6_ports_shift.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/5_6_ports_shift.log; exit 1; }
	@grep '^eco:' $(LAYOUT_REPORTS)/5_6_ports_shift.log
	$(call stage_def,5_route)

# ---------------------------------------------------------------- spare cells
# eco/eco2.tcl places the spare grid on the routed layout after the
# routed ECO, so that the grid is sized on the slack left once the SLVT
# cells with room are LVT. The spare reach on the final layout is then
# the gate of the stage: each failing measurement is followed by a pass
# that adds clusters at the cells that miss, and a third failure ends
# the build. Each pass keeps its reach report and the cluster list as it
# stood.
LAYOUT_SPARE_INPUTS := $(STAMPS)/eco.sha eco/eco2.tcl eco/eco2_sites.tcl flow/spare_pass.tcl flow/eco_route.tcl \
                        $(WIRING_CHECK) flow/final_layers.tcl flow/write_def.tcl scripts/spare_reach.tcl \
                        scripts/layout_load.tcl $(FUNC_SDC)
LAYOUT_SPARE_PASSES := 3
LAYOUT_REACH        := $(LAYOUT_DIR)/reach

$(eval $(call content_stamp,spares,$(LAYOUT_SPARE_INPUTS),$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/5_route.odb))

spares: $(LAYOUT_DIR)/spares.done

# $(call final_report): the final report, netlist, parasitics and DEF of
# the variant's 6_1_fill
define final_report
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/6_final.sdc
	$(PINNED) $(LAYOUT_FLOW) do-6_report > $(LAYOUT_REPORTS)/6_report.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/6_report.log; exit 1; }
	$(call stage_def,6_final)
endef

$(LAYOUT_DIR)/spares.done: $(STAMPS)/spares.sha
	mkdir -p $(LAYOUT_REPORTS)
	rm -rf $(LAYOUT_REACH) $@
	mkdir -p $(LAYOUT_REACH)
	$(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=6_1_spares \
	  ECO_BASE_DB=$(CURDIR)/$(LAYOUT_RESULTS)/5_route.odb ECO_BASE_SPEF=$(CURDIR)/$(LAYOUT_RESULTS)/5_route.spef \
	  ECO_BASE_SDC=$(CURDIR)/$(LAYOUT_RESULTS)/5_route.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	  ECO_CLUSTERS_OUT=$(CURDIR)/$(LAYOUT_CLUSTERS) \
	  > $(LAYOUT_REPORTS)/6_1_spares.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/6_1_spares.log; exit 1; }
	@grep '^eco2:' $(LAYOUT_REPORTS)/6_1_spares.log | grep -v 'existing net routed again:'
	$(call final_report)
	@pass=0; \
	while ! $(MAKE) --no-print-directory measure-spares MEASURE_DIR=$(LAYOUT_REACH)/pass_$$pass \
	    MEASURE_FINAL_DEF=$(LAYOUT_DEFS)/6_final.def MEASURE_FINAL_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    > $(LAYOUT_REACH)/pass_$$pass.log 2>&1; do \
	  grep '^spare_reach: ' $(LAYOUT_REACH)/pass_$$pass.log; \
	  if [ $$pass -ge $(LAYOUT_SPARE_PASSES) ]; then \
	    echo "spares: cells beyond spare reach after $$pass passes"; exit 1; \
	  fi; \
	  pass=$$((pass + 1)); \
	  cp $(LAYOUT_CLUSTERS) $(LAYOUT_REACH)/clusters_before_pass_$$pass.txt; \
	  $(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_pass.tcl RUN_LOG_NAME_STEM=6_1_spare_pass_$$pass \
	    ECO_BASE_DB=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.odb ECO_BASE_SPEF=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.spef \
	    ECO_BASE_SDC=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.sdc ECO_WIRING_CHECK=$(WIRING_CHECK) \
	    ECO_CLUSTERS_OUT=$(CURDIR)/$(LAYOUT_CLUSTERS) \
	    SPARE_LISTING=$(CURDIR)/$(LAYOUT_REACH)/pass_$$((pass - 1))/spare_reach/spare_reach.txt \
	    > $(LAYOUT_REPORTS)/6_1_spare_pass_$$pass.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/6_1_spare_pass_$$pass.log; exit 1; }; \
	  grep '^spare_pass:' $(LAYOUT_REPORTS)/6_1_spare_pass_$$pass.log; \
	  cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/6_final.sdc; \
	  $(PINNED) $(LAYOUT_FLOW) do-6_report > $(LAYOUT_REPORTS)/6_report.log 2>&1 || { tail -n 20 $(LAYOUT_REPORTS)/6_report.log; exit 1; }; \
	  STAGE_DB=$(LAYOUT_RESULTS)/6_final.odb STAGE_DEF=$(LAYOUT_DEFS)/6_final.def $(PINNED) $(LAYOUT_EXE) -exit flow/write_def.tcl \
	    > $(LAYOUT_DEFS)/6_final.log 2>&1; \
	done; \
	grep '^spare_reach: ' $(LAYOUT_REACH)/pass_$$pass.log; \
	echo "spares: every logic cell within spare reach after $$pass passes"
	touch $@

# ---------------------------------------------------------------- final
# the merged GDS, the DEF copy, and the timing of each mode at each corner
# in a session of its own
LAYOUT_FINAL_INPUTS := $(STAMPS)/spares.sha flow/final_layers.tcl flow/report_corner.tcl

$(eval $(call content_stamp,final,$(LAYOUT_FINAL_INPUTS),$(LAYOUT_VERSION),$(LAYOUT_DIR)/spares.done))

final: $(LAYOUT_GDS)

$(LAYOUT_GDS): $(STAMPS)/final.sha
	$(PINNED) $(LAYOUT_FLOW) do-gds
	$(call stage_timing,6_final)
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    $(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_corner.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner#*:} CORNERS=$${corner%:*} REPORT_MODE=$$mode REPORT_CORNER=$${corner#*:} \
	      > $(LAYOUT_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt 2>&1 \
	      || { tail -n 20 $(LAYOUT_REPORTS)/6_timing_$${mode}_$${corner#*:}.rpt; exit 1; }; \
	  done; \
	done
	@grep -h '^corner_timing:' $(LAYOUT_REPORTS)/6_timing_*.rpt

# ---------------------------------------------------------------- feed points
# The feed points are written by scripts/feed_points.py from the
# floorplan's M9 straps, with the bump array's origin on the die's
# lower-left corner (specification, section 10.5). The check fails when
# the committed table differs from what the rule gives.
LAYOUT_FEED_POINTS := signoff/maize_mre.feed_points.toml
LAYOUT_BUMP_ORIGIN := 0 0

.PHONY: feed-points check-feed-points

feed-points: $(LAYOUT_RESULTS)/2_floorplan.odb
	python3 scripts/feed_points.py --def $(LAYOUT_DEFS)/2_floorplan.def --origin $(LAYOUT_BUMP_ORIGIN) \
	  --output $(LAYOUT_FEED_POINTS)

check-feed-points: $(LAYOUT_RESULTS)/2_floorplan.odb
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/feed_points.py --def $(LAYOUT_DEFS)/2_floorplan.def --origin $(LAYOUT_BUMP_ORIGIN) \
	  --compare $(LAYOUT_FEED_POINTS)

# ---------------------------------------------------------------- pictures
# the routed layout and the global route's congestion map
.PHONY: pictures

pictures: $(LAYOUT_DIR)/routed.png $(LAYOUT_DIR)/congestion.png

$(LAYOUT_DIR)/routed.png: $(LAYOUT_GDS) flow/picture.tcl
	STAGE_DEF=$(LAYOUT_DEF) STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_DIR)/routed_picture.log; exit 1; }

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_RESULTS)/5_1_grt.odb flow/congestion_picture.py
	STAGE_DEF=$(LAYOUT_DEFS)/5_1_grt.def STAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  CONGESTION_REPORT=$(FLOW_WORK)/reports/asap7/maize_mre/$(LAYOUT_VARIANT)/congestion.rpt \
	  TITLE="maize_mre, global route" \
	  $(PINNED) $(PYTHON_EXE) flow/congestion_picture.py
