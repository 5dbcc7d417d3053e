# ============================================================================
# Makefile
# Synthesis, layout and checks of every level
# ============================================================================

BUILD := build
SIGNOFF_CORES ?= 2
FORCE:
.PHONY: FORCE

include flow/common/asap7.mk
include tools/tools.mk
include flow/pipe/pipe.mk
-include flow/top/top.mk
-include flow/pipe/backend.mk
-include flow/top/backend.mk
-include checks/checks.mk
-include checks/lead.mk
-include tests/sweep_row/sweep_row.mk
-include eco/eco.mk
-include flow/c0/c0.mk
-include eco/c1/c1.mk
-include flow/d0/d0.mk
-include eco/d1/d1.mk
-include eco/e0/bench.mk
-include tests/sweep_pass/sweep_pass.mk
-include flow/e0/e0.mk
-include flow/handoff/handoff.mk
include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# .ci/run calls these one by one and counts them; make ci runs them all.

# The top's early check reads its synthesized netlist unless top.mk names a
# placed DEF, and the partition's views at every corner
TOP_EARLY_INPUT ?= $(BUILD)/dargaville/synth.v
TOP_EARLY_DEPS  ?= $(PIPE_VIEWS)

ci-signoff-top:
	signoff run signoff/dargaville.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-ci-top

ci-signoff-pipe:
	signoff run signoff/telemetry_pipe.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-ci-pipe

# C1's sources and benches, on the patched RTL that make writes
ci-signoff-c1: c1-source
	signoff run signoff/dargaville_c1.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-ci-c1

# D1's sources and benches, on the RTL and testbench that D1's patches write
ci-signoff-d1: d1-source
	signoff run signoff/dargaville_d1.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-ci-d1

ci-top-early: $(TOP_EARLY_INPUT) $(TOP_EARLY_DEPS)
	signoff run signoff/dargaville.toml --early $(TOP_EARLY_INPUT) -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-early-top

# E0's sources and benches at 833.3 ps, on E0's RTL and testbench
ci-signoff-e0: e0-source
	signoff run signoff/dargaville_e0.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff-ci-e0

ci-pipe-place: pipe-place
ci-pipe-equiv: equiv-telemetry_pipe
ci-pipe-early: pipe-early
ci-pipe-floorplan: pipe-check-floorplan

# D0's partition through placement, spares included, and its floorplan check
ci-d0-place:
	$(MAKE) --no-print-directory pipe-d0-place pipe-d0-check-floorplan

# E0's partition through placement, spares included, its floorplan check,
# and the pin comparison seen to refuse a moved pin
ci-e0-place:
	$(MAKE) --no-print-directory pipe-e0-place pipe-e0-check-floorplan check-pins-case

CI_STEPS := ci-signoff-top ci-signoff-pipe ci-pipe-place ci-pipe-equiv \
            ci-pipe-early ci-pipe-floorplan ci-top-early ci-signoff-c1 ci-signoff-d1 ci-d0-place \
            ci-signoff-e0 ci-e0-place

ci: $(CI_STEPS)

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# Equivalence of every final netlist with the RTL
# ----------------------------------------------------------------------------
# Sign-off's own RTL comparison leaves the partition's arithmetic cones to
# random cycles. These runs prove each level's final netlist equal to the
# RTL, guided by the synthesis stages of its revision; at the top the
# revision's partition view stands for the partition on both sides.

PIPE_EQUIV_LIBS = $(call macro_liberty,fakeram_256x64)
TOP_EQUIV_LIBS  = $(call macro_liberty,fakeram_256x64 fakeram7_128x64)

$(eval $(call final_equivalence_rules,pipe-a0,telemetry_pipe,$(BUILD)/telemetry_pipe,$(BUILD)/telemetry_pipe,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,pipe-b0,telemetry_pipe,$(BUILD)/telemetry_pipe_b0,$(BUILD)/telemetry_pipe,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,pipe-c0,telemetry_pipe,$(BUILD)/telemetry_pipe_c0,$(BUILD)/telemetry_pipe_c0,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,top-a0,dargaville,$(BUILD)/dargaville,$(BUILD)/dargaville,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe/telemetry_pipe_slow.lib,clk pclk))
$(eval $(call final_equivalence_rules,top-b0,dargaville,$(BUILD)/dargaville_b0,$(BUILD)/dargaville,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_b0/telemetry_pipe_slow.lib,clk pclk))
$(eval $(call final_equivalence_rules,top-c0,dargaville,$(BUILD)/dargaville_c0,$(BUILD)/dargaville_c0,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_c0/telemetry_pipe_slow.lib,clk pclk))

