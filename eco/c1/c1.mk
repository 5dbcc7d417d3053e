# ============================================================================
# c1.mk
# C1 functional ECO of the C0 layouts
# ============================================================================
# C1 is the C0 database of each level with the counter-write change made by
# a scripted round. Its RTL is the released RTL with eco/c1/rtl.patch
# applied to a copy in build/c1/rtl; rtl/ itself stays as released.

C1_PERIOD := 888.9
C1_SOURCE := $(BUILD)/c1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

C1_RTL := $(patsubst rtl/%,$(C1_SOURCE)/rtl/%,$(wildcard rtl/*.sv))

$(C1_SOURCE)/rtl.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard rtl/*.sv) eco/c1/rtl.patch

$(C1_RTL) &: $(C1_SOURCE)/rtl.stamp
	@rm -rf $(C1_SOURCE)/rtl
	@mkdir -p $(C1_SOURCE)
	@cp -r rtl $(C1_SOURCE)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(C1_SOURCE) -p1 < eco/c1/rtl.patch

c1-source: $(C1_RTL)
.PHONY: c1-source

# ----------------------------------------------------------------------------
# One ECO round
# ----------------------------------------------------------------------------
# $(1) output folder, $(2) level, $(3) round, $(4) input database, $(5) its
# DEF, $(6) its extracted wires, $(7) session settings, $(8) more inputs of
# the stamp. Results: round_N.odb, .def, .v, .spef, .metrics.txt, the list
# of changed cells (.changes.txt) and of the write data's entry pins
# (.entries.txt).

C1_THREADS ?= 8
C1_RUN      = $(PNR) -exit -no_splash -threads $(C1_THREADS)

define c1_round
$(1)/round_$(3).stamp: $(4) FORCE
	@mkdir -p $(1)
	@python3 flow/common/stamp.py $$@ $(5) $(6) eco/c1/$(2)_c1_$(3).tcl eco/c1/counter_sum.tcl \
	  eco/c1/round.tcl eco/eco_edits.tcl $(8) -- $(C1_PERIOD) $(C1_THREADS) $(DONT_USE_CELLS)

$(1)/round_$(3).odb: $(1)/round_$(3).stamp
	@echo "C1 round $(3) of $(2): $(1)/round_$(3).log"
	@$(7) ECO_INPUT_DB='$(4)' ECO_INPUT_SPEF='$(6)' ECO_OUTPUT='$(1)/round_$(3)' \
	  $(C1_RUN) -log $(1)/round_$(3).log eco/c1/$(2)_c1_$(3).tcl > /dev/null \
	  || { tail -40 $(1)/round_$(3).log; exit 1; }
	@cat $(1)/round_$(3).metrics.txt

$(1)/round_$(3).def $(1)/round_$(3).v $(1)/round_$(3).spef: $(1)/round_$(3).odb
endef

# ----------------------------------------------------------------------------
# Partition round
# ----------------------------------------------------------------------------
# C1_PIPE_START is the folder of the routed C0 partition, C0's own build by
# default

C1_PIPE_START ?= $(BUILD)/telemetry_pipe_c0
C1_PIPE_DIR   := $(BUILD)/telemetry_pipe_c1

C1_PIPE_ENV = $(PIPE_BACKEND_ENV) PIPE_DIR='$(C1_PIPE_DIR)' CLK_PERIOD='$(C1_PERIOD)' \
              PIPE_PERIOD='$(C1_PERIOD)' PIPE_FUNC_SDC='constraints/telemetry_pipe_c0_func.sdc' \
              ECO_SDC='constraints/telemetry_pipe_c0_func.sdc'
C1_PIPE_COMMON := $(PIPE_BACKEND_COMMON) constraints/telemetry_pipe_c0_func.sdc

$(eval $(call c1_round,$(C1_PIPE_DIR),$(PIPE),1,$(C1_PIPE_START)/final.odb,$(C1_PIPE_START)/final.def,$(C1_PIPE_START)/$(PIPE).spef,$(C1_PIPE_ENV),$(C1_PIPE_COMMON)))

C1_PIPE_LAST := $(C1_PIPE_DIR)/round_1

pipe-c1-round: $(C1_PIPE_LAST).odb
.PHONY: pipe-c1-round

# ----------------------------------------------------------------------------
# Partition results: database, GDS, abstract and timing views
# ----------------------------------------------------------------------------
# The last round is the C1 partition. Its views come from the flow's own
# script, one corner a session, from constraints without the port drivers.

$(C1_PIPE_DIR)/final.odb: $(C1_PIPE_LAST).odb flow/pipe/merge_gds.py
	@cp $(C1_PIPE_LAST).def $(C1_PIPE_DIR)/final.def
	@cp $(C1_PIPE_LAST).v $(C1_PIPE_DIR)/final.v
	@cp $(C1_PIPE_LAST).spef $(C1_PIPE_DIR)/$(PIPE).spef
	@echo "GDS merge: $(C1_PIPE_DIR)/gds.log"
	@$(PYTHON_EXE) flow/pipe/merge_gds.py --tech $(PIPE_LAYER_TECH) --top $(PIPE) \
	  --def $(C1_PIPE_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $($(PIPE)_MACRO_LEFS) \
	  --gds $(PIPE_CELL_GDS) --black-box fakeram_256x64 \
	  --out $(C1_PIPE_DIR)/$(PIPE).gds > $(C1_PIPE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(C1_PIPE_DIR)/gds.log; exit 1; }
	@cp $(C1_PIPE_LAST).odb $@

$(C1_PIPE_DIR)/final.def $(C1_PIPE_DIR)/final.v $(C1_PIPE_DIR)/$(PIPE).gds: $(C1_PIPE_DIR)/final.odb

$(C1_PIPE_DIR)/views.stamp: $(C1_PIPE_DIR)/final.odb FORCE
	@python3 flow/common/stamp.py $@ $(C1_PIPE_DIR)/final.def $(C1_PIPE_DIR)/$(PIPE).spef \
	  flow/pipe/views.tcl flow/pipe/simplify_abstract.py $(C1_PIPE_COMMON) \
	  -- $(PIPE_VIEW_CORNERS) $(C1_PERIOD)

$(C1_PIPE_DIR)/$(PIPE).lef: $(C1_PIPE_DIR)/views.stamp
	@for corner in $(PIPE_VIEW_CORNERS); do \
	  echo "timing view $$corner: $(C1_PIPE_DIR)/views_$$corner.log"; \
	  $(C1_PIPE_ENV) BACKEND_CORNERS=$$corner \
	    $(C1_RUN) -log $(C1_PIPE_DIR)/views_$$corner.log flow/pipe/views.tcl > /dev/null \
	    || { tail -30 $(C1_PIPE_DIR)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/pipe/simplify_abstract.py $(C1_PIPE_DIR)/$(PIPE)_exact.lef $@

C1_PIPE_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(C1_PIPE_DIR)/$(PIPE)_$(corner).lib)

$(C1_PIPE_VIEWS): $(C1_PIPE_DIR)/$(PIPE).lef

pipe-c1: $(C1_PIPE_DIR)/$(PIPE).lef $(C1_PIPE_DIR)/$(PIPE).gds
.PHONY: pipe-c1

# ----------------------------------------------------------------------------
# Reference netlists
# ----------------------------------------------------------------------------
# Sign-off compares each C1 layout with the patched RTL synthesized by the
# C0 settings. The layout never uses these netlists.

C1_SYNTH_PIPE_VARS = PIPE_LEVEL=telemetry_pipe_c1 PIPE_DESIGN=designs/telemetry_pipe_c1.json \
                     PIPE_PERIOD=$(C1_PERIOD) PIPE_FUNC_SDC=constraints/telemetry_pipe_c0_func.sdc \
                     PIPE_SHIFT_SDC=constraints/telemetry_pipe_c0_shift.sdc
C1_SYNTH_TOP_VARS = $(C0_PIPE_VARS) $(C0_TOP_VARS) TOP_LEVEL=dargaville_c1 TOP_DESIGN=designs/dargaville_c1.json

c1-synth: $(C1_RTL)
	$(MAKE) --no-print-directory synth-telemetry_pipe_c1 $(C1_SYNTH_PIPE_VARS)
	$(MAKE) --no-print-directory synth-dargaville_c1 $(C1_SYNTH_TOP_VARS)
.PHONY: c1-synth

# ----------------------------------------------------------------------------
# Partition sign-off
# ----------------------------------------------------------------------------

PIPE_C1_SIGNOFF_RECORD ?=

pipe-c1-signoff: $(C1_PIPE_DIR)/final.odb $(C1_PIPE_DIR)/$(PIPE).lef c1-synth
	signoff run signoff/telemetry_pipe_c1.toml -D c0_partition=$(C1_PIPE_START) -j $(PIPE_SIGNOFF_CORES) \
	  $(if $(PIPE_C1_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/telemetry_pipe_c1
.PHONY: pipe-c1-signoff

# ----------------------------------------------------------------------------
# Top rounds
# ----------------------------------------------------------------------------
# C1_TOP_START is the folder of the routed C0 top. The round reads the wires
# that sign-off extracts from the C0 top (make top-c0-parasitics), as the B0
# top's did.

C1_TOP_START      ?= $(BUILD)/dargaville_c0
C1_TOP_START_SPEF ?= $(BUILD)/signoff-parasitics/dargaville_c0/parasitics/SS.spef
C1_TOP_DIR        := $(BUILD)/dargaville_c1
C1_TOP_ABSTRACT   := $(C1_PIPE_DIR)/$(PIPE).lef

C1_TOP_ENV = TOP_BUILD='$(C1_TOP_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' \
             TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
             SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
             MACRO_LEFS='$(call macro_lef,fakeram7_128x64) $(C1_TOP_ABSTRACT)' \
             MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(C1_PIPE_DIR)/$(PIPE)_slow.lib' \
             FAST_MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(C1_PIPE_DIR)/$(PIPE)_fast.lib' \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' TOP_SDC='constraints/dargaville_c0_func.sdc' \
             CLK_PERIOD='$(C1_PERIOD)'

C1_TOP_COMMON := flow/top/setup.tcl flow/top/stage_report.tcl flow/top/clock_report.tcl \
                 flow/common/report_paths.tcl tools/layout_options.tcl \
                 constraints/dargaville_c0_func.sdc constraints/dargaville_common.sdc $(C1_TOP_ABSTRACT) \
                 $(C1_PIPE_DIR)/$(PIPE)_slow.lib $(C1_PIPE_DIR)/$(PIPE)_fast.lib

$(eval $(call c1_round,$(C1_TOP_DIR),$(TOP),1,$(C1_TOP_START)/final.odb,$(C1_TOP_START)/final.def,$(C1_TOP_START_SPEF),$(C1_TOP_ENV),$(C1_TOP_COMMON)))

# Round 2 routes again the top nets whose wires meet the C1 partition's
# metal, which round 1 left as the C0 top had them
$(C1_TOP_DIR)/round_2.reroute.txt: $(C1_TOP_DIR)/round_1.odb $(C1_TOP_ABSTRACT) eco/partition_overlaps.py
	@python3 eco/partition_overlaps.py $(C1_TOP_DIR)/round_1.def $(C1_TOP_ABSTRACT) $(TECH_LEF) $@

$(eval $(call c1_round,$(C1_TOP_DIR),$(TOP),2,$(C1_TOP_DIR)/round_1.odb,$(C1_TOP_DIR)/round_1.def,$(C1_TOP_DIR)/round_1.spef,$(C1_TOP_ENV) ECO_REROUTE_LIST='$(C1_TOP_DIR)/round_2.reroute.txt',$(C1_TOP_COMMON) $(C1_TOP_DIR)/round_2.reroute.txt))

$(C1_TOP_DIR)/round_2.stamp: $(C1_TOP_DIR)/round_2.reroute.txt
$(C1_TOP_DIR)/round_1.stamp: $(C1_PIPE_DIR)/$(PIPE).lef

C1_TOP_LAST := $(C1_TOP_DIR)/round_2

# ----------------------------------------------------------------------------
# Top results: database and GDS with the C1 partition
# ----------------------------------------------------------------------------

$(C1_TOP_DIR)/final.odb: $(C1_TOP_LAST).odb
	@cp $(C1_TOP_LAST).def $(C1_TOP_DIR)/final.def
	@cp $(C1_TOP_LAST).v $(C1_TOP_DIR)/final.v
	@cp $(C1_TOP_LAST).spef $(C1_TOP_DIR)/$(TOP).spef
	@cp $(C1_TOP_LAST).odb $@

$(C1_TOP_DIR)/final.def $(C1_TOP_DIR)/final.v: $(C1_TOP_DIR)/final.odb

$(C1_TOP_DIR)/final.gds: $(C1_TOP_DIR)/final.odb flow/top/merge_gds.py $(C1_PIPE_DIR)/$(PIPE).gds $(C1_TOP_ABSTRACT)
	@echo "GDS merge: $(C1_TOP_DIR)/merge_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(C1_TOP_ABSTRACT) \
	  --gds $(filter-out $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	    $(C1_PIPE_DIR)/$(PIPE).gds \
	  --black-box fakeram7_128x64 \
	  --def $(C1_TOP_DIR)/final.def --out $@ > $(C1_TOP_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(C1_TOP_DIR)/merge_gds.log; exit 1; }
	@tail -3 $(C1_TOP_DIR)/merge_gds.log

top-c1: $(C1_TOP_DIR)/final.gds
.PHONY: top-c1

# ----------------------------------------------------------------------------
# Supply wiring against C0
# ----------------------------------------------------------------------------
# Sign-off's frozen table does not hold the power grid, so the rounds' DEFs
# are compared with C0's

c1-special-nets: $(C1_PIPE_DIR)/final.def $(C1_TOP_DIR)/final.def
	@python3 eco/c1/special_nets.py $(C1_PIPE_START)/final.def $(C1_PIPE_DIR)/final.def
	@python3 eco/c1/special_nets.py $(C1_TOP_START)/final.def $(C1_TOP_DIR)/final.def
.PHONY: c1-special-nets

# ----------------------------------------------------------------------------
# Top sign-off on the C1 partition's views
# ----------------------------------------------------------------------------

TOP_C1_SIGNOFF_VARS = -D partition_views=$(C1_PIPE_DIR) -D partition_lef=$(C1_TOP_ABSTRACT) \
                      -D partition_gds=$(C1_PIPE_DIR)/$(PIPE).gds -D c0_top=$(C1_TOP_START)
TOP_C1_SIGNOFF_RECORD ?=

top-c1-signoff: $(C1_TOP_DIR)/final.gds c1-synth
	signoff run signoff/dargaville_c1.toml $(TOP_C1_SIGNOFF_VARS) -j $(TOP_SIGNOFF_CORES) \
	  $(if $(TOP_C1_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/dargaville_c1
.PHONY: top-c1-signoff

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Drawn by the open tool from each level's final DEF, by the scripts and
# settings of the C0 pictures

C1_PIPE_PICTURE ?= doc/layout_telemetry_pipe_c1.png
C1_TOP_PICTURE  ?= doc/layout_dargaville_c1.png

$(C1_PIPE_PICTURE): $(C1_PIPE_DIR)/final.def $(C1_PIPE_DIR)/final.odb flow/pipe/layout_picture.tcl
	@TECH_LEF='$(TECH_LEF)' PIPE_LEFS='$(CELL_LEFS) $(call macro_lef,fakeram_256x64)' \
	  PICTURE_DEF='$<' PICTURE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/pipe/layout_picture.tcl > $(C1_PIPE_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(C1_PIPE_DIR)/layout_picture.log; exit 1; }
	@python3 -c "import os, sys; size = os.path.getsize('$@'); print('picture: $@,', size // 1024, 'KB'); sys.exit(size > 300 * 1024)"

$(C1_TOP_PICTURE): $(C1_TOP_DIR)/final.def $(C1_TOP_DIR)/final.odb $(C1_TOP_ABSTRACT) flow/top/layout_picture.tcl
	@TECH_LEF='$(TECH_LEF)' TOP_LEFS='$(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(C1_TOP_ABSTRACT)' \
	  PICTURE_DEF='$<' PICTURE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/layout_picture.tcl > $(C1_TOP_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(C1_TOP_DIR)/layout_picture.log; exit 1; }
	@python3 -c "import os, sys; size = os.path.getsize('$@'); print('picture: $@,', size // 1024, 'KB'); sys.exit(size > 300 * 1024)"

pipe-c1-picture: $(C1_PIPE_PICTURE)
top-c1-picture: $(C1_TOP_PICTURE)
.PHONY: pipe-c1-picture top-c1-picture
