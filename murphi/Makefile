# ============================================================================
# Makefile: Murphi checks of the park protocol and bank pipeline
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODELS  := $(ROOT)/murphi
BUILD   := $(ROOT)/build/murphi
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300

# ---------------------------------------------------------------- checks
# Each check is one model with some of its constants changed.
CHECKS := protocol protocol_hold protocol_errors \
          pipeline pipeline_reserved pipeline_flush pipeline_lookup

protocol_model          := wam_protocol
protocol_edits          :=
protocol_hold_model     := wam_protocol
protocol_hold_edits     := HOLD_FILTER=true
protocol_errors_model   := wam_protocol
protocol_errors_edits   := HOLD_FILTER=true WARPS=2 ROGUE_PARKS=true CHECK_LIVENESS=true

pipeline_model          := wam_bank_pipeline
pipeline_edits          :=
pipeline_reserved_model := wam_bank_pipeline
pipeline_reserved_edits := RESERVE_FREE_CYCLE=true FLUSHES=false
pipeline_flush_model    := wam_bank_pipeline
pipeline_flush_edits    := RESERVE_FREE_CYCLE=true MAX_TIMEOUT=0
pipeline_lookup_model   := wam_bank_pipeline
pipeline_lookup_edits   := RESERVE_FREE_CYCLE=true FLUSHES=false WARPS=2 WINDOW=4 PHASE=2 KEEP_LOOKUPS=true

constant = $(word 1,$(subst =, ,$(1)))
setting  = $(word 2,$(subst =, ,$(1)))
sed_edits = -e '' $(foreach e,$(1),-e 's/^\(  $(call constant,$(e)) *: \)[^;]*;/\1$(call setting,$(e));/')

.PHONY: model check rumur

# ---------------------------------------------------------------- all checks
model: rumur
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(MODELS)/Makefile check CHECK=$$check || { \
	    failed=$$((failed + 1)); \
	    grep -q "^$$check " $(BUILD)/summary.txt 2> /dev/null \
	      || printf '%-18s FAIL  not built\n' $$check >> $(BUILD)/summary.txt; }; \
	done; \
	echo; cat $(BUILD)/summary.txt; \
	echo "model: $$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# ---------------------------------------------------------------- one check
check:
	@mkdir -p $(BUILD)
	sed $(call sed_edits,$($(CHECK)_edits)) $(MODELS)/$($(CHECK)_model).m > $(BUILD)/$(CHECK).m
	@for e in $($(CHECK)_edits); do \
	  grep -q "^  $${e%%=*} *: $${e#*=};" $(BUILD)/$(CHECK).m \
	    || { echo "$(CHECK): constant $${e%%=*} not found"; \
	         printf '%-18s FAIL  constant %s not found\n' $(CHECK) $${e%%=*} >> $(BUILD)/summary.txt; exit 1; }; \
	done
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$(CHECK).c $(BUILD)/$(CHECK).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(CHECK) $(BUILD)/$(CHECK).c
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(CHECK) > $(BUILD)/$(CHECK).log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(CHECK).log | tail -1); \
	if [ $$rc -eq 124 ]; then \
	  result="FAIL  past $(LIMIT) s"; \
	elif [ $$rc -eq 0 ] && grep -q "No error found" $(BUILD)/$(CHECK).log; then \
	  result="PASS  $$states states in $$seconds s"; \
	else \
	  reason=$$(grep -m1 -E "failed|deadlock" $(BUILD)/$(CHECK).log | sed 's/^[[:space:]]*//'); \
	  result="FAIL  $$reason, $$states states in $$seconds s"; \
	fi; \
	printf '%-18s %s\n' $(CHECK) "$$result" | tee -a $(BUILD)/summary.txt; \
	case "$$result" in PASS*) exit 0 ;; *) exit 1 ;; esac
