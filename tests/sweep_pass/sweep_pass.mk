# ============================================================================
# sweep_pass.mk
# Measured sweep pass of the metric bank
# ============================================================================
# Every traffic runs on D1's bank, on E0's, and on E0's without the sweep
# hold (no_hold.patch). A run passes when every old entry is aged out within
# SWEEP_PASS_LIMIT cycles and the pass is within SWEEP_PASS_BOUND, the
# specification's worst pass of the E0 bank. Only the starving traffic on
# the copy without the hold must fail. Include this file after
# eco/e0/bench.mk, and run it with at most 4 jobs (one thread each).

SWEEP_PASS_DIR      := $(BUILD)/checks/sweep_pass
SWEEP_PASS_LIMIT    ?= 400000
SWEEP_PASS_BOUND    ?= 102400
SWEEP_PASS_RTLS     := d1 e0 e0_no_hold
SWEEP_PASS_TRAFFICS := hammer starve linger random50 random90 random100
SWEEP_PASS_FAILING  := e0_no_hold_starve

sweep_pass_args_hammer    := +traffic=hammer
sweep_pass_args_starve    := +traffic=starve
sweep_pass_args_linger    := +traffic=linger +entry=401
sweep_pass_args_random50  := +traffic=random +rate=50 +seed=1
sweep_pass_args_random90  := +traffic=random +rate=90 +seed=1
sweep_pass_args_random100 := +traffic=random +rate=100 +seed=1

sweep_pass_bank_d1         := $(D1_SOURCE)/rtl/metric_bank.sv
sweep_pass_bank_e0         := $(E0_SOURCE)/rtl/metric_bank.sv
sweep_pass_bank_e0_no_hold := $(SWEEP_PASS_DIR)/e0_no_hold/rtl/metric_bank.sv

# ----------------------------------------------------------------------------
# Bank without the hold
# ----------------------------------------------------------------------------

$(sweep_pass_bank_e0_no_hold): $(E0_RTL) tests/sweep_pass/no_hold.patch
	@rm -rf $(SWEEP_PASS_DIR)/e0_no_hold
	@mkdir -p $(SWEEP_PASS_DIR)/e0_no_hold/rtl
	@cp $(sweep_pass_bank_e0) $(E0_SOURCE)/rtl/sram_256x64.sv $(SWEEP_PASS_DIR)/e0_no_hold/rtl/
	@patch --quiet --no-backup-if-mismatch -d $(SWEEP_PASS_DIR)/e0_no_hold -p1 < tests/sweep_pass/no_hold.patch \
	  || { echo "FAIL sweep-pass: tests/sweep_pass/no_hold.patch does not apply"; exit 1; }

# ----------------------------------------------------------------------------
# One run per bank and traffic
# ----------------------------------------------------------------------------

# The run's exit status is kept beside its log, and the summary judges it
define sweep_pass_run
$(SWEEP_PASS_DIR)/$(1)_$(2).log: $(sweep_pass_bank_$(1)) tests/sweep_pass/sweep_pass_tb.sv
	@mkdir -p $(SWEEP_PASS_DIR)
	@printf '%s\n' $(sweep_pass_bank_$(1)) $(dir $(sweep_pass_bank_$(1)))sram_256x64.sv tb/models/fakeram_256x64.sv \
	  tests/sweep_row/clock_gate_model.sv tests/sweep_pass/sweep_pass_tb.sv > $(SWEEP_PASS_DIR)/$(1)_$(2).f
	@$(SIM_RUN) --timeout 600 sweep_pass_tb $(SWEEP_PASS_DIR)/$(1)_$(2).f $$@ +label=$(1) \
	  $(sweep_pass_args_$(2)) +limit=$(SWEEP_PASS_LIMIT) +bound=$(SWEEP_PASS_BOUND); \
	echo $$$$? > $(SWEEP_PASS_DIR)/$(1)_$(2).status
endef

$(foreach rtl,$(SWEEP_PASS_RTLS),$(foreach traffic,$(SWEEP_PASS_TRAFFICS),\
  $(eval $(call sweep_pass_run,$(rtl),$(traffic)))))

SWEEP_PASS_LOGS := $(foreach rtl,$(SWEEP_PASS_RTLS),$(foreach traffic,$(SWEEP_PASS_TRAFFICS),\
                     $(SWEEP_PASS_DIR)/$(rtl)_$(traffic).log))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

sweep-pass: $(SWEEP_PASS_LOGS)
	@grep -h 'SWEEP_PASS' $(SWEEP_PASS_LOGS) > $(SWEEP_PASS_DIR)/summary.txt
	@grep -h 'SWEEP_PASS.*: pass' $(SWEEP_PASS_LOGS)
	@failed=0; \
	for log in $(SWEEP_PASS_LOGS); do \
	  run=$$(basename $$log .log); \
	  status=$$(cat $(SWEEP_PASS_DIR)/$$run.status); \
	  case " $(SWEEP_PASS_FAILING) " in \
	    *" $$run "*) expected=1 ;; \
	    *) expected=0 ;; \
	  esac; \
	  if [ "$$status" = 0 ] && [ $$expected = 0 ]; then \
	    echo "PASS $$run"; \
	  elif [ "$$status" != 0 ] && [ $$expected = 1 ] && grep -q 'pass unfinished' $$log; then \
	    echo "PASS $$run: unfinished, as expected"; \
	  else \
	    echo "FAIL $$run: exit $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

sweep-pass-clean:
	@rm -rf $(SWEEP_PASS_DIR)

.PHONY: sweep-pass sweep-pass-clean