# C1's netlists are proved against the patched RTL, guided by the stages of
# its reference synthesis (make c1-synth). With C0's stages, whose counters
# load the plain write data, the partition's proof had no answer after
# 960 s.
telemetry_pipe_c1_TOP := telemetry_pipe
telemetry_pipe_c1_RTL := $(shell python3 flow/common/design_files.py designs/telemetry_pipe_c1.json files)
dargaville_c1_TOP     := dargaville
dargaville_c1_RTL     := $(shell python3 flow/common/design_files.py designs/dargaville_c1.json files)

$(eval $(call final_equivalence_rules,pipe-c1,telemetry_pipe_c1,$(BUILD)/telemetry_pipe_c1,$(BUILD)/telemetry_pipe_c1,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,top-c1,dargaville_c1,$(BUILD)/dargaville_c1,$(BUILD)/dargaville_c1,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_c1/telemetry_pipe_slow.lib,clk pclk))

# D0's netlists are proved against the same patched RTL, guided by the
# stages of D0's own synthesis. Spare cells drive nothing that the RTL has.
telemetry_pipe_d0_TOP := telemetry_pipe
telemetry_pipe_d0_RTL := $(shell python3 flow/common/design_files.py designs/telemetry_pipe_d0.json files)
dargaville_d0_TOP     := dargaville
dargaville_d0_RTL     := $(shell python3 flow/common/design_files.py designs/dargaville_d0.json files)

$(eval $(call final_equivalence_rules,pipe-d0,telemetry_pipe_d0,$(BUILD)/telemetry_pipe_d0,$(BUILD)/telemetry_pipe_d0,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,top-d0,dargaville_d0,$(BUILD)/dargaville_d0,$(BUILD)/dargaville_d0,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_d0/telemetry_pipe_slow.lib,clk pclk))

# D1's netlists are proved against the D1 RTL, guided by the stages of its
# reference synthesis
telemetry_pipe_d1_TOP := telemetry_pipe
telemetry_pipe_d1_RTL := $(shell python3 flow/common/design_files.py designs/telemetry_pipe_d1.json files)
dargaville_d1_TOP     := dargaville
dargaville_d1_RTL     := $(shell python3 flow/common/design_files.py designs/dargaville_d1.json files)

$(eval $(call final_equivalence_rules,pipe-d1,telemetry_pipe_d1,$(BUILD)/telemetry_pipe_d1,$(BUILD)/telemetry_pipe_d1,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,top-d1,dargaville_d1,$(BUILD)/dargaville_d1,$(BUILD)/dargaville_d1,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_d1/telemetry_pipe_slow.lib,clk pclk))

# E0's netlists are proved against the E0 RTL (D1's, with no patch of its
# own), guided by the stages of E0's own synthesis
telemetry_pipe_e0_TOP := telemetry_pipe
telemetry_pipe_e0_RTL := $(shell python3 flow/common/design_files.py designs/telemetry_pipe_e0.json files)
dargaville_e0_TOP     := dargaville
dargaville_e0_RTL     := $(shell python3 flow/common/design_files.py designs/dargaville_e0.json files)

$(eval $(call final_equivalence_rules,pipe-e0,telemetry_pipe_e0,$(BUILD)/telemetry_pipe_e0,$(BUILD)/telemetry_pipe_e0,$(PIPE_EQUIV_LIBS),clk))
$(eval $(call final_equivalence_rules,top-e0,dargaville_e0,$(BUILD)/dargaville_e0,$(BUILD)/dargaville_e0,$(TOP_EQUIV_LIBS) $(BUILD)/telemetry_pipe_e0/telemetry_pipe_slow.lib,clk pclk))

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every level of every revision from a clean checkout to GDS and its whole
# sign-off run, in four parts: A0 and B0, C0 and C1, D0 and D1, E0. Each
# part runs in stages (flow/common/run_steps.py): stages one after another,
# the branches of a stage side by side, the steps of a branch one after
# another. Layout comes first and sign-off after it, at most two runs of a
# part at once, so that the four parts side by side hold at most six (a
# partition's run peaked at 10 GiB of the machine's 47). A partition is
# signed off before its top, since the top's levels check reads the
# partition's run. An ECO round reads sign-off's extracted
# wires of the level it starts from, written by a run of the parasitics
# check alone, so that it need not wait for the whole run of its start.
# D1 and E0 end with their --release runs, which compare the figures that
# their recorded runs wrote. The E0 part lays out D0 as well, since E0's pins
# and outlines are checked against D0's. Last of each part, the project's own checks,
# the equivalence proofs of the final netlists and the hand-off.
# Every step runs, and a part fails at the end if any step failed; each
# stage and part prints its peak resident memory.
# SIGNOFF_RECORD=1 renews runs/signoff.csv with every level's figures.
# make signoff runs the four parts one after another; make
# signoff-released, signoff-derivatives, signoff-spares and signoff-e0 run
# one part each, so that the four can run side by side in four checkouts
# of one commit.

