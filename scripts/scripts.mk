# ============================================================================
# scripts.mk : the project's own measurements beside the sign-off command
# ============================================================================

# Included by the project Makefile after its folders, sources and PINNED.
# Every measurement prints its figure and ends with a line NAME: PASS or
# NAME: FAIL, and fails when an input is missing.

# ---------------------------------------------------------------- inputs
# The flow's files; each may be named on the command line to measure
# another stage, such as MEASURE_FINAL_DEF=$(DEFS)/4_cts.def.
MEASURE_DIR       ?= $(BUILD)/measure
MEASURE_START_DEF ?= $(LAYOUT_DEFS)/2_floorplan.def
MEASURE_FINAL_DEF ?= $(LAYOUT_DEF)
MEASURE_NETLIST   ?= $(LAYOUT_NETLIST)
MEASURE_SYNTH     ?= $(SYNTH_DIR)/maize_mre.v
MEASURE_CHAINS    ?= $(LAYOUT_CHAINS)
MEASURE_SUMMARY   ?= $(LAYOUT_SUMMARY)
MEASURE_SDC       ?= $(FUNC_SDC)

# ---------------------------------------------------------------- tools
include tools/measure.mk

MEASURE_LAYOUT    := openroad -no_init -threads 4 -exit
MEASURE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     -O1 --threads 1 -j 4
MEASURE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# cell functions come from the slow corner's Liberty of every threshold
MEASURE_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_LIBERTY   := $(foreach vt,LVT RVT SLVT,\
                       $(MEASURE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(MEASURE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(MEASURE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(MEASURE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(MEASURE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

MACRO_MODELS      := $(sort $(wildcard macros/*.sv))
PACKAGE_FILES     := $(filter %_pkg.sv,$(RTL_FILES))
BENCH_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

MEASURES := hold power slvt clocks utilization scan reset gates

.PHONY: MEASURE_FORCE measure timing-sides measure-cases measure-power-activity measure-scan-build measure-reset-cells \
        measure-spares $(addprefix measure-,$(MEASURES)) $(addprefix measure-case-,$(MEASURES) wires spares)

# ---------------------------------------------------------------- helpers
# $(call measure_inputs,NAME,FILES): fail with the measurement's name when
# an input is missing
define measure_inputs
	@for input in $(2); do \
	  test -f $$input || { echo "$(1): input $$input is missing"; echo "$(1): FAIL"; exit 1; }; \
	done
endef

# $(call measure_layout,NAME,LOG,SETTINGS,SCRIPT): one layout session, with
# a work folder named after its log; its lines from the first NAME: line on
# are shown, and it passes only on a last line NAME: PASS
define measure_layout
	@mkdir -p $(MEASURE_DIR)
	@MEASURE_WORK=$(MEASURE_DIR)/$(2) $(3) $(PINNED) $(MEASURE_LAYOUT) $(4) > $(MEASURE_DIR)/$(2).log 2>&1; \
	  if grep -q '^$(1): ' $(MEASURE_DIR)/$(2).log; then \
	    sed -n '/^$(1): /,$$p' $(MEASURE_DIR)/$(2).log; \
	  else \
	    tail -n 20 $(MEASURE_DIR)/$(2).log; echo "$(1): FAIL"; \
	  fi; \
	  test "$$(tail -n 1 $(MEASURE_DIR)/$(2).log)" = "$(1): PASS"
endef

# $(call measure_stamp,STAMP,FILES): a rule for STAMP, which holds the hash
# of the files' names and contents and is rewritten only when that
# changes, so that a build follows the netlist it is given, not its date
define measure_stamp
$(1): MEASURE_FORCE
	@mkdir -p $$(@D)
	@{ echo $(2); sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

MEASURE_FORCE:

# ---------------------------------------------------------------- all
# Every measurement runs, and the summary names those that failed.
measure:
	@failed=""; \
	for step in $(MEASURES); do \
	  $(MAKE) --no-print-directory measure-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL:$$failed"; exit 1; fi; \
	echo "measure: PASS"

# ---------------------------------------------------------------- hold buffers
measure-hold:
	$(call measure_inputs,hold_share,$(MEASURE_FINAL_DEF) $(MEASURE_NETLIST) $(MEASURE_SDC))
	$(call measure_layout,hold_share,hold_share,\
	  MEASURE_DEF=$(MEASURE_FINAL_DEF) MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_SDC="$(MEASURE_SDC)",\
	  scripts/hold_share.tcl)

# ---------------------------------------------------------------- SLVT cells
measure-slvt:
	$(call measure_inputs,slvt_share,$(MEASURE_FINAL_DEF))
	$(call measure_layout,slvt_share,slvt_share,MEASURE_DEF=$(MEASURE_FINAL_DEF),scripts/slvt_share.tcl)

# ---------------------------------------------------------------- clock trees
measure-clocks:
	$(call measure_inputs,clock_skew,$(MEASURE_FINAL_DEF) $(MEASURE_SDC))
	$(call measure_layout,clock_skew,clock_skew,\
	  MEASURE_DEF=$(MEASURE_FINAL_DEF) MEASURE_SDC=$(MEASURE_SDC),scripts/clock_skew.tcl)

# ---------------------------------------------------------------- utilization
# the floorplan of the scan-inserted netlist against the planned figure,
# then the routed layout
MEASURE_TARGETS ?= $(LAYOUT_TARGETS)
measure_target   = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(MEASURE_TARGETS))

measure-utilization:
	$(call measure_inputs,utilization,$(MEASURE_START_DEF) $(MEASURE_FINAL_DEF) $(MEASURE_TARGETS))
	$(call measure_layout,utilization,utilization_start,\
	  MEASURE_STAGE=start MEASURE_DEF=$(MEASURE_START_DEF) \
	  MEASURE_UTILIZATION_PCT=$(call measure_target,UTILIZATION_PCT) \
	  MEASURE_UTILIZATION_TOL=$(call measure_target,UTILIZATION_TOL),scripts/utilization.tcl)
	$(call measure_layout,utilization,utilization_final,\
	  MEASURE_STAGE=final MEASURE_DEF=$(MEASURE_FINAL_DEF),scripts/utilization.tcl)

# ---------------------------------------------------------------- idle power
# The workload run of the testbench on the final netlist gives the
# activity: one run for the windows, then one to each window edge, each
# counting from time zero. Power is taken at SS on the routed layout.
POWER_DIR := $(MEASURE_DIR)/power
POWER_RUN := $(POWER_DIR)/power_window +test=workload +period_ns=$(MEASURE_PERIOD_NS)

$(eval $(call measure_stamp,$(POWER_DIR)/netlist.sha,$(MEASURE_NETLIST)))

$(POWER_DIR)/cells.v: $(POWER_DIR)/netlist.sha scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --netlist $(MEASURE_NETLIST) --own $(MACRO_MODELS) \
	  --liberty $(MEASURE_LIBERTY) --output $@

$(POWER_DIR)/power_window: $(POWER_DIR)/cells.v $(MACRO_MODELS) $(PACKAGE_FILES) \
                           $(BENCH_FILES) scripts/power_window.sv
	@echo "idle_power: building the workload bench on $(MEASURE_NETLIST)"
	@printf '%s\n' $(PACKAGE_FILES) $(POWER_DIR)/cells.v $(MEASURE_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) \
	  scripts/power_window.sv > $(POWER_DIR)/files.f
	@$(PINNED) $(MEASURE_VERILATOR) --trace-saif --trace-underscore --top-module power_window \
	  -f $(POWER_DIR)/files.f --Mdir $(POWER_DIR)/obj -o ../power_window > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/build.log; echo "idle_power: FAIL"; exit 1; }

$(POWER_DIR)/windows.txt: $(POWER_DIR)/power_window scripts/bench_windows.py
	@$(PINNED) $(POWER_RUN) > $(POWER_DIR)/workload_run.log 2>&1; \
	  python3 scripts/bench_windows.py $(POWER_DIR)/workload_run.log $@

# the four edges run side by side, one thread each
$(POWER_DIR)/edges.done: $(POWER_DIR)/windows.txt
	@echo "idle_power: activity to each window edge"
	@for edge in $$(awk '{print $$2, $$3}' $<); do \
	  $(PINNED) $(POWER_RUN) +activity_end_ns=$$edge +activity_file=$(POWER_DIR)/to_$$edge.saif \
	    > $(POWER_DIR)/to_$$edge.log 2>&1 & \
	done; wait
	@for edge in $$(awk '{print $$2, $$3}' $<); do \
	  grep -q '^power_window: activity' $(POWER_DIR)/to_$$edge.log \
	    || { echo "idle_power: the run to $$edge ns did not end its window"; echo "idle_power: FAIL"; exit 1; }; \
	done
	@touch $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/edges.done scripts/saif_window.py
	@python3 scripts/saif_window.py --scope power_window/bench/dut \
	  --start $(POWER_DIR)/to_$$(awk '$$1 == "$*" {print $$2}' $(POWER_DIR)/windows.txt).saif \
	  --end $(POWER_DIR)/to_$$(awk '$$1 == "$*" {print $$3}' $(POWER_DIR)/windows.txt).saif --output $@

measure-power-activity: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif
	@:

measure-power:
	$(call measure_inputs,idle_power,$(MEASURE_FINAL_DEF) $(MEASURE_NETLIST) $(MEASURE_SDC))
	@$(MAKE) --no-print-directory measure-power-activity
	$(call measure_layout,idle_power,idle_power,\
	  MEASURE_DEF=$(MEASURE_FINAL_DEF) MEASURE_SDC=$(MEASURE_SDC) MEASURE_SCOPE=dut \
	  MEASURE_ACTIVITY_FROM="the workload run on $(MEASURE_NETLIST) without delays" \
	  MEASURE_WORKLOAD_ACTIVITY=$(POWER_DIR)/workload.saif MEASURE_IDLE_ACTIVITY=$(POWER_DIR)/idle.saif,\
	  scripts/idle_power.tcl)

# ---------------------------------------------------------------- scan flush
# The scan-stitched netlist shifts a random pattern through all chains on
# the test clock; the stitching step records each chain's order and parity.
SCAN_DIR := $(MEASURE_DIR)/scan

$(eval $(call measure_stamp,$(SCAN_DIR)/netlist.sha,$(MEASURE_NETLIST)))

$(SCAN_DIR)/cells.v: $(SCAN_DIR)/netlist.sha scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --netlist $(MEASURE_NETLIST) --own $(MACRO_MODELS) \
	  --liberty $(MEASURE_LIBERTY) --output $@

$(SCAN_DIR)/scan_flush: $(SCAN_DIR)/cells.v $(MACRO_MODELS) scripts/scan_flush_tb.sv
	@echo "scan_flush: building the flush bench on $(MEASURE_NETLIST)"
	@printf '%s\n' $(SCAN_DIR)/cells.v $(MEASURE_NETLIST) $(MACRO_MODELS) scripts/scan_flush_tb.sv > $(SCAN_DIR)/files.f
	@$(PINNED) $(MEASURE_VERILATOR) --top-module scan_flush_tb -f $(SCAN_DIR)/files.f \
	  --Mdir $(SCAN_DIR)/obj -o ../scan_flush > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/build.log; echo "scan_flush: FAIL"; exit 1; }

measure-scan-build: $(SCAN_DIR)/scan_flush
	@:

measure-scan:
	$(call measure_inputs,scan_flush,$(MEASURE_NETLIST) $(MEASURE_SUMMARY) $(MEASURE_CHAINS))
	@$(MAKE) --no-print-directory measure-scan-build
	@$(PINNED) $(SCAN_DIR)/scan_flush +scan_summary=$(MEASURE_SUMMARY) +scan_order=$(MEASURE_CHAINS) \
	  > $(SCAN_DIR)/scan_flush.log 2>&1; \
	  grep '^scan_flush: ' $(SCAN_DIR)/scan_flush.log || tail -n 20 $(SCAN_DIR)/scan_flush.log; \
	  test "$$(grep '^scan_flush: ' $(SCAN_DIR)/scan_flush.log | tail -n 1)" = "scan_flush: PASS"

# ---------------------------------------------------------------- reset from X
# A short four-state run from X with the resets at their minimum lengths,
# on the RTL and on the synthesized netlist.
RESET_DIR := $(MEASURE_DIR)/reset

$(eval $(call measure_stamp,$(RESET_DIR)/netlist.sha,$(MEASURE_SYNTH)))

$(RESET_DIR)/cells.v: $(RESET_DIR)/netlist.sha scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py --netlist $(MEASURE_SYNTH) --own $(MACRO_MODELS) \
	  --liberty $(MEASURE_LIBERTY) --output $@

# $(call reset_run,NAME,FILES): one run of the bench on the given design
define reset_run
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(2) scripts/reset_x_tb.sv > $(RESET_DIR)/$(1).f
	@echo "reset_x: $(1)"
	@$(call simulate_from_x,$(RESET_DIR)/$(1).f,reset_x_tb) > $(RESET_DIR)/$(1).log 2>&1; \
	  grep '^reset_x: ' $(RESET_DIR)/$(1).log || tail -n 20 $(RESET_DIR)/$(1).log; \
	  test "$$(grep '^reset_x: ' $(RESET_DIR)/$(1).log | tail -n 1)" = "reset_x: PASS"
endef

measure-reset-cells: $(RESET_DIR)/cells.v
	@:

measure-reset:
	$(call measure_inputs,reset_x,$(RTL_FILES) $(MEASURE_SYNTH))
	$(call reset_run,rtl,$(RTL_FILES) $(MACRO_MODELS))
	@$(MAKE) --no-print-directory measure-reset-cells
	$(call reset_run,netlist,$(RESET_DIR)/cells.v $(MEASURE_SYNTH) $(MACRO_MODELS))

# ---------------------------------------------------------------- idle clock gates
# The idle gate check of the testbench on the RTL and on the synthesized and
# final netlists, built in the measurement's own folder. Every view must
# give both its gate verdict and the bench's.
GATES_DIR    := $(MEASURE_DIR)/gates
GATES_VIEWS  ?= rtl synth final
GATES_RTL    ?= $(RTL_FILES)
GATES_INPUTS := $(GATES_RTL) $(if $(filter synth,$(GATES_VIEWS)),$(MEASURE_SYNTH)) \
                $(if $(filter final,$(GATES_VIEWS)),$(MEASURE_NETLIST))

measure-gates:
	$(call measure_inputs,idle_gates,$(GATES_INPUTS))
	@mkdir -p $(GATES_DIR)
	@echo "idle_gates: views $(GATES_VIEWS)"
	@$(PINNED) $(MAKE) --no-print-directory sim-idle-gates IDLE_DIR=$(GATES_DIR) IDLE_VIEWS="$(GATES_VIEWS)" \
	  IDLE_RTL="$(GATES_RTL)" IDLE_SYNTH=$(MEASURE_SYNTH) IDLE_FINAL=$(MEASURE_NETLIST) > $(GATES_DIR)/check.log 2>&1; \
	  status=$$?; passed=0; found=0; \
	  for view in $(GATES_VIEWS); do \
	    line=$$(grep "^$$view: " $(GATES_DIR)/check.log | tail -n 1); \
	    test -n "$$line" && found=$$((found + 1)); \
	    echo "idle_gates: $${line:-$$view: no verdict}"; \
	    grep -h -m 3 '^ERROR .*idle gates: ' $(GATES_DIR)/$$view/run.log 2>/dev/null | sed 's/^/idle_gates:   /'; \
	    case "$$line" in *"IDLE GATES PASS"*"; BENCH PASS") passed=$$((passed + 1)) ;; esac; \
	  done; \
	  if [ $$found -eq 0 ]; then tail -n 20 $(GATES_DIR)/check.log; fi; \
	  if [ $$status -ne 0 ] || [ $$passed -ne $(words $(GATES_VIEWS)) ]; then echo "idle_gates: FAIL"; exit 1; fi; \
	  echo "idle_gates: PASS"

# ---------------------------------------------------------------- flow beside sign-off
# the flow's worst slack of each mode, corner and check, one mode and corner
# a session, beside the last sign-off run's; a table, not a target
SIDES_FLOW    ?= $(LAYOUT_REPORTS)
SIDES_SIGNOFF ?= $(BUILD)/signoff/maize_mre

timing-sides:
	@mkdir -p $(MEASURE_DIR)
	@python3 scripts/timing_sides.py --flow $(SIDES_FLOW) --signoff $(SIDES_SIGNOFF) > $(MEASURE_DIR)/timing_sides.txt 2>&1; \
	  status=$$?; cat $(MEASURE_DIR)/timing_sides.txt; exit $$status

# ---------------------------------------------------------------- spare reach
# Every logic cell's distance to the nearest free spare of each kind against the reach that its setup slack allows. Spares
# put to use count as logic cells. MEASURE_BASE_REACH, when given, is the
# listing of the layout that a metal-only change started from.
MEASURE_FINAL_SPEF ?= $(LAYOUT_SPEF)
MEASURE_BASE_REACH ?=

measure-spares:
	$(call measure_inputs,spare_reach,$(MEASURE_FINAL_DEF) $(MEASURE_FINAL_SPEF) $(MEASURE_SDC) $(MEASURE_BASE_REACH))
	$(call measure_layout,spare_reach,spare_reach,\
	  MEASURE_DEF=$(MEASURE_FINAL_DEF) MEASURE_SPEF=$(MEASURE_FINAL_SPEF) MEASURE_SDC=$(MEASURE_SDC) \
	  MEASURE_BASE_REACH=$(MEASURE_BASE_REACH),\
	  scripts/spare_reach.tcl)

# ---------------------------------------------------------------- bad inputs
# Each measurement is run once on an input of tests/cases that misses its
# target or cannot be read, and must fail on it. measure-case-NAME shows
# the failure; measure-cases passes only when all of them fail, each with
# its measurement's verdict line.
CASE_DIR := $(MEASURE_DIR)/cases

measure-case-hold measure-case-slvt measure-case-clocks:
	@$(MAKE) --no-print-directory $(subst case-,,$@) MEASURE_DIR=$(CASE_DIR) \
	  MEASURE_FINAL_DEF=tests/cases/small_block.def MEASURE_NETLIST=tests/cases/small_block.v \
	  MEASURE_SDC=tests/cases/small_block.sdc

measure-case-utilization:
	@$(MAKE) --no-print-directory measure-utilization MEASURE_DIR=$(CASE_DIR) \
	  MEASURE_START_DEF=tests/cases/small_block.def MEASURE_FINAL_DEF=tests/cases/small_block.def

measure-case-power:
	@mkdir -p $(CASE_DIR)
	@python3 scripts/bench_windows.py tests/cases/workload_without_idle.log $(CASE_DIR)/windows.txt

measure-case-scan:
	@$(MAKE) --no-print-directory measure-scan MEASURE_DIR=$(CASE_DIR) \
	  MEASURE_NETLIST=tests/cases/scan_short_chain.v MEASURE_SUMMARY=tests/cases/scan_short_chain_summary.txt \
	  MEASURE_CHAINS=tests/cases/scan_short_chain_order.txt

measure-case-reset:
	$(call reset_run,unreset,tests/cases/reset_x_unreset.sv)

# The intake with cmd_ready_q inverted in its host-side gate term, on the
# RTL view alone. The host-side gate then passes every edge of the idle
# window. The edit must match, or the case ends without a verdict.
GATES_CASE     := tests/cases/gates_cmd_ready_inverted.sed
GATES_CASE_RTL := $(CASE_DIR)/gates_rtl/mre_intake.sv

measure-case-gates:
	@mkdir -p $(dir $(GATES_CASE_RTL))
	@sed -f $(GATES_CASE) rtl/mre_intake.sv > $(GATES_CASE_RTL) \
	  || { echo "idle_gates: $(GATES_CASE) matched nothing in rtl/mre_intake.sv"; exit 1; }
	@$(MAKE) --no-print-directory measure-gates MEASURE_DIR=$(CASE_DIR) GATES_VIEWS=rtl \
	  GATES_RTL="$(patsubst rtl/mre_intake.sv,$(GATES_CASE_RTL),$(RTL_FILES))"

# the routed layout with nine nets in ten stripped of their wires: the
# read-back of the extraction must find those drivers bare
measure-case-wires:
	@mkdir -p $(CASE_DIR)
	python3 scripts/strip_routes.py $(MEASURE_FINAL_DEF) $(CASE_DIR)/partly_routed.def
	$(call measure_layout,idle_power,case_wires,\
	  MEASURE_DEF=$(CASE_DIR)/partly_routed.def MEASURE_SDC=$(MEASURE_SDC) MEASURE_SCOPE=dut \
	  MEASURE_ACTIVITY_FROM=none MEASURE_WORKLOAD_ACTIVITY=$(CASE_DIR)/partly_routed.def \
	  MEASURE_IDLE_ACTIVITY=$(CASE_DIR)/partly_routed.def,scripts/idle_power.tcl)

# the routed layout before the spare stage, which holds no spares
measure-case-spares:
	@$(MAKE) --no-print-directory measure-spares MEASURE_DIR=$(CASE_DIR) \
	  MEASURE_FINAL_DEF=$(LAYOUT_DEFS)/5_route.def MEASURE_FINAL_SPEF=$(LAYOUT_RESULTS)/5_route.spef

measure-cases:
	@mkdir -p $(CASE_DIR)
	@wrong=""; \
	for step in $(MEASURES) wires spares; do \
	  if $(MAKE) --no-print-directory measure-case-$$step > $(CASE_DIR)/$$step.out 2>&1; then \
	    wrong="$$wrong $$step"; echo "measure-case-$$step: passed a bad input"; \
	  elif verdict=$$(grep -h ': FAIL$$' $(CASE_DIR)/$$step.out | head -n 1) && [ -n "$$verdict" ]; then \
	    echo "measure-case-$$step: $$verdict, as it must"; \
	  else \
	    wrong="$$wrong $$step"; echo "measure-case-$$step: failed without its verdict line"; \
	    tail -n 5 $(CASE_DIR)/$$step.out; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "measure-cases: FAIL:$$wrong"; exit 1; fi; \
	echo "measure-cases: PASS"
