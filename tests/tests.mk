# ============================================================================
# tests.mk : port activity check, hand mutants and PROTOCOL status runs
# ============================================================================

# Included by the project Makefile after tb/tb.mk. Each check runs on a
# copy of the RTL with the patched bench of build/src.

# ---------------------------------------------------------------- port activity check
# The sign-off bench with a monitor bound into the design, which holds
# STATUS bits 3 and 4 to every term of the port activity table in each
# core cycle and counts the cycles in which each term alone is true. The
# sign-off bench sees only the ports, so this check stands beside it. Each
# run must reach every term of both ports and give both verdicts.
ACTIVITY_DIR     := $(BUILD)/activity
ACTIVITY_TOP     := mre_activity_tb
ACTIVITY_FILES   := tb/mre_activity_monitor.sv tb/mre_activity_tb.sv
ACTIVITY_RUNS    := errors:+test=errors \
                    timeout:+test=timeout \
                    port_reset:+test=port_reset \
                    interleave:+test=interleave
ACTIVITY_LIMIT_S := 120

# The C++ is compiled without optimization, in 30 s in place of 160 s,
# and the four runs then take 31 s in place of 7 s.
ACTIVITY_FLAGS = $(TB_VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0

# file list of a copy with design.json's own paths: design and bench files,
# memory models, then the monitor; $(1) is the folder that holds the bench
# files, with a slash
define activity_list
{ python3 -c 'import json, sys; design = json.load(open("design.json")); print("\n".join(design["files"] + [sys.argv[1] + name for name in design["bench"]["files"]]))' '$(1)' \
  && printf '%s\n' macros/*.sv $(addprefix $(1),$(ACTIVITY_FILES)); }
endef

# one run: $(call activity_run,BINARY,PLUSARGS,LOG) prints
# "ACTIVITY TERMS PASS, BENCH PASS" or what the run gave instead
define activity_run
timeout $(ACTIVITY_LIMIT_S) $(PINNED) $(1) $(2) +period_ns=$(TB_PERIOD_NS) > $(3) 2>&1; \
status=$$?; \
activity=$$(grep -oE '^ACTIVITY TERMS (PASS|FAIL)' $(3) | tail -1); \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1); \
echo "$${activity:-no activity verdict}, $${verdict:-no verdict}$$(test $$status -eq 0 || echo ", exit $$status")"
endef

.PHONY: activity

$(ACTIVITY_DIR)/files.f: $(SRC)/design.json $(RTL_FILES) tests/tests.mk
	@mkdir -p $(@D)
	@$(call activity_list,$(SRC)/) > $@

$(ACTIVITY_DIR)/$(ACTIVITY_TOP): $(ACTIVITY_DIR)/files.f
	@echo "activity: building"
	@$(PINNED) verilator $(ACTIVITY_FLAGS) --top-module $(ACTIVITY_TOP) -f $< \
	  --Mdir $(@D)/obj -o ../$(ACTIVITY_TOP) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

activity: $(ACTIVITY_DIR)/$(ACTIVITY_TOP)
	@failed=0; \
	for run in $(ACTIVITY_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  log=$(ACTIVITY_DIR)/$$name.log; \
	  result=$$($(call activity_run,$(ACTIVITY_DIR)/$(ACTIVITY_TOP),$$args,$$log)); \
	  echo "$$name: $$result"; \
	  grep -E '^activity' $$log | sed 's/^/  /'; \
	  test "$$result" = "ACTIVITY TERMS PASS, BENCH PASS" || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- hand mutants
# Each mutant is a sed script that names the file it edits on its first
# comment line. It is applied to a copy of the RTL with the patched bench,
# and some bench run (the runs of design.json) or port activity run must
# then fail. The copy without a mutant (base) runs too, and every one of
# its runs must pass, or no mutant is judged. The ID mutant of
# eco/eco3/mutants is left out: it edits an ID value that the RTL no
# longer holds, and the ID mutant of eco/eco4/mutants stands for it.
MUTANT_DIR     := $(BUILD)/mutants
MUTANT_SEDS    := $(sort $(wildcard eco/mutants/*.sed)) \
                  $(filter-out eco/eco3/mutants/old_id.sed,$(sort $(wildcard eco/eco3/mutants/*.sed))) \
                  $(sort $(wildcard eco/eco4/mutants/*.sed)) \
                  $(sort $(wildcard tests/cases/mutant_*.sed))
MUTANT_NAMES   := $(foreach sed,$(MUTANT_SEDS),$(subst /,_,$(patsubst eco/%,%,$(patsubst tests/cases/%,%,$(basename $(sed))))))
MUTANT_LIMIT_S := 120
MUTANT_INPUTS  := $(RTL_FILES) $(SRC)/design.json design.json tb/tb.mk tests/tests.mk

# a run passes with exactly this verdict
MUTANT_PASS := ^([^ :]+: BENCH PASS|activity:[^ :]+: ACTIVITY TERMS PASS, BENCH PASS)$$

.PHONY: hand-mutants protocol-status

# name of a mutant's sed script: $(call mutant_sed,NAME)
mutant_sed = $(firstword $(foreach sed,$(MUTANT_SEDS),$(if $(filter $(1),$(subst /,_,$(patsubst eco/%,%,$(patsubst tests/cases/%,%,$(basename $(sed)))))),$(sed))))

$(foreach name,$(MUTANT_NAMES),$(eval $(MUTANT_DIR)/$(name)/verdicts.txt: $(call mutant_sed,$(name))))
$(foreach name,$(MUTANT_NAMES),$(eval $(MUTANT_DIR)/$(name)/verdicts.txt: MUTANT_SED := $(call mutant_sed,$(name))))

# one copy, built and run: verdicts.txt holds one line per run
$(MUTANT_DIR)/%/verdicts.txt: $(MUTANT_INPUTS)
	@rm -rf $(@D)
	@mkdir -p $(@D)/src
	@cp -r rtl macros design.json $(SRC)/tb $(SRC)/model $(@D)/src/
	@if [ "$*" != base ]; then \
	  file=$$(sed -n '1s/^# *\([^ :]*\).*/\1/p' $(MUTANT_SED)); \
	  test -f $(@D)/src/$$file || { echo "hand-mutants: $*: no file '$$file'"; exit 1; }; \
	  cp $(@D)/src/$$file $(@D)/original.sv; \
	  sed -i -f $(MUTANT_SED) $(@D)/src/$$file; \
	  if cmp -s $(@D)/original.sv $(@D)/src/$$file; then echo "hand-mutants: $* changes nothing in $$file"; exit 1; fi; \
	fi
	@echo "hand-mutants: building $*"
	@cd $(@D)/src && $(PINNED) $(MAKE) --no-print-directory -f tb/tb.mk build/tb/verilator/maize_mre_tb \
	  > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	@cd $(@D)/src && $(call activity_list,) > ../activity.f
	@cd $(@D)/src && $(PINNED) verilator $(ACTIVITY_FLAGS) --top-module $(ACTIVITY_TOP) -f ../activity.f \
	  --Mdir build/activity -o $(ACTIVITY_TOP) > ../activity_build.log 2>&1 || { tail -n 20 ../activity_build.log; exit 1; }
	@cd $(@D)/src && python3 -c 'import json; print("\n".join(a.replace(" ", ":") for a in json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > ../runs.txt
	@test -s $(@D)/runs.txt || { echo "hand-mutants: no bench runs in design.json"; exit 1; }
	@cd $(@D)/src && for run in $$(cat ../runs.txt); do \
	  args=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | sed 's/+test=//; s/:+seed=/_/; s/:/_/g; s/+//g'); \
	  timeout $(MUTANT_LIMIT_S) $(PINNED) build/tb/verilator/maize_mre_tb $$args +period_ns=$(TB_PERIOD_NS) \
	    > ../$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' ../$$name.log | tail -1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	done > ../verdicts.new
	@cd $(@D)/src && for run in $(ACTIVITY_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  result=$$($(call activity_run,build/activity/$(ACTIVITY_TOP),$$args,../activity_$$name.log)); \
	  echo "activity:$$name: $$result"; \
	done >> ../verdicts.new
	@mv $(@D)/verdicts.new $@

hand-mutants: $(foreach name,base $(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/verdicts.txt)
	@base=$(MUTANT_DIR)/base/verdicts.txt; \
	if grep -vE '$(MUTANT_PASS)' $$base; then \
	  echo "hand-mutants: the copy without a mutant fails, so no mutant can be judged"; exit 1; \
	fi; \
	survivors=0; \
	for name in $(MUTANT_NAMES); do \
	  runs=$$(grep -vE '$(MUTANT_PASS)' $(MUTANT_DIR)/$$name/verdicts.txt | sed 's/: .*//' | tr '\n' ' '); \
	  if [ -n "$$runs" ]; then \
	    echo "$$name: caught by $$runs"; \
	  else \
	    echo "$$name: survives"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "hand-mutants: $$survivors of $(words $(MUTANT_NAMES)) survive"; \
	test $$survivors -eq 0

# ---------------------------------------------------------------- PROTOCOL status
# The sense test with its format errors sent with a non-zero status byte,
# which a PROTOCOL completion reports as 0. It runs the bench binary of the
# copy without a mutant, unless STATUS_COPY names another.
STATUS_COPY     ?= $(MUTANT_DIR)/base
FORMAT_STATUSES := 2 90 165

protocol-status: $(STATUS_COPY)/verdicts.txt
	@cd $(STATUS_COPY)/src && failed=0; \
	for status in $(FORMAT_STATUSES); do \
	  timeout $(MUTANT_LIMIT_S) $(PINNED) build/tb/verilator/maize_mre_tb +test=sense +format_status=$$status \
	    +period_ns=$(TB_PERIOD_NS) > ../protocol_status_$$status.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' ../protocol_status_$$status.log | tail -1); \
	  echo "format status $$status: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
