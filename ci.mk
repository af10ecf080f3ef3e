# ============================================================================
# ci.mk : checks run at every landing
# ============================================================================

CI_DIR    := $(BUILD)/ci
CI_CONFIG := signoff/maize_mre.toml
CI_MODES  := func shift
CI_JOBS   ?= $(if $(CI),8,4)
CI_STEPS  := ci-signoff ci-activity ci-flow ci-equivalence ci-early ci-floorplan

LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
CI_LEFS   := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(LEF_DIR)/$(memory).lef)

# The compact outline's cases edit that outline's row of regfiles, which
# this layout does not have.
FLOORPLAN_CASES := $(sort $(filter-out tests/cases/floorplan_compact_%,$(wildcard tests/cases/floorplan_*)))

FLOORPLAN_CHECK := python3 flow/check_floorplan.py $(addprefix --lef ,$(CI_LEFS)) \
                   --settings $(LAYOUT_CONFIG) --design-config $(LAYOUT_CONFIG) --targets $(LAYOUT_TARGETS) \
                   --floorplan-def $(LAYOUT_DEFS)/2_floorplan.def

.PHONY: ci $(CI_STEPS) check-floorplan-cases

# ---------------------------------------------------------------- all steps
# Steps run in order and the first failure ends the run; each is timed.
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/times.txt; passed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'ci: %-16s %s %5d s\n' $$step $$verdict $$(( $$(date +%s) - start )) | tee -a $(CI_DIR)/times.txt; \
	  if [ $$verdict = FAIL ]; then cat $(CI_DIR)/times.txt; echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
	  passed=$$(( passed + 1 )); \
	done; \
	cat $(CI_DIR)/times.txt; echo "ci: $$passed passed, 0 failed"

# ---------------------------------------------------------------- sign-off on the sources
# the RTL with the patched bench of build/src; coverage is held from RTL
# freeze on
ci-signoff: src
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff -j $(CI_JOBS)

# ---------------------------------------------------------------- port activity terms
# The sign-off bench sees only the ports; this check holds STATUS bits 3
# and 4 to each term of the port activity table inside the design.
ci-activity: src
	$(MAKE) --no-print-directory activity

# ---------------------------------------------------------------- flow through placement
# The placed stage is read again with each mode's constraints as written,
# and its reports are judged for constraint gaps, supplies and macros.
ci-flow: place
	@mkdir -p $(CI_DIR)/integrity
	@for mode in $(CI_MODES); do \
	  echo "ci-flow: reports of the placed stage in mode $$mode"; \
	  $(PINNED) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_integrity.tcl RUN_LOG_NAME_STEM=integrity_$$mode \
	    INTEGRITY_STAGE=3_place.odb INTEGRITY_MODE=$$mode INTEGRITY_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    INTEGRITY_DIR=$(CURDIR)/$(CI_DIR)/integrity > $(CI_DIR)/integrity/$$mode.log 2>&1 \
	    || { tail -n 20 $(CI_DIR)/integrity/$$mode.log; exit 1; }; \
	done
	python3 flow/check_integrity.py --reports $(CI_DIR)/integrity \
	  $(foreach mode,$(CI_MODES),--log $(mode)=$(CI_DIR)/integrity/$(mode).log)

# ---------------------------------------------------------------- equivalence
# the netlist written from the placed database, scan flops included
ci-equivalence: place
	@mkdir -p $(CI_DIR)
	STAGE_DB=$(LAYOUT_RESULTS)/3_place.odb STAGE_NETLIST=$(CI_DIR)/3_place.v \
	  $(PINNED) $(LAYOUT_EXE) -exit flow/write_netlist.tcl > $(CI_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(CI_DIR)/write_netlist.log; exit 1; }
	$(PINNED) python3 tools/equivalence.py --netlist $(CI_DIR)/3_place.v --stages $(SYNTH_DIR)/stages \
	  --work $(CI_DIR)/equivalence --threads 4

# ---------------------------------------------------------------- early sign-off
# constraints and taps on the placed DEF; its best verdict is PARTIAL
ci-early: place src
	signoff run $(CI_CONFIG) --early $(LAYOUT_DEFS)/3_place.def --out $(CI_DIR)/early -j $(CI_JOBS)

# ---------------------------------------------------------------- floorplan and scan targets
ci-floorplan: place
	$(FLOORPLAN_CHECK) --placed-def $(LAYOUT_DEFS)/3_place.def

# Each case must make the floorplan check fail with the message it names:
# a .sed case edits the placed DEF, a .mk case replaces the settings.
check-floorplan-cases: place
	@mkdir -p $(CI_DIR)/cases; failed=0; \
	for input in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$input); expect=$$(sed -n 's/^# expect: //p' $$input); \
	  placed=$(LAYOUT_DEFS)/3_place.def; settings=$(LAYOUT_CONFIG); \
	  case $$input in \
	    *.sed) placed=$(CI_DIR)/cases/$$name.def; sed -f $$input $(LAYOUT_DEFS)/3_place.def > $$placed ;; \
	    *.mk)  settings=$$input ;; \
	  esac; \
	  if $(FLOORPLAN_CHECK) --placed-def $$placed --settings $$settings > $(CI_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed, it should have failed"; failed=1; \
	  elif grep -qF -- "$$expect" $(CI_DIR)/cases/$$name.log; then \
	    echo "$$name: failed as it should:"; grep -F -- "$$expect" $(CI_DIR)/cases/$$name.log; \
	  else \
	    echo "$$name: failed without '$$expect'"; cat $(CI_DIR)/cases/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
