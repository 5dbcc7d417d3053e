# ============================================================================
# tools.mk
# Tool commands and the synthesis rules of every level
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
EQUIV   := eqcheck
SIM     := poppy

# Runs are pinned, so results do not move with the machine's load
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4
EQUIV_THREADS ?= 4

PNR_RUN   = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
SYNTH_RUN = $(SYNTH)

# Router options beyond OpenROAD's, read by the layout scripts
export LAYOUT_TOOL_OPTIONS := tools/layout_options.tcl

# Helper scripts of the signoff SDC
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------

# $(1) level name, $(2) design description (design.json or designs/NAME.json),
# $(3) SDC file, $(4) modules kept apart for the cell report (may be empty). Results land in $(BUILD)/$(1)/: synth.v, synth.log,
# synth_cells.txt and the stages that guide the equivalence check.
define synthesis_rules
$(1)_TOP        := $$(shell python3 flow/common/design_files.py $(2) top)
$(1)_RTL        := $$(shell python3 flow/common/design_files.py $(2) files)
$(1)_MACROS     := $$(shell python3 flow/common/design_files.py $(2) macros)
$(1)_MACRO_LIBS := $$(call macro_liberty,$$($(1)_MACROS))
$(1)_MACRO_LEFS := $$(call macro_lef,$$($(1)_MACROS))
$(1)_SDC        := $(3)
$(1)_KEEP       := $(4)

$(BUILD)/$(1)/synth.stamp: FORCE
	@python3 flow/common/stamp.py $$@ $(2) $$($(1)_RTL) $$($(1)_SDC) \
	  tools/synthesize.tcl tools/tools.mk flow/common/asap7.mk \
	  -- $$($(1)_TOP) $$($(1)_KEEP) $(SLOW_LIBS) $$($(1)_MACRO_LIBS) $(DONT_USE_CELLS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@rm -rf $(BUILD)/$(1)/stages
	@echo "synthesis: $(BUILD)/$(1)/synth.log"
	@SYNTH_TOP='$$($(1)_TOP)' SYNTH_OUT='$(BUILD)/$(1)' SYNTH_SDC='$$($(1)_SDC)' \
	SYNTH_RTL='$$($(1)_RTL)' SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_MACRO_LIBS='$$($(1)_MACRO_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_KEEP='$$($(1)_KEEP)' \
	SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
	  $(SYNTH_RUN) tools/synthesize.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	@python3 flow/common/cell_report.py $$@ $$($(1)_TOP) > $(BUILD)/$(1)/synth_cells.txt
	@cat $(BUILD)/$(1)/synth_cells.txt

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------

# $(1) level name (after its synthesis_rules), $(2) netlist, $(3) output
# ports that the layout rewires (scan outputs), left out on both sides.
# Synthesis stages guide the proof; scan_en is held at 0.
define equivalence_rules
$(BUILD)/$(1)/equiv.stamp: $(2) FORCE
	@python3 flow/common/stamp.py $$@ $(2) $$($(1)_RTL) tools/equivalence.sh \
	  flow/common/strip_ports.py -- $(3) $(EQUIV_THREADS)

$(BUILD)/$(1)/equiv/report.json: $(BUILD)/$(1)/equiv.stamp
	@echo "equivalence: $(BUILD)/$(1)/equiv/equiv.log"
	@EQUIV_THREADS=$(EQUIV_THREADS) tools/equivalence.sh $(BUILD)/$(1)/equiv $$($(1)_TOP) $(2) \
	  $(BUILD)/$(1)/stages '$(3)' -- $(SLOW_LIBS) $$($(1)_MACRO_LIBS) -- $$($(1)_RTL)

equiv-$(1): $(BUILD)/$(1)/equiv/report.json
.PHONY: equiv-$(1)
endef

# ----------------------------------------------------------------------------
# Equivalence of a final netlist with the RTL
# ----------------------------------------------------------------------------

# $(1) name of the run, $(2) level whose RTL is compared (telemetry_pipe or
# dargaville), $(3) folder of the final netlist, $(4) folder of the synthesis
# stages that guide the proof, $(5) Liberty beyond the slow corner's (macros,
# and at the top the revision's partition view, which stands for the
# partition on both sides), $(6) clocks. Results land in $(3)/equiv_final/.
define final_equivalence_rules
equiv-final-$(1): FORCE
	@test -f $(3)/final.v || { echo "FAIL equiv-final-$(1): no netlist $(3)/final.v"; exit 1; }
	@echo "equivalence: $(3)/equiv_final/equiv.log"
	@EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_CLOCKS='$(6)' tools/equivalence.sh $(3)/equiv_final $$($(2)_TOP) \
	  $(3)/final.v $(4)/stages scan_out -- $(SLOW_LIBS) $(5) -- $$($(2)_RTL) \
	  || { echo "FAIL equiv-final-$(1): see $(3)/equiv_final/equiv.log"; exit 1; }
.PHONY: equiv-final-$(1)
endef

# ----------------------------------------------------------------------------
# Four-state simulation of the project's own checks
# ----------------------------------------------------------------------------

# tools/simulate.sh [--netlist] [--seed N] [--timeout SECONDS] TOP LIST LOG [+PLUSARG...]
SIM_RUN := tools/simulate.sh
