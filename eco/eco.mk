# ============================================================================
# eco.mk
# B0 timing ECO of both levels at 1.125 GHz
# ============================================================================
# Each round is a script on the routed database of the level before it. The
# partition's rounds start from the A0 partition that its own flow routes,
# and the top's from the A0 top, read with the B0 partition's views.

# B0 core period in ps; the A0 flow keeps its own
B0_PERIOD ?= 888.9

PIPE_B0     := $(PIPE)_b0
PIPE_B0_DIR := $(BUILD)/$(PIPE_B0)
TOP_B0      := $(TOP)_b0
TOP_B0_DIR  := $(BUILD)/$(TOP_B0)

# B0 runs take cores of their own beside the A0 flow
B0_CPUS    ?= 0-5
B0_THREADS ?= 6
B0_RUN      = taskset -c $(B0_CPUS) $(PNR) -exit -no_splash -threads $(B0_THREADS)

# ----------------------------------------------------------------------------
# One ECO round
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) level, $(3) round, $(4) input database, $(5) its
# DEF, $(6) its extracted wires, $(7) session settings, $(8) more inputs of
# the stamp. Results: round_N.odb, .def, .v, .spef, .metrics.txt and
# .changes.txt, the list of the cells that the round changed.
define b0_round
$(1)/round_$(3).stamp: $(4) FORCE
	@python3 flow/common/stamp.py $$@ $(5) $(6) eco/$(2)_b0_$(3).tcl eco/eco_edits.tcl eco/eco.mk $(8) \
	  -- $(B0_PERIOD) $(B0_THREADS) $(DONT_USE_CELLS)

$(1)/round_$(3).odb: $(1)/round_$(3).stamp
	@echo "B0 round $(3) of $(2): $(1)/round_$(3).log"
	@$(7) ECO_INPUT_DB='$(4)' ECO_INPUT_SPEF='$(6)' ECO_OUTPUT='$(1)/round_$(3)' \
	  $(B0_RUN) -log $(1)/round_$(3).log eco/$(2)_b0_$(3).tcl > /dev/null \
	  || { tail -40 $(1)/round_$(3).log; exit 1; }
	@cat $(1)/round_$(3).metrics.txt

$(1)/round_$(3).def $(1)/round_$(3).v $(1)/round_$(3).spef: $(1)/round_$(3).odb
endef

# ----------------------------------------------------------------------------
# Partition rounds
# ----------------------------------------------------------------------------

PIPE_B0_ENV = $(PIPE_BACKEND_ENV) PIPE_DIR='$(PIPE_B0_DIR)' CLK_PERIOD='$(B0_PERIOD)'

$(eval $(call b0_round,$(PIPE_B0_DIR),$(PIPE),1,$(PIPE_DIR)/final.odb,$(PIPE_DIR)/final.def,$(PIPE_DIR)/$(PIPE).spef,$(PIPE_B0_ENV),$(PIPE_BACKEND_COMMON)))

PIPE_B0_LAST := $(PIPE_B0_DIR)/round_1

# ----------------------------------------------------------------------------
# Partition results: database, GDS, abstract and timing views
# ----------------------------------------------------------------------------
# The last round is the B0 partition. Its views come from the A0 flow's own
# script, one corner a session, from constraints without the port drivers.

$(PIPE_B0_DIR)/final.odb: $(PIPE_B0_LAST).odb flow/pipe/merge_gds.py
	@cp $(PIPE_B0_LAST).def $(PIPE_B0_DIR)/final.def
	@cp $(PIPE_B0_LAST).v $(PIPE_B0_DIR)/final.v
	@cp $(PIPE_B0_LAST).spef $(PIPE_B0_DIR)/$(PIPE).spef
	@echo "GDS merge: $(PIPE_B0_DIR)/gds.log"
	@$(PYTHON_EXE) flow/pipe/merge_gds.py --tech $(PIPE_LAYER_TECH) --top $(PIPE) \
	  --def $(PIPE_B0_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $($(PIPE)_MACRO_LEFS) \
	  --gds $(PIPE_CELL_GDS) --black-box fakeram_256x64 \
	  --out $(PIPE_B0_DIR)/$(PIPE).gds > $(PIPE_B0_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PIPE_B0_DIR)/gds.log; exit 1; }
	@cp $(PIPE_B0_LAST).odb $@

