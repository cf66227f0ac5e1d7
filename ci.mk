# ============================================================================
# ci.mk: checks that every landing runs
# ============================================================================

CI_OUT    := $(BUILD)/ci
SIGNOFF_J := 4

# ---------------------------------------------------------------- function
# Lock, design and bench at every level, mutants where every bench run passes
# and coverage where the bench meets its bars.
CI_CHECKS_wam_bank   := lock,design,bench,mutants,coverage
CI_CHECKS_wam_router := lock,design,bench,mutants,coverage
CI_CHECKS_wam_top    := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-floorplan xcheck model
ci: ci-function ci-early ci-floorplan xcheck
	@echo "ci: every check passed"

ci-function: $(addprefix ci-function-,$(LEVELS))

ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(CI_CHECKS_$*) -j $(SIGNOFF_J) --out $(CI_OUT)/$*.function \
	  > $(CI_OUT)/$*.function.log 2>&1 || { cat $(CI_OUT)/$*.function.log; exit 1; }
	@tail -n 12 $(CI_OUT)/$*.function.log

# ---------------------------------------------------------------- early sign-off
# The bank is judged on its globally placed database, the other levels on
# their synthesized netlists.
EARLY_wam_bank   := $(BUILD)/wam_bank/3_1_global_place.odb
EARLY_wam_router := $(BUILD)/wam_router/1_synth.v
EARLY_wam_top    := $(BUILD)/wam_top/1_synth.v

ci-early: $(addprefix ci-early-,$(LEVELS))

ci-early-wam_bank:   $(EARLY_wam_bank)
ci-early-wam_router: $(EARLY_wam_router)
ci-early-wam_top:    $(EARLY_wam_top)
ci-early-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(SIGNOFF_J) --out $(CI_OUT)/$*.early \
	  > $(CI_OUT)/$*.early.log 2>&1 || { cat $(CI_OUT)/$*.early.log; exit 1; }
	@tail -n 12 $(CI_OUT)/$*.early.log

# ---------------------------------------------------------------- floorplan and scan targets
# The placed bank is held to its targets, and the check must fail on a
# settings file that moves the feed pins to the wrong edge.
ci-floorplan: $(EARLY_wam_bank)
	@mkdir -p $(CI_OUT)
	LEVEL=wam_bank DATABASE=$(EARLY_wam_bank) openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(CI_OUT)/floorplan.log 2>&1 || { cat $(CI_OUT)/floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)|^FLOORPLAN" $(CI_OUT)/floorplan.log
	@if LEVEL=wam_bank DATABASE=$(EARLY_wam_bank) EXTRA_SETTINGS=tests/cases/floorplan_wrong_edge.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep -q "FAIL  pin_sides" $(CI_OUT)/floorplan_bad.log && echo "check_floorplan fails on the wrong edge, as it must"; \
	fi

# ---------------------------------------------------------------- own checks
xcheck:
	scripts/xcheck.sh

model:
	$(MAKE) -C murphi model
