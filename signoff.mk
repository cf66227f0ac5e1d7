# ============================================================================
# signoff.mk: full sign-off of every level from a clean checkout
# ============================================================================

# The partitions are judged first, since the top's level check reads their
# runs. Each run writes build/signoff/NAME, and a run that ends OPEN or FAIL
# still lets the next level go on, so that one pass shows every miss; the
# target fails at the end unless every level and every own check passed.
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_RUNJ := 8

.PHONY: signoff signoff-levels signoff-own
signoff: signoff-levels
	@status=0; $(MAKE) signoff-own || status=1; \
	grep -h "^SIGNOFF" $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).log); \
	if grep -h "^SIGNOFF" $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).log) | grep -qv "SIGNOFF PASS"; then \
	  status=1; \
	fi; \
	exit $$status

signoff-levels: $(addprefix signoff-,$(LEVELS))

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(BUILD)/$(1)/6_final.gds $(foreach block,$(SIGNOFF_BLOCKS_$(1)),signoff-$(block))
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml -j $(SIGNOFF_RUNJ) --record > $(SIGNOFF_OUT)/$(1).log 2>&1 || true
	@tail -n 3 $(SIGNOFF_OUT)/$(1).log
endef

SIGNOFF_BLOCKS_wam_top := wam_bank wam_router
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# ---------------------------------------------------------------- own checks
# The checks that signoff does not make: scan shift, targets, BIST on the
# netlists, flat timing and the top's drop check on the routed databases,
# and the four-state reset check of the RTL. The drop check reads the top's
# sign-off reports of the same run. They follow the sign-off of every level,
# and each runs even where one before it failed, so that a known miss (the
# router's utilization) hides nothing after it.
signoff-own: layout $(addprefix views-,$(PARTITIONS))
	@status=0; \
	$(MAKE) -k SCAN_STAGE=6_final scan targets scan-selftest || status=1; \
	$(MAKE) GATE_STAGE=6_final bist-netlist || status=1; \
	$(MAKE) -j 3 flat-timing || status=1; \
	$(MAKE) -k IR_BUILD=$(BUILD) ir-top ir-top-cases || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status
