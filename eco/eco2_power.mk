# ============================================================================
# eco2_power.mk : ECO 1's workload power under each release's bench
# ============================================================================

# Included by the project Makefile after eco/eco.mk. Each target runs the
# sign-off power check alone on ECO 1's layout, in a folder of its own,
# and prints the check's figures. power-eco1 takes the patched bench, as
# release 1.1's sign-off does, and power-eco1-bench10 takes release 1.0's
# bench, so that the layout's share of a power change can be told from the
# bench's. Sign-off takes one job for each CPU in CPUS.
comma      := ,
TRACE_DIR  := $(BUILD)/signoff
TRACE_JOBS := $(words $(subst $(comma), ,$(CPUS)))

.PHONY: power-eco1 power-eco1-bench10

# ---------------------------------------------------------------- one check
# $(call power_check,CONFIG,FOLDER)
define power_check
@mkdir -p $(TRACE_DIR)
$(PINNED) signoff run $(1) --only power -v -j $(TRACE_JOBS) --out $(TRACE_DIR)/$(2) > $(TRACE_DIR)/$(2).log 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) +power|^ +(pass|fail|error|open) |^ +note:|^figures:|^SIGNOFF' $(TRACE_DIR)/$(2).log; \
exit $$status
endef

# ---------------------------------------------------------------- ECO 1's layout
power-eco1: $(ECO1_SYNTH)/maize_mre.v $(ECO1_GDS)
	$(call power_check,signoff/maize_mre_eco1.toml,power_eco1)

power-eco1-bench10: $(ECO1_SYNTH)/maize_mre.v $(ECO1_GDS)
	$(call power_check,signoff/maize_mre_eco1_bench10.toml,power_eco1_bench10)