$(PIPE_B0_DIR)/final.def $(PIPE_B0_DIR)/$(PIPE).gds: $(PIPE_B0_DIR)/final.odb

$(PIPE_B0_DIR)/views.stamp: $(PIPE_B0_DIR)/final.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_B0_DIR)/final.def $(PIPE_B0_DIR)/$(PIPE).spef \
	  flow/pipe/views.tcl flow/pipe/simplify_abstract.py $(PIPE_BACKEND_COMMON) \
	  -- $(PIPE_VIEW_CORNERS)

$(PIPE_B0_DIR)/$(PIPE).lef: $(PIPE_B0_DIR)/views.stamp
	@for corner in $(PIPE_VIEW_CORNERS); do \
	  echo "timing view $$corner: $(PIPE_B0_DIR)/views_$$corner.log"; \
	  $(PIPE_B0_ENV) BACKEND_CORNERS=$$corner \
	    $(B0_RUN) -log $(PIPE_B0_DIR)/views_$$corner.log flow/pipe/views.tcl > /dev/null \
	    || { tail -30 $(PIPE_B0_DIR)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/pipe/simplify_abstract.py $(PIPE_B0_DIR)/$(PIPE)_exact.lef $@

PIPE_B0_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(PIPE_B0_DIR)/$(PIPE)_$(corner).lib)

$(PIPE_B0_VIEWS): $(PIPE_B0_DIR)/$(PIPE).lef

pipe-b0: $(PIPE_B0_DIR)/$(PIPE).lef $(PIPE_B0_DIR)/$(PIPE).gds
.PHONY: pipe-b0

# ----------------------------------------------------------------------------
# Partition sign-off
# ----------------------------------------------------------------------------

PIPE_B0_SIGNOFF_RECORD ?=

pipe-b0-signoff: $(PIPE_B0_DIR)/final.odb $(PIPE_B0_DIR)/$(PIPE).lef
	signoff run signoff/$(PIPE_B0).toml -j $(PIPE_SIGNOFF_CORES) $(if $(PIPE_B0_SIGNOFF_RECORD),--record) \
	  --out $(BUILD)/signoff/$(PIPE_B0)
.PHONY: pipe-b0-signoff

# ----------------------------------------------------------------------------
# Top rounds
# ----------------------------------------------------------------------------
# TOP_B0_START is the folder of the routed A0 top (final.odb, final.def and
# its extracted dargaville.spef), the A0 flow's own by default.

TOP_B0_START ?= $(TOP_DIR)

# The A0 top is routed on the routed partition's views; any other setting
# would rebuild it on the placeholders
ifneq ($(filter top-b0-eco top-b0-signoff,$(MAKECMDGOALS)),)
ifeq ($(TOP_B0_START)-$(PIPE_STAGE),$(TOP_DIR)-placed)
$(error the B0 top starts from the routed A0 top: give PIPE_STAGE=routed)
endif
endif

TOP_B0_ABSTRACT := $(PIPE_B0_DIR)/$(PIPE).lef
TOP_B0_ENV = TOP_BUILD='$(TOP_B0_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' \
             TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
             SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
             MACRO_LEFS='$(call macro_lef,fakeram7_128x64) $(TOP_B0_ABSTRACT)' \
             MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(PIPE_B0_DIR)/$(PIPE)_slow.lib' \
             FAST_MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(PIPE_B0_DIR)/$(PIPE)_fast.lib' \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' TOP_SDC='constraints/$(TOP)_func.sdc' \
             CLK_PERIOD='$(B0_PERIOD)'

TOP_B0_COMMON := flow/top/setup.tcl flow/top/stage_report.tcl flow/top/clock_report.tcl \
                 flow/common/report_paths.tcl tools/layout_options.tcl $(TOP_SDC_FILES) $(TOP_B0_ABSTRACT) \
                 $(PIPE_B0_DIR)/$(PIPE)_slow.lib $(PIPE_B0_DIR)/$(PIPE)_fast.lib

