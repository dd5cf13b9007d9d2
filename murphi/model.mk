# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_NAMES := drain pacing
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR := rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

.PHONY: model model-tool model-mutants $(MODEL_NAMES:%=model-%)

# run every model, then fail if any failed
model:
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: all models pass"

model-tool:
	@command -v rumur >/dev/null || { echo "model: installing the Debian package rumur"; \
	    apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }
	@command -v rumur >/dev/null || { echo "model: rumur is missing and could not be installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# generate, compile and run one verifier
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_SOURCE)/%.m model-tool
	@echo "model $*: generating the verifier"
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, did not finish in $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL after $$seconds s, trace in $(MODEL_BUILD)/$*.log"; \
	  { grep -m 1 -A 2 "error trace for the error" $(MODEL_BUILD)/$*.log | sed -n 3p; \
	    grep "not hit" $(MODEL_BUILD)/$*.log; } | sed 's/^[[:space:]]*/model $*:   /'; \
	  exit 1; \
	fi; \
	echo "model $*: pass, $$states states in $$seconds s"

# break one rule at a time and expect a counterexample
model-mutants: model-tool
	@failed=""; \
	while read -r name base expression; do \
	  case "$$name" in ""|\#*) continue ;; esac; \
	  mutant=$(MODEL_BUILD)/mutant-$$name; \
	  rm -f $$mutant.log; \
	  sed "$$expression" $(MODEL_SOURCE)/$$base.m > $$mutant.m; \
	  if cmp -s $(MODEL_SOURCE)/$$base.m $$mutant.m; then \
	    echo "mutant $$name: the edit did not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  echo "mutant $$name: checking $$base"; \
	  { $(MODEL_RUMUR) --output $$mutant.c $$mutant.m && \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$mutant $$mutant.c -lpthread && \
	    timeout $(MODEL_SECONDS) $$mutant > $$mutant.log 2>&1; } || true; \
	  if grep -q "error(s) found" $$mutant.log; then \
	    reason=$$(grep -m 1 -A 2 "error trace for the error" $$mutant.log | sed -n '3s/^[[:space:]]*//p'); \
	    echo "mutant $$name: caught, $$reason"; \
	  else \
	    echo "mutant $$name: NOT caught"; failed="$$failed $$name"; \
	  fi; \
	done < $(MODEL_SOURCE)/mutants.txt; \
	if [ -n "$$failed" ]; then echo "model-mutants: FAIL:$$failed"; exit 1; fi; \
	echo "model-mutants: every mutant caught"
