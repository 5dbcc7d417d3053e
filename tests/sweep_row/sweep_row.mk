# ============================================================================
# sweep_row.mk
# Proof that the sweep-row mutant changes no bank output
# ============================================================================
# The released metric bank and a copy with SWEEP_ROW_PATCH applied are
# compared in a miter from equal inputs after reset. SWEEP_ROW_PATCH names
# another edit to see the proof fail on it, and SWEEP_ROW_BANK another bank
# (E0's: build/e0/rtl/metric_bank.sv, after make e0-source).

SWEEP_ROW_DIR     := $(BUILD)/checks/sweep_row
SWEEP_ROW_PATCH   ?= tests/sweep_row/mutant.patch
SWEEP_ROW_BANK    ?= rtl/metric_bank.sv
SWEEP_ROW_TIMEOUT ?= 1800
SWEEP_ROW_FILES   := tests/sweep_row/sweep_row.sby tests/sweep_row/sweep_row_miter.sv \
                     tests/sweep_row/proof_clock.sv tests/sweep_row/clock_gate_model.sv \
                     tests/sweep_row/sram_cut.sv

prove-sweep-row:
	@rm -rf $(SWEEP_ROW_DIR)
	@mkdir -p $(SWEEP_ROW_DIR)/mutated/rtl
	@cp $(SWEEP_ROW_BANK) $(SWEEP_ROW_DIR)/mutated/rtl/metric_bank.sv
	@patch --quiet --no-backup-if-mismatch -d $(SWEEP_ROW_DIR)/mutated -p1 < $(SWEEP_ROW_PATCH) \
	  || { echo "FAIL prove-sweep-row: $(SWEEP_ROW_PATCH) does not apply"; exit 1; }
	@sed 's/^module metric_bank (/module metric_bank_released (/' $(SWEEP_ROW_BANK) \
	  > $(SWEEP_ROW_DIR)/metric_bank_released.sv
	@sed 's/^module metric_bank (/module metric_bank_mutated (/' $(SWEEP_ROW_DIR)/mutated/rtl/metric_bank.sv \
	  > $(SWEEP_ROW_DIR)/metric_bank_mutated.sv
	@grep -q '^module metric_bank_released (' $(SWEEP_ROW_DIR)/metric_bank_released.sv \
	  && grep -q '^module metric_bank_mutated (' $(SWEEP_ROW_DIR)/metric_bank_mutated.sv \
	  || { echo "FAIL prove-sweep-row: module header of $(SWEEP_ROW_BANK) not found"; exit 1; }
	@cp $(SWEEP_ROW_FILES) $(SWEEP_ROW_DIR)/
	@echo "proof: $(SWEEP_ROW_DIR)/sby.log"
	@cd $(SWEEP_ROW_DIR) && timeout $(SWEEP_ROW_TIMEOUT) sby -f sweep_row.sby prove > sby.log 2>&1; \
	status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|  failed)' sby.log | sed 's/^SBY *[0-9:]* //'; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then \
	  echo "PASS prove-sweep-row: $(SWEEP_ROW_PATCH) changes no output of $(SWEEP_ROW_BANK)"; \
	else \
	  echo "FAIL prove-sweep-row: $(SWEEP_ROW_PATCH) not proved equivalent (exit $$status)"; exit 1; \
	fi

.PHONY: prove-sweep-row