# The top's round reads the wires that sign-off extracts from the A0 top
# (make top-parasitics): the flow's own extraction read the long port paths
# up to 17 ps faster
TOP_B0_START_SPEF ?= $(BUILD)/signoff-parasitics/$(TOP)/parasitics/SS.spef

$(eval $(call b0_round,$(TOP_B0_DIR),$(TOP),1,$(TOP_B0_START)/final.odb,$(TOP_B0_START)/final.def,$(TOP_B0_START_SPEF),$(TOP_B0_ENV),$(TOP_B0_COMMON)))

# Round 2 routes again the top nets whose wires meet the B0 partition's
# metal, which round 1 left as the A0 top had them
$(TOP_B0_DIR)/round_2.reroute.txt: $(TOP_B0_DIR)/round_1.odb $(TOP_B0_ABSTRACT) eco/partition_overlaps.py
	@python3 eco/partition_overlaps.py $(TOP_B0_DIR)/round_1.def $(TOP_B0_ABSTRACT) $(TECH_LEF) $@

$(eval $(call b0_round,$(TOP_B0_DIR),$(TOP),2,$(TOP_B0_DIR)/round_1.odb,$(TOP_B0_DIR)/round_1.def,$(TOP_B0_DIR)/round_1.spef,$(TOP_B0_ENV) ECO_REROUTE_LIST='$(TOP_B0_DIR)/round_2.reroute.txt',$(TOP_B0_COMMON) $(TOP_B0_DIR)/round_2.reroute.txt))

$(TOP_B0_DIR)/round_2.stamp: $(TOP_B0_DIR)/round_2.reroute.txt

TOP_B0_LAST := $(TOP_B0_DIR)/round_2

# Any round of the top needs the B0 partition's views
$(TOP_B0_DIR)/round_1.stamp: $(PIPE_B0_DIR)/$(PIPE).lef

# ----------------------------------------------------------------------------
# Top results: database and GDS with the B0 partition
# ----------------------------------------------------------------------------

$(TOP_B0_DIR)/final.odb: $(TOP_B0_LAST).odb
	@cp $(TOP_B0_LAST).def $(TOP_B0_DIR)/final.def
	@cp $(TOP_B0_LAST).v $(TOP_B0_DIR)/final.v
	@cp $(TOP_B0_LAST).spef $(TOP_B0_DIR)/$(TOP).spef
	@cp $(TOP_B0_LAST).odb $@

$(TOP_B0_DIR)/final.def: $(TOP_B0_DIR)/final.odb

$(TOP_B0_DIR)/final.gds: $(TOP_B0_DIR)/final.odb flow/top/merge_gds.py $(PIPE_B0_DIR)/$(PIPE).gds $(TOP_B0_ABSTRACT)
	@echo "GDS merge: $(TOP_B0_DIR)/merge_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(TOP_B0_ABSTRACT) \
	  --gds $(filter-out $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	    $(PIPE_B0_DIR)/$(PIPE).gds \
	  --black-box fakeram7_128x64 \
	  --def $(TOP_B0_DIR)/final.def --out $@ > $(TOP_B0_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(TOP_B0_DIR)/merge_gds.log; exit 1; }
	@tail -3 $(TOP_B0_DIR)/merge_gds.log

top-b0-eco: $(TOP_B0_DIR)/final.gds
.PHONY: top-b0-eco

# ----------------------------------------------------------------------------
# Top sign-off on the B0 partition's views
# ----------------------------------------------------------------------------

TOP_B0_SIGNOFF_VARS = -D partition_views=$(PIPE_B0_DIR) -D partition_lef=$(TOP_B0_ABSTRACT) \
                      -D partition_gds=$(PIPE_B0_DIR)/$(PIPE).gds -D a0_top=$(TOP_B0_START)
TOP_B0_SIGNOFF_RECORD ?=

top-b0-signoff: $(TOP_B0_DIR)/final.gds
	signoff run signoff/$(TOP_B0).toml $(TOP_B0_SIGNOFF_VARS) -j $(TOP_SIGNOFF_CORES) \
	  $(if $(TOP_B0_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/$(TOP_B0)
.PHONY: top-b0-signoff
