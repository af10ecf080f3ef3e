# ============================================================================
# mutants.mk : hand mutants of the ECO 4 logic against the bench
# ============================================================================

# Each eco/eco4/mutants/NAME.sed names the file that it edits on its first
# comment line. It is applied to a copy of the release with every patch of
# eco/, then of eco/eco3/ and then of eco/eco4/, and some run of the copy's
# bench (the runs of its design.json) must then fail. The copy without a
# mutant (base) runs too, and every one of its runs must pass, or no mutant
# is judged.
ECO4_MUTANT_DIR    := build/eco4_mutants
ECO4_MUTANT_SEDS   := $(sort $(wildcard eco/eco4/mutants/*.sed))
ECO4_MUTANT_NAMES  := $(basename $(notdir $(ECO4_MUTANT_SEDS)))
ECO4_MUTANT_INPUTS := $(ECO_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) \
                      $(wildcard rtl/*.sv tb/*.sv model/*.sv macros/*.sv) design.json \
                      tb/tb.mk eco/eco4/mutants.mk

.PHONY: eco4-mutants eco4-protocol-status

$(foreach name,$(ECO4_MUTANT_NAMES),$(eval $(ECO4_MUTANT_DIR)/$(name)/verdicts.txt: eco/eco4/mutants/$(name).sed))

$(ECO4_MUTANT_DIR)/%/verdicts.txt: $(ECO4_MUTANT_INPUTS)
	@rm -rf $(@D)
	@mkdir -p $(@D)/src
	@cp -r $(ECO_RELEASE) $(@D)/src/
	@for patch in $(ECO_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do patch -d $(@D)/src -p1 -s < $$patch || exit 1; done
	@if [ "$*" != base ]; then \
	  file=$$(sed -n '1s/^# *\([^ :]*\).*/\1/p' eco/eco4/mutants/$*.sed); \
	  test -f $(@D)/src/$$file || { echo "eco4-mutants: $*: no file '$$file'"; exit 1; }; \
	  cp $(@D)/src/$$file $(@D)/original.sv; \
	  sed -i -f eco/eco4/mutants/$*.sed $(@D)/src/$$file; \
	  if cmp -s $(@D)/original.sv $(@D)/src/$$file; then echo "eco4-mutants: $* changes nothing in $$file"; exit 1; fi; \
	fi
	@echo "eco4-mutants: building $*"
	@cd $(@D)/src && $(PINNED) $(MAKE) --no-print-directory -f tb/tb.mk build/tb/verilator/maize_mre_tb \
	  > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	@cd $(@D)/src && python3 -c 'import json; print("\n".join(a.replace(" ", ":") for a in json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > ../runs.txt
	@test -s $(@D)/runs.txt || { echo "eco4-mutants: no bench runs in design.json"; exit 1; }
	@cd $(@D)/src && for run in $$(cat ../runs.txt); do \
	  args=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | sed 's/+test=//; s/:+seed=/_/; s/:/_/g; s/+//g'); \
	  timeout $(ECO_RUN_LIMIT_S) $(PINNED) build/tb/verilator/maize_mre_tb $$args +period_ns=$(TB_PERIOD_NS) \
	    > ../$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' ../$$name.log | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	done > ../verdicts.new
	@mv $(@D)/verdicts.new $@

eco4-mutants: $(foreach name,base $(ECO4_MUTANT_NAMES),$(ECO4_MUTANT_DIR)/$(name)/verdicts.txt)
	@base=$(ECO4_MUTANT_DIR)/base/verdicts.txt; \
	if grep -vE '^[^ :]+: BENCH PASS$$' $$base; then \
	  echo "eco4-mutants: the copy without a mutant fails, so no mutant can be judged"; exit 1; \
	fi; \
	survivors=0; \
	for name in $(ECO4_MUTANT_NAMES); do \
	  runs=$$(grep -vE '^[^ :]+: BENCH PASS$$' $(ECO4_MUTANT_DIR)/$$name/verdicts.txt | sed 's/: .*//' | tr '\n' ' '); \
	  if [ -n "$$runs" ]; then \
	    echo "$$name: caught by $$runs"; \
	  else \
	    echo "$$name: survives"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "eco4-mutants: $$survivors of $(words $(ECO4_MUTANT_NAMES)) survive"; \
	test $$survivors -eq 0

# ---------------------------------------------------------------- PROTOCOL status
# The sense test with its format errors sent with a non-zero status byte,
# which a PROTOCOL completion reports as 0 from release 1.4 on. It runs the
# bench binary of a copy from the mutant runs, the unmutated one unless
# ECO4_STATUS_COPY names another (fix_dropped has no merger fix).
ECO4_STATUS_COPY     ?= $(ECO4_MUTANT_DIR)/base
ECO4_FORMAT_STATUSES := 2 90 165

eco4-protocol-status: $(ECO4_STATUS_COPY)/verdicts.txt
	@cd $(ECO4_STATUS_COPY)/src && failed=0; \
	for status in $(ECO4_FORMAT_STATUSES); do \
	  timeout $(ECO_RUN_LIMIT_S) $(PINNED) build/tb/verilator/maize_mre_tb +test=sense +format_status=$$status \
	    +period_ns=$(TB_PERIOD_NS) > ../protocol_status_$$status.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' ../protocol_status_$$status.log | tail -1); \
	  echo "format status $$status: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
