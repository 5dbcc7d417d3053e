# ============================================================================
# lead.mk
# Partition clock lead from flat timing
# ============================================================================
# How long before the top's register mean each partition instance clocks its
# registers at the fast corner, on both final netlists with sign-off's
# extracted wires, beside the clock tree stage's own estimate. For E0 it is a
# check against each instance's floor, derived from the top's hold at its
# pipe inputs. CHECKS_REVISION selects the revision as for the checks.

CHECKS_REVISION ?= a0

LEAD_SUFFIX := $(if $(filter a0,$(CHECKS_REVISION)),,_$(CHECKS_REVISION))
LEAD_PIPE   ?= telemetry_pipe$(LEAD_SUFFIX)
LEAD_TOP    ?= dargaville$(LEAD_SUFFIX)
LEAD_DIR    ?= $(BUILD)/checks$(if $(LEAD_SUFFIX),/$(CHECKS_REVISION))/lead

# C0 to D1 time the top with the C0 constraints, E0 with its own
LEAD_SDC ?= $(if $(filter a0 b0,$(CHECKS_REVISION)),constraints/dargaville_func.sdc,$(if \
              $(filter e0,$(CHECKS_REVISION)),constraints/dargaville_e0_func.sdc,constraints/dargaville_c0_func.sdc))

# The lead that the revision's clock tree stage aims at: D0's top settings,
# which D1 keeps with D0's tree, and E0's own
LEAD_TARGET ?= $(if $(filter d0 d1,$(CHECKS_REVISION)),12,$(if $(filter e0,$(CHECKS_REVISION)),$(E0_TOP_PARTITION_CLOCK_LEAD)))
LEAD_FLOOR  ?= $(if $(filter e0,$(CHECKS_REVISION)),derived)

LEAD_PIPE_SPEF ?= $(BUILD)/signoff/$(LEAD_PIPE)/parasitics/FF.spef
LEAD_TOP_SPEF  ?= $(BUILD)/signoff/$(LEAD_TOP)/parasitics/FF.spef
# D1 changes metal alone, so its tree and the estimate are D0's
LEAD_FLOW_LOG  ?= $(BUILD)/$(if $(filter d1,$(CHECKS_REVISION)),dargaville_d0,$(LEAD_TOP))/cts.log

report-partition-lead:
	@mkdir -p $(LEAD_DIR)
	@CORNER_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(call macro_liberty,fakeram_256x64 fakeram7_128x64)' \
	  PIPE_NETLIST=$(BUILD)/$(LEAD_PIPE)/final.v TOP_NETLIST=$(BUILD)/$(LEAD_TOP)/final.v \
	  PIPE_SPEF=$(LEAD_PIPE_SPEF) TOP_SPEF=$(LEAD_TOP_SPEF) LEAD_SDC=$(LEAD_SDC) \
	  LEAD_FLOW_LOG=$(LEAD_FLOW_LOG) LEAD_TARGET='$(LEAD_TARGET)' LEAD_FLOOR='$(LEAD_FLOOR)' \
	    timeout 1800 $(PNR_RUN) -log $(LEAD_DIR)/partition_lead.log checks/partition_lead.tcl > /dev/null \
	  || { sed -n -E 's/^LEAD ?//p' $(LEAD_DIR)/partition_lead.log | tee $(LEAD_DIR)/partition_lead.txt; \
	       grep "^FAIL" $(LEAD_DIR)/partition_lead.log || { tail -5 $(LEAD_DIR)/partition_lead.log; \
	       echo "FAIL report-partition-lead: the session stopped"; }; exit 1; }
	@sed -n -E 's/^LEAD ?//p' $(LEAD_DIR)/partition_lead.log | tee $(LEAD_DIR)/partition_lead.txt
	@grep -q "flat-flow" $(LEAD_DIR)/partition_lead.txt \
	  || { echo "FAIL report-partition-lead: no lead table in $(LEAD_DIR)/partition_lead.log"; exit 1; }
	@sed -n '/^PASS report-partition-lead/p' $(LEAD_DIR)/partition_lead.log

.PHONY: report-partition-lead

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# The E0 check again with the top's hold uncertainty raised past the
# smallest hold slack of the check's own run: by that slack rounded down,
# plus 1 ps. Every floor rises by as much, so at least that instance's lead
# lies under its floor, and the check must fail there.
LEAD_CASE_DIR  := $(BUILD)/checks/e0/lead_case
LEAD_CASE_BASE := $(BUILD)/checks/e0/lead/partition_lead.txt

report-partition-lead-case:
	@mkdir -p $(LEAD_CASE_DIR)
	@test -f $(LEAD_CASE_BASE) || $(MAKE) --no-print-directory report-partition-lead CHECKS_REVISION=e0
	@slack=$$(awk '$$1 ~ /^u_pipe/ && $$NF == "met" {print $$4}' $(LEAD_CASE_BASE) | sort -g | head -1); \
	test -n "$$slack" || { echo "FAIL report-partition-lead-case: no met instance in $(LEAD_CASE_BASE)"; exit 1; }; \
	hold=$$(python3 -c "import math, sys; print(8 + math.floor(float(sys.argv[1])) + 1)" $$slack); \
	echo "smallest hold slack $$slack ps, hold uncertainty raised from 8 to $$hold ps"; \
	sed -E "s/^set_clock_uncertainty -hold +8 /set_clock_uncertainty -hold $$hold /" constraints/dargaville_e0_func.sdc \
	  > $(LEAD_CASE_DIR)/dargaville_e0_func.sdc; \
	grep -q "^set_clock_uncertainty -hold $$hold " $(LEAD_CASE_DIR)/dargaville_e0_func.sdc \
	  || { echo "FAIL report-partition-lead-case: no hold uncertainty of 8 ps to raise"; exit 1; }
	@out=$$($(MAKE) --no-print-directory report-partition-lead CHECKS_REVISION=e0 LEAD_DIR=$(LEAD_CASE_DIR) \
	  LEAD_SDC=$(LEAD_CASE_DIR)/dargaville_e0_func.sdc 2>&1); status=$$?; \
	echo "$$out" | grep -E 'below floor|^FAIL'; \
	test $$status -ne 0 && echo "$$out" | grep -q '^u_pipe.* below floor$$' \
	  || { echo "FAIL report-partition-lead-case: a lead under its floor is not refused"; exit 1; }
	@echo "PASS report-partition-lead-case: a hold uncertainty past the smallest slack puts a lead under its floor, and it is refused"
.PHONY: report-partition-lead-case
