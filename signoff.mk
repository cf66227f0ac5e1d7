# ============================================================================
# signoff.mk: full sign-off of every level from a clean checkout
# ============================================================================

# The partitions are judged first, since the top's level check reads their
# runs. Each run writes build/signoff/NAME, and a run that ends OPEN or FAIL
# still lets the next level go on, so that one pass shows every miss; the
# target fails at the end unless every level passed.
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_RUNJ := 8

.PHONY: signoff signoff-levels signoff-own
signoff: signoff-levels signoff-own
	@grep -h "^SIGNOFF" $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).log)
	@! grep -h "^SIGNOFF" $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).log) | grep -qv "SIGNOFF PASS"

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
# The checks that signoff does not make, on the routed databases: scan
# shift, targets, BIST on the netlists and flat timing.
signoff-own: layout $(addprefix views-,$(PARTITIONS))
	$(MAKE) SCAN_STAGE=6_final scan targets scan-selftest
	$(MAKE) GATE_STAGE=6_final bist-netlist
	$(MAKE) -j 3 flat-timing
