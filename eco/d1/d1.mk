# ============================================================================
# d1.mk
# D1 metal-only ECO of the D0 layouts
# ============================================================================

D1_PERIOD := 888.9
D1_SOURCE := $(BUILD)/d1
D1_THREADS ?= 8
D1_RUN      = $(PNR) -exit -no_splash -threads $(D1_THREADS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# D1's RTL is the released RTL with the C1 patch and then eco/d1/rtl.patch,
# its testbench the released one with eco/d1/tb.patch and its counter
# benches those of tests/counters with eco/d1/counters.patch, each applied
# to a copy under build/d1. rtl/, tb/ and tests/ stay as released.

D1_RTL      := $(patsubst rtl/%,$(D1_SOURCE)/rtl/%,$(wildcard rtl/*.sv))
D1_TB       := $(patsubst tb/%,$(D1_SOURCE)/tb/%,$(wildcard tb/*.sv tb/models/*.sv))
D1_COUNTERS := $(patsubst tests/%,$(D1_SOURCE)/tests/%,$(wildcard tests/counters/*.sv))

$(D1_SOURCE)/rtl.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard rtl/*.sv) eco/c1/rtl.patch eco/d1/rtl.patch

$(D1_RTL) &: $(D1_SOURCE)/rtl.stamp
	@rm -rf $(D1_SOURCE)/rtl
	@mkdir -p $(D1_SOURCE)
	@cp -r rtl $(D1_SOURCE)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(D1_SOURCE) -p1 < eco/c1/rtl.patch
	@patch --quiet --no-backup-if-mismatch -d $(D1_SOURCE) -p1 < eco/d1/rtl.patch

$(D1_SOURCE)/tb.stamp: FORCE
	@python3 flow/common/stamp.py $@ $(wildcard tb/*.sv tb/models/*.sv tests/counters/*.sv) \
	  eco/d1/tb.patch eco/d1/counters.patch

$(D1_TB) $(D1_COUNTERS) &: $(D1_SOURCE)/tb.stamp
	@rm -rf $(D1_SOURCE)/tb $(D1_SOURCE)/tests
	@mkdir -p $(D1_SOURCE)/tests
	@cp -r tb $(D1_SOURCE)/tb
	@cp -r tests/counters $(D1_SOURCE)/tests/counters
	@patch --quiet --no-backup-if-mismatch -d $(D1_SOURCE) -p1 < eco/d1/tb.patch
	@patch --quiet --no-backup-if-mismatch -d $(D1_SOURCE) -p1 < eco/d1/counters.patch

d1-source: $(D1_RTL) $(D1_TB) $(D1_COUNTERS)
.PHONY: d1-source

D1_PIPE_START      ?= $(BUILD)/telemetry_pipe_d0
D1_PIPE_START_SPEF ?= $(BUILD)/signoff-parasitics/telemetry_pipe_d0/parasitics/SS.spef
D1_TOP_START       ?= $(BUILD)/dargaville_d0
D1_TOP_START_SPEF  ?= $(BUILD)/signoff-parasitics/dargaville_d0/parasitics/SS.spef
D1_PIPE_DIR        := $(BUILD)/telemetry_pipe_d1
D1_TOP_DIR         := $(BUILD)/dargaville_d1

# ----------------------------------------------------------------------------
# Slack of the tapped paths on D0
# ----------------------------------------------------------------------------
# Sign-off's slow-corner wires of the routed D0 partition, func mode

D1_SLACK_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
               MACRO_LEFS='$(call macro_lef,fakeram_256x64)' MACRO_LIBS='$(call macro_liberty,fakeram_256x64)' \
               SLOW_LIBS='$(SLOW_LIBS)' TYP_LIBS='$(TYP_LIBS)' FAST_LIBS='$(FAST_LIBS)' BACKEND_CORNERS=slow \
               CLK_PERIOD='$(D1_PERIOD)' D1_SDC=constraints/telemetry_pipe_c0_func.sdc \
               D1_START='$(D1_PIPE_START)' D1_START_SPEF='$(D1_PIPE_START_SPEF)'

$(D1_PIPE_DIR)/d0_slack.txt: $(D1_PIPE_START)/final.odb $(D1_PIPE_START_SPEF) eco/d1/slack_table.tcl
	@mkdir -p $(@D)
	@$(D1_SLACK_ENV) D1_SLACK_TABLE='$@' $(D1_RUN) -log $(D1_PIPE_DIR)/d0_slack.log eco/d1/slack_table.tcl > /dev/null \
	  || { tail -30 $(D1_PIPE_DIR)/d0_slack.log; exit 1; }
	@cat $@

d1-slack: $(D1_PIPE_DIR)/d0_slack.txt
.PHONY: d1-slack

# ----------------------------------------------------------------------------
# Partition round: connections
# ----------------------------------------------------------------------------
D1_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
         SLOW_LIBS='$(SLOW_LIBS)' TYP_LIBS='$(TYP_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
         DONT_USE_CELLS='$(DONT_USE_CELLS)' CLK_PERIOD='$(D1_PERIOD)'
D1_PIPE_ENV = $(D1_ENV) MACRO_LEFS='$(call macro_lef,fakeram_256x64)' \
              MACRO_LIBS='$(call macro_liberty,fakeram_256x64)'

# The round passes over spare_cluster_invx1_2: as the inverter of MALFORMED's
# bit 5 it made the router move that bit's QN wires on M5 and M6, which the
# metal-only round must keep
D1_PIPE_SPARE_AVOID ?= spare_cluster_invx1_2

$(D1_PIPE_DIR)/connect.stamp: FORCE
	@mkdir -p $(@D)
	@python3 flow/common/stamp.py $@ $(D1_PIPE_START)/final.def $(D1_PIPE_START)/spares.csv \
	  eco/d1/telemetry_pipe_d1.tcl eco/d1/spare_edits.tcl eco/c1/counter_sum.tcl eco/c1/round.tcl \
	  -- $(D1_PIPE_SPARE_AVOID)

$(D1_PIPE_DIR)/connect.odb: $(D1_PIPE_DIR)/connect.stamp
	@echo "D1 partition connections: $(D1_PIPE_DIR)/connect.log"
	@$(D1_PIPE_ENV) BACKEND_CORNERS=slow D1_START_DB='$(D1_PIPE_START)/final.odb' \
	  D1_SPARES='$(D1_PIPE_START)/spares.csv' D1_SPARE_AVOID='$(D1_PIPE_SPARE_AVOID)' \
	  D1_OUTPUT='$(D1_PIPE_DIR)/connect' \
	  $(D1_RUN) -log $(D1_PIPE_DIR)/connect.log eco/d1/telemetry_pipe_d1.tcl > /dev/null \
	  || { tail -30 $(D1_PIPE_DIR)/connect.log; exit 1; }
	@grep "^D1 round\|^MALFORMED\|^DISCARDED" $(D1_PIPE_DIR)/connect.log

$(D1_PIPE_DIR)/connect.def $(D1_PIPE_DIR)/connect.nets.txt: $(D1_PIPE_DIR)/connect.odb

# ----------------------------------------------------------------------------
# Top round: connections
# ----------------------------------------------------------------------------

# The top is timed by the D1 partition's views
D1_TOP_ABSTRACT := $(D1_PIPE_DIR)/$(PIPE).lef
D1_TOP_LEFS     := $(call macro_lef,fakeram7_128x64) $(D1_TOP_ABSTRACT)
D1_TOP_ENV = $(D1_ENV) TOP_BUILD='$(D1_TOP_DIR)' MACRO_LEFS='$(D1_TOP_LEFS)' \
             MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(D1_PIPE_DIR)/$(PIPE)_slow.lib' \
             FAST_MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(D1_PIPE_DIR)/$(PIPE)_fast.lib' \
             TOP_SDC='constraints/dargaville_c0_func.sdc'

$(D1_TOP_DIR)/status_hit.txt: $(D1_TOP_START)/final.v eco/d1/find_nets.py
	@mkdir -p $(@D)
	@python3 eco/d1/find_nets.py $< $@ --root 'u_registers.read_error' \
	  --target equal 'u_bridge.access_address[{bit}]' 10 0x0C0 --lib $(SLOW_LIBS)

$(D1_TOP_DIR)/connect.stamp: $(D1_TOP_DIR)/status_hit.txt FORCE
	@python3 flow/common/stamp.py $@ $(D1_TOP_START)/final.def $(D1_TOP_START)/spares.csv $< \
	  eco/d1/dargaville_d1.tcl eco/d1/spare_edits.tcl eco/c1/counter_sum.tcl

$(D1_TOP_DIR)/connect.odb: $(D1_TOP_DIR)/connect.stamp
	@echo "D1 top connections: $(D1_TOP_DIR)/connect.log"
	@$(D1_ENV) MACRO_LEFS='$(call macro_lef,fakeram7_128x64) $(D1_PIPE_START)/$(PIPE).lef' MACRO_LIBS= \
	  BACKEND_CORNERS=slow D1_START_DB='$(D1_TOP_START)/final.odb' \
	  D1_SPARES='$(D1_TOP_START)/spares.csv' D1_STATUS_HIT='$(D1_TOP_DIR)/status_hit.txt' \
	  D1_OUTPUT='$(D1_TOP_DIR)/connect' \
	  $(D1_RUN) -log $(D1_TOP_DIR)/connect.log eco/d1/dargaville_d1.tcl > /dev/null \
	  || { tail -30 $(D1_TOP_DIR)/connect.log; exit 1; }
	@grep "^D1 round\|^STATUS\|^write strobe" $(D1_TOP_DIR)/connect.log

$(D1_TOP_DIR)/connect.def $(D1_TOP_DIR)/connect.nets.txt: $(D1_TOP_DIR)/connect.odb

# ----------------------------------------------------------------------------
# Reference netlists
# ----------------------------------------------------------------------------
# Sign-off compares each D1 layout with the D1 RTL synthesized by the C0
# settings. The layout never uses these netlists.

D1_SYNTH_PIPE_VARS = PIPE_LEVEL=telemetry_pipe_d1 PIPE_DESIGN=designs/telemetry_pipe_d1.json \
                     PIPE_PERIOD=$(D1_PERIOD) PIPE_FUNC_SDC=constraints/telemetry_pipe_d1_func.sdc \
                     PIPE_SHIFT_SDC=constraints/telemetry_pipe_d1_shift.sdc
# The top's synthesis takes the partition as a black box by D0's slow view,
# whose pins D1 keeps
D1_SYNTH_TOP_VARS = $(D0_PIPE_VARS) $(D0_TOP_VARS) TOP_LEVEL=dargaville_d1 TOP_DESIGN=designs/dargaville_d1.json

d1-synth: $(D1_RTL)
	$(MAKE) --no-print-directory synth-telemetry_pipe_d1 $(D1_SYNTH_PIPE_VARS)
	$(MAKE) --no-print-directory synth-dargaville_d1 $(D1_SYNTH_TOP_VARS)
.PHONY: d1-synth

# ----------------------------------------------------------------------------
# Routing with every other net held
# ----------------------------------------------------------------------------
# $(1) level folder, $(2) LEFs of the level, $(3) more inputs of the stamp.
# The router's scratch session routes the changed nets of route.nets.txt on
# D1_LAYERS with every other net and the grid held as special wiring; the
# new wiring is spliced into the round's DEF, which keeps every other line.
# The spliced DEF is read back and checked for placement, wiring and rules.

D1_LAYERS ?= M2-M4

define d1_routing
$(1)/route.stamp: $(1)/route.nets.txt FORCE
	@python3 flow/common/stamp.py $$@ $(1)/connect.def $(1)/route.nets.txt eco/d1/route_held.tcl \
	  eco/d1/splice_def.py $(LAYOUT_TOOL_OPTIONS) $(3) -- $(D1_LAYERS) $(D1_THREADS)

$(1)/final.def: $(1)/route.stamp
	@echo "D1 routing: $(1)/route.log"
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(2)' \
	  D1_HELD_DEF='$(1)/connect.def' D1_HELD_NETS='$(1)/route.nets.txt' D1_HELD_LAYERS='$(D1_LAYERS)' \
	  D1_HELD_OUT='$(1)/route.def' D1_HELD_DRC='$(1)/route_drc.rpt' \
	  $(D1_RUN) -log $(1)/route.log eco/d1/route_held.tcl > /dev/null \
	  || { tail -30 $(1)/route.log; exit 1; }
	@python3 eco/d1/splice_def.py $(1)/connect.def $(1)/route.def $(1)/route.nets.txt -o $(1)/spliced.def
	@echo "D1 routing check: $(1)/checked.log"
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(2)' \
	  D1_HELD_DEF='$(1)/spliced.def' D1_HELD_ODB='$(1)/checked.odb' D1_HELD_DRC='$(1)/checked_drc.rpt' \
	  $(D1_RUN) -log $(1)/checked.log eco/d1/route_held.tcl > /dev/null \
	  || { tail -30 $(1)/checked.log; exit 1; }
	@cp $(1)/spliced.def $$@
endef

# ----------------------------------------------------------------------------
# Partition results
# ----------------------------------------------------------------------------
# The round is made once and serves all four instances.

D1_PIPE_LEFS := $(call macro_lef,fakeram_256x64)

$(D1_PIPE_DIR)/route.nets.txt: $(D1_PIPE_DIR)/connect.odb
	@cp $(D1_PIPE_DIR)/connect.nets.txt $@

$(eval $(call d1_routing,$(D1_PIPE_DIR),$(D1_PIPE_LEFS),))

$(D1_PIPE_DIR)/final.odb: $(D1_PIPE_DIR)/final.def eco/d1/finish.tcl flow/pipe/merge_gds.py
	@echo "D1 partition database: $(D1_PIPE_DIR)/finish.log"
	@$(D1_PIPE_ENV) BACKEND_CORNERS='slow fast' D1_LEVEL=pipe D1_DEF='$<' \
	  D1_FREE='$(D1_PIPE_DIR)/connect.spare_map.csv' D1_OUTPUT='$(D1_PIPE_DIR)' D1_SPEF_NAME=$(PIPE).spef \
	  D1_SDC=constraints/telemetry_pipe_d1_func.sdc \
	  $(D1_RUN) -log $(D1_PIPE_DIR)/finish.log eco/d1/finish.tcl > /dev/null \
	  || { tail -30 $(D1_PIPE_DIR)/finish.log; exit 1; }
	@cat $(D1_PIPE_DIR)/final_metrics.txt
	@cp $(D1_PIPE_DIR)/connect.spares_used.csv $(D1_PIPE_DIR)/spares_used.csv
	@cp $(D1_PIPE_DIR)/connect.spare_map.csv $(D1_PIPE_DIR)/spares_free.csv
	@echo "GDS merge: $(D1_PIPE_DIR)/gds.log"
	@$(PYTHON_EXE) flow/pipe/merge_gds.py --tech $(PIPE_LAYER_TECH) --top $(PIPE) \
	  --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(D1_PIPE_LEFS) \
	  --gds $(PIPE_CELL_GDS) --black-box fakeram_256x64 \
	  --out $(D1_PIPE_DIR)/$(PIPE).gds > $(D1_PIPE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(D1_PIPE_DIR)/gds.log; exit 1; }

$(D1_PIPE_DIR)/final.v $(D1_PIPE_DIR)/$(PIPE).spef $(D1_PIPE_DIR)/$(PIPE).gds: $(D1_PIPE_DIR)/final.odb

# Views for the top, one corner a session, by the flow's own script
D1_VIEW_ENV = $(D1_PIPE_ENV) PIPE_DIR='$(D1_PIPE_DIR)' PIPE_PERIOD='$(D1_PERIOD)' \
              PIPE_FUNC_SDC='constraints/telemetry_pipe_d1_func.sdc'

$(D1_PIPE_DIR)/views.stamp: $(D1_PIPE_DIR)/final.odb FORCE
	@python3 flow/common/stamp.py $@ $(D1_PIPE_DIR)/final.def $(D1_PIPE_DIR)/$(PIPE).spef \
	  flow/pipe/views.tcl flow/pipe/simplify_abstract.py constraints/telemetry_pipe_d1_func.sdc \
	  constraints/telemetry_pipe_common.sdc -- $(PIPE_VIEW_CORNERS) $(D1_PERIOD)

$(D1_PIPE_DIR)/$(PIPE).lef: $(D1_PIPE_DIR)/views.stamp
	@for corner in $(PIPE_VIEW_CORNERS); do \
	  echo "timing view $$corner: $(D1_PIPE_DIR)/views_$$corner.log"; \
	  $(D1_VIEW_ENV) BACKEND_CORNERS=$$corner \
	    $(D1_RUN) -log $(D1_PIPE_DIR)/views_$$corner.log flow/pipe/views.tcl > /dev/null \
	    || { tail -30 $(D1_PIPE_DIR)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/pipe/simplify_abstract.py $(D1_PIPE_DIR)/$(PIPE)_exact.lef $@

D1_PIPE_VIEWS := $(foreach corner,$(PIPE_VIEW_CORNERS),$(D1_PIPE_DIR)/$(PIPE)_$(corner).lib)
$(D1_PIPE_VIEWS): $(D1_PIPE_DIR)/$(PIPE).lef

pipe-d1: $(D1_PIPE_DIR)/$(PIPE).lef $(D1_PIPE_DIR)/$(PIPE).gds
.PHONY: pipe-d1

# ----------------------------------------------------------------------------
# Top results
# ----------------------------------------------------------------------------
# The partition's round reroutes nets of its own, so the top's round lists
# the top wires that come too near the D1 partition's metal, as C1's did,
# and routes them again with its own changed nets

$(D1_TOP_DIR)/route.nets.txt: $(D1_TOP_DIR)/connect.odb $(D1_TOP_ABSTRACT) eco/partition_overlaps.py
	@python3 eco/partition_overlaps.py $(D1_TOP_DIR)/connect.def $(D1_TOP_ABSTRACT) $(TECH_LEF) \
	  $(D1_TOP_DIR)/overlaps.txt
	@echo "D1 top: $$(grep -vc '^#' $(D1_TOP_DIR)/overlaps.txt) top wires meet the D1 partition's metal"
	@{ cat $(D1_TOP_DIR)/connect.nets.txt; grep -v '^#' $(D1_TOP_DIR)/overlaps.txt | cut -f1; } | sort -u > $@

$(eval $(call d1_routing,$(D1_TOP_DIR),$(D1_TOP_LEFS),$(D1_TOP_ABSTRACT)))

$(D1_TOP_DIR)/final.odb: $(D1_TOP_DIR)/final.def eco/d1/finish.tcl $(D1_PIPE_VIEWS)
	@echo "D1 top database: $(D1_TOP_DIR)/finish.log"
	@$(D1_TOP_ENV) D1_LEVEL=top D1_DEF='$<' \
	  D1_FREE='$(D1_TOP_DIR)/connect.spare_map.csv' D1_OUTPUT='$(D1_TOP_DIR)' D1_SPEF_NAME=$(TOP).spef \
	  $(D1_RUN) -log $(D1_TOP_DIR)/finish.log eco/d1/finish.tcl > /dev/null \
	  || { tail -30 $(D1_TOP_DIR)/finish.log; exit 1; }
	@cat $(D1_TOP_DIR)/final_metrics.txt
	@cp $(D1_TOP_DIR)/connect.spares_used.csv $(D1_TOP_DIR)/spares_used.csv
	@cp $(D1_TOP_DIR)/connect.spare_map.csv $(D1_TOP_DIR)/spares_free.csv

$(D1_TOP_DIR)/final.v $(D1_TOP_DIR)/$(TOP).spef: $(D1_TOP_DIR)/final.odb

$(D1_TOP_DIR)/final.gds: $(D1_TOP_DIR)/final.odb flow/top/merge_gds.py $(D1_PIPE_DIR)/$(PIPE).gds
	@echo "GDS merge: $(D1_TOP_DIR)/merge_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(D1_TOP_LEFS) \
	  --gds $(filter-out $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	    $(D1_PIPE_DIR)/$(PIPE).gds \
	  --black-box fakeram7_128x64 \
	  --def $(D1_TOP_DIR)/final.def --out $@ > $(D1_TOP_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(D1_TOP_DIR)/merge_gds.log; exit 1; }
	@tail -3 $(D1_TOP_DIR)/merge_gds.log

top-d1: $(D1_TOP_DIR)/final.gds
.PHONY: top-d1

# ----------------------------------------------------------------------------
# Layers and supply wiring against D0
# ----------------------------------------------------------------------------
# The shapes of every layer, and the special nets, of each level's final DEF
# against D0's. A record, not a check: sign-off's frozen table holds the
# layers above M4.

d1-layers: $(D1_PIPE_DIR)/final.def $(D1_TOP_DIR)/final.def
	@python3 eco/d1/compare_layers.py --lef $(TECH_LEF) $(D1_PIPE_START)/final.def $(D1_PIPE_DIR)/final.def \
	  | tee $(D1_PIPE_DIR)/layers.txt
	@python3 eco/d1/compare_layers.py --lef $(TECH_LEF) $(D1_TOP_START)/final.def $(D1_TOP_DIR)/final.def \
	  | tee $(D1_TOP_DIR)/layers.txt
.PHONY: d1-layers

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

PIPE_D1_SIGNOFF_RECORD ?=
TOP_D1_SIGNOFF_RECORD  ?=
TOP_D1_SIGNOFF_VARS = -D partition_views=$(D1_PIPE_DIR) -D partition_lef=$(D1_TOP_ABSTRACT) \
                      -D partition_gds=$(D1_PIPE_DIR)/$(PIPE).gds -D d0_top=$(D1_TOP_START)

pipe-d1-signoff: pipe-d1 d1-synth d1-source
	signoff run signoff/telemetry_pipe_d1.toml -D d0_partition=$(D1_PIPE_START) -j $(PIPE_SIGNOFF_CORES) \
	  $(if $(PIPE_D1_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/telemetry_pipe_d1

top-d1-signoff: top-d1 d1-synth d1-source
	signoff run signoff/dargaville_d1.toml $(TOP_D1_SIGNOFF_VARS) -j $(TOP_SIGNOFF_CORES) \
	  $(if $(TOP_D1_SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/dargaville_d1
.PHONY: pipe-d1-signoff top-d1-signoff

# The release bars of both levels, each in a folder of its own
pipe-d1-release: pipe-d1 d1-synth d1-source
	signoff run signoff/telemetry_pipe_d1.toml -D d0_partition=$(D1_PIPE_START) -j $(PIPE_SIGNOFF_CORES) \
	  --release --out $(BUILD)/signoff-release/telemetry_pipe_d1

top-d1-release: top-d1 d1-synth d1-source
	signoff run signoff/dargaville_d1.toml $(TOP_D1_SIGNOFF_VARS) -j $(TOP_SIGNOFF_CORES) \
	  --release --out $(BUILD)/signoff-release/dargaville_d1
.PHONY: pipe-d1-release top-d1-release

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Placement of each level with the spares that D1 connected marked apart
# from those still free, drawn by KLayout from the final DEF

D1_PIPE_PICTURE := doc/layout_telemetry_pipe_d1.png
D1_TOP_PICTURE  := doc/layout_dargaville_d1.png

$(D1_PIPE_PICTURE): $(D1_PIPE_DIR)/final.def $(D1_PIPE_DIR)/final.odb flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --lef $(CELL_LEFS) $(call macro_lef,fakeram_256x64) \
	  --used $(D1_PIPE_DIR)/spares_used.csv --out $@

$(D1_TOP_PICTURE): $(D1_TOP_DIR)/final.def $(D1_TOP_DIR)/final.odb flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --width 200 \
	  --lef $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(D1_TOP_ABSTRACT) \
	  --used $(D1_TOP_DIR)/spares_used.csv --out $@

pipe-d1-picture: $(D1_PIPE_PICTURE)
top-d1-picture: $(D1_TOP_PICTURE)
.PHONY: pipe-d1-picture top-d1-picture
