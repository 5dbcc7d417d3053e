# ============================================================================
# model.mk
# Murphi models of the bridge and the bank pipeline
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := apb_bridge bank_pipeline
MODEL_TIMEOUT := 300
MODEL_FLAGS   := --threads 2

# Each model also runs with each of its planted faults and must fail there
MODEL_FAULTS  := apb_bridge:1 \
                 bank_pipeline:1 bank_pipeline:2 bank_pipeline:3 \
                 bank_pipeline:4 bank_pipeline:5 bank_pipeline:6

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  rumur $(MODEL_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$(grep -E '[0-9]+ states,' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL (see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done
	@set -e; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; number=$${fault##*:}; \
	  sed "s/^\( *PLANTED_FAULT *: *\)0;/\1$$number;/" $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$${name}_fault$$number.m; \
	  grep -q "PLANTED_FAULT *: *$$number;" $(MODEL_BUILD)/$${name}_fault$$number.m; \
	  rumur $(MODEL_FLAGS) --output $(MODEL_BUILD)/$${name}_fault$$number.c $(MODEL_BUILD)/$${name}_fault$$number.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$${name}_fault$$number $(MODEL_BUILD)/$${name}_fault$$number.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$${name}_fault$$number > $(MODEL_BUILD)/$${name}_fault$$number.log 2>&1 || true; \
	  if grep -q "error(s) found" $(MODEL_BUILD)/$${name}_fault$$number.log; then \
	    echo "model $$name fault $$number: fails as expected, $$(grep -m1 -E 'Assertion failed|deadlock|liveness' $(MODEL_BUILD)/$${name}_fault$$number.log | sed 's/^[[:space:]]*//;s/^.*: //')"; \
	  else \
	    echo "model $$name fault $$number: planted fault not found"; exit 1; \
	  fi; \
	done
