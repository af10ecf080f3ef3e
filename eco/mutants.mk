# ============================================================================
# mutants.mk : hand mutants of the ECO 1 logic against the bench
# ============================================================================

# Each eco/mutants/NAME.sed names the file that it edits on its first
# comment line. It is applied to a copy of the release with every patch of
# eco/, and some bench run or port activity run (eco1-activity) must then
# fail. The copy without a mutant (base) runs too, and every one of its
# runs must pass, or no mutant is judged.
ECO_MUTANT_DIR   := build/eco1_mutants
ECO_MUTANT_SEDS  := $(sort $(wildcard eco/mutants/*.sed))
ECO_MUTANT_NAMES := $(basename $(notdir $(ECO_MUTANT_SEDS)))
ECO_PATCHES      ?= $(sort $(wildcard eco/*.patch))
ECO_RELEASE      := rtl tb model macros design.json
ECO_RUN_LIMIT_S  := 120

ECO_MUTANT_INPUTS := $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv macros/*.sv) design.json \
                     tb/tb.mk eco/eco.mk eco/mutants.mk

# a run passes with exactly this verdict
ECO_MUTANT_PASS  := ^([^ :]+: BENCH PASS|activity:[^ :]+: ACTIVITY TERMS PASS, BENCH PASS)$$

.PHONY: eco-mutants

# one copy, built and run: verdicts.txt holds one line per run
$(foreach name,$(ECO_MUTANT_NAMES),$(eval $(ECO_MUTANT_DIR)/$(name)/verdicts.txt: eco/mutants/$(name).sed))

$(ECO_MUTANT_DIR)/%/verdicts.txt: $(ECO_MUTANT_INPUTS)
	@rm -rf $(@D)
	@mkdir -p $(@D)/src
	@cp -r $(ECO_RELEASE) $(@D)/src/
	@for patch in $(ECO_PATCHES); do patch -d $(@D)/src -p1 -s < $$patch || exit 1; done
	@if [ "$*" != base ]; then \
	  file=$$(sed -n '1s/^# *\([^ :]*\).*/\1/p' eco/mutants/$*.sed); \
	  test -f $(@D)/src/$$file || { echo "eco-mutants: $*: no file '$$file'"; exit 1; }; \
	  cp $(@D)/src/$$file $(@D)/original.sv; \
	  sed -i -f eco/mutants/$*.sed $(@D)/src/$$file; \
	  if cmp -s $(@D)/original.sv $(@D)/src/$$file; then echo "eco-mutants: $* changes nothing in $$file"; exit 1; fi; \
	fi
	@echo "eco-mutants: building $*"
	@cd $(@D)/src && $(PINNED) $(MAKE) --no-print-directory -f tb/tb.mk build/tb/verilator/maize_mre_tb \
	  > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	@cd $(@D)/src && $(call eco1_activity_list,) > ../activity.f
	@cd $(@D)/src && $(PINNED) verilator $(ECO1_ACTIVITY_FLAGS) --top-module $(ECO1_ACTIVITY_TOP) -f ../activity.f \
	  --Mdir build/activity -o $(ECO1_ACTIVITY_TOP) > ../activity_build.log 2>&1 || { tail -n 20 ../activity_build.log; exit 1; }
	@cd $(@D)/src && for run in $(TB_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  timeout $(ECO_RUN_LIMIT_S) $(PINNED) build/tb/verilator/maize_mre_tb $$args +period_ns=$(TB_PERIOD_NS) \
	    > ../$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' ../$$name.log | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	done > ../verdicts.new
	@cd $(@D)/src && for run in $(ECO1_ACTIVITY_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  result=$$($(call eco1_activity_run,build/activity/$(ECO1_ACTIVITY_TOP),$$args,../activity_$$name.log)); \
	  echo "activity:$$name: $$result"; \
	done >> ../verdicts.new
	@mv $(@D)/verdicts.new $@

eco-mutants: $(foreach name,base $(ECO_MUTANT_NAMES),$(ECO_MUTANT_DIR)/$(name)/verdicts.txt)
	@base=$(ECO_MUTANT_DIR)/base/verdicts.txt; \
	if grep -vE '$(ECO_MUTANT_PASS)' $$base; then \
	  echo "eco-mutants: the copy without a mutant fails, so no mutant can be judged"; exit 1; \
	fi; \
	survivors=0; \
	for name in $(ECO_MUTANT_NAMES); do \
	  runs=$$(grep -vE '$(ECO_MUTANT_PASS)' $(ECO_MUTANT_DIR)/$$name/verdicts.txt | sed 's/: .*//' | tr '\n' ' '); \
	  if [ -n "$$runs" ]; then \
	    echo "$$name: caught by $$runs"; \
	  else \
	    echo "$$name: survives"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "eco-mutants: $$survivors of $(words $(ECO_MUTANT_NAMES)) survive"; \
	test $$survivors -eq 0