SIGNOFF_RECORD ?=
R := $(SIGNOFF_RECORD)

SIGNOFF_STAGES_RELEASED := \
  "pipe-final pipe-views pipe-picture ; top-final top-picture top-b0 PIPE_STAGE=routed \
   ; top-parasitics PIPE_STAGE=routed ; pipe-b0 ; top-b0-eco PIPE_STAGE=routed" \
  "pipe-signoff PIPE_SIGNOFF_RECORD=$(R) ; top-signoff PIPE_STAGE=routed TOP_SIGNOFF_RECORD=$(R) \
   ; pipe-b0-signoff PIPE_B0_SIGNOFF_RECORD=$(R) ; top-b0-signoff PIPE_STAGE=routed TOP_B0_SIGNOFF_RECORD=$(R)" \
  "-k checks PIPE_STAGE=routed ; -k checks-b0 PIPE_STAGE=routed \
   | -k equiv-final-pipe-a0 equiv-final-top-a0 equiv-final-pipe-b0 equiv-final-top-b0 ; handoff PIPE_STAGE=routed"

SIGNOFF_STAGES_DERIVATIVES := \
  "pipe-c0 pipe-c0-check-floorplan ; top-c0 ; top-c0-parasitics ; pipe-c1 pipe-c1-picture ; top-c1 top-c1-picture" \
  "pipe-c0-signoff PIPE_SIGNOFF_RECORD=$(R) ; top-c0-signoff TOP_SIGNOFF_RECORD=$(R) \
   ; pipe-c1-signoff PIPE_C1_SIGNOFF_RECORD=$(R) ; top-c1-signoff TOP_C1_SIGNOFF_RECORD=$(R)" \
  "-k checks-c0 ; -k checks-c1 c1-special-nets \
   | -k equiv-final-pipe-c0 equiv-final-top-c0 equiv-final-pipe-c1 equiv-final-top-c1 ; handoff-c0 ; handoff-c1"

SIGNOFF_STAGES_SPARES := \
  "pipe-d0 pipe-d0-check-floorplan ; top-d0 ; pipe-d0-parasitics ; top-d0-parasitics \
   ; d1-slack pipe-d1 pipe-d1-picture ; top-d1 top-d1-picture" \
  "pipe-d0-signoff PIPE_SIGNOFF_RECORD=$(R) ; top-d0-signoff TOP_SIGNOFF_RECORD=$(R) \
   | pipe-d1-signoff PIPE_D1_SIGNOFF_RECORD=$(R) ; top-d1-signoff TOP_D1_SIGNOFF_RECORD=$(R)" \
  "pipe-d1-release ; -k checks-d0 ; -k checks-d1 d1-layers \
   ; -k equiv-final-pipe-d0 equiv-final-top-d0 equiv-final-pipe-d1 equiv-final-top-d1 ; handoff-d0 ; handoff-d1 \
   | top-d1-release"

SIGNOFF_STAGES_E0 := \
  "pipe-d0 ; top-d0 ; pipe-e0 pipe-e0-check-floorplan ; top-e0" \
  "pipe-e0-signoff PIPE_SIGNOFF_RECORD=$(R) ; top-e0-signoff TOP_SIGNOFF_RECORD=$(R)" \
  "pipe-e0-release ; -k checks-e0 ; -k sweep-pass ; -k equiv-final-pipe-e0 equiv-final-top-e0 ; handoff-e0 | top-e0-release"

SIGNOFF_PARTS := released derivatives spares e0
signoff-released:    SIGNOFF_STAGES := $(SIGNOFF_STAGES_RELEASED)
signoff-derivatives: SIGNOFF_STAGES := $(SIGNOFF_STAGES_DERIVATIVES)
signoff-spares:      SIGNOFF_STAGES := $(SIGNOFF_STAGES_SPARES)
signoff-e0:          SIGNOFF_STAGES := $(SIGNOFF_STAGES_E0)

$(addprefix signoff-,$(SIGNOFF_PARTS)): c1-source d1-source e0-source
	@python3 flow/common/run_steps.py --label $@ --make $(MAKE) $(SIGNOFF_STAGES)

signoff:
	@failed=0; for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory signoff-$$part || failed=1; \
	done; test $$failed -eq 0

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_PARTS))
