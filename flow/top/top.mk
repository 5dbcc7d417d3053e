# ============================================================================
# top.mk
# Layout flow of the top level dargaville
# ============================================================================

TOP     := dargaville

# A revision laid out afresh names its own build folder, design description,
# period, mode constraints and outline; the defaults are A0's
TOP_LEVEL     ?= $(TOP)
TOP_DESIGN    ?= design.json
TOP_FUNC_SDC  ?= constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
TOP_PLAN_ARGS ?=
TOP_DIR       := $(BUILD)/$(TOP_LEVEL)

# The top's runs share these cores
TOP_CPUS ?= 11-14
TOP_PIN   = taskset -c $(TOP_CPUS)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Abstract and placeholder timing views, from the placed partition until a
# routed one exists. Each corner's view is written in a session of its own.
# The partition's own flow builds its database first; the stamp follows its
# content.
# PIPE_STAGE=routed takes the routed partition's own abstract, views and GDS,
# which its back end writes.
PIPE_STAGE    ?= placed
ifeq ($(PIPE_STAGE),routed)
PIPE_ABSTRACT := $(PIPE_DIR)/telemetry_pipe.lef
PIPE_VIEW_DIR := $(PIPE_DIR)
else
PIPE_ABSTRACT := $(PIPE_DIR)/telemetry_pipe_placed.lef
PIPE_VIEW_DIR := $(TOP_DIR)/partition
endif
PIPE_GDS      := $(PIPE_DIR)/telemetry_pipe.gds
PIPE_VIEW_DB  := $(PIPE_DIR)/placed.odb
PIPE_VIEWS    := $(foreach corner,slow typical fast,$(PIPE_VIEW_DIR)/telemetry_pipe_$(corner).lib)

view_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYP_LIBS)))

ifneq ($(PIPE_STAGE),routed)
$(PIPE_VIEW_DIR)/views.stamp: FORCE | $(PIPE_VIEW_DB)
	@python3 flow/common/stamp.py $@ $(PIPE_VIEW_DB) flow/top/partition_view.tcl \
	  $(PIPE_SDC_FILES)

$(PIPE_VIEW_DIR)/telemetry_pipe_%.lib: $(PIPE_VIEW_DIR)/views.stamp
	@echo "partition view, $*: $(PIPE_VIEW_DIR)/view_$*.log"
	@PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	  PARTITION_MACRO_LEFS='$(call macro_lef,fakeram_256x64)' \
	  PARTITION_MACRO_LIBS='$(call macro_liberty,fakeram_256x64)' \
	  VIEW_LIBS='$(call view_corner_libs,$*)' PARTITION_DB='$(PIPE_VIEW_DB)' \
	  VIEW_CORNER='$*' VIEW_LIB='$@' PIPE_PERIOD='$(PIPE_PERIOD)' PIPE_FUNC_SDC='$(PIPE_FUNC_SDC)' \
	  $(TOP_PIN) $(PNR_RUN) -log $(PIPE_VIEW_DIR)/view_$*.log flow/top/partition_view.tcl > /dev/null \
	  || { tail -30 $(PIPE_VIEW_DIR)/view_$*.log; exit 1; }
endif

top-views: $(PIPE_VIEWS)
.PHONY: top-views

# ----------------------------------------------------------------------------
# Synthesis: the partition is a black box by its slow view
# ----------------------------------------------------------------------------

TOP_KEEP := record_crossbar score_shard register_file

$(eval $(call synthesis_rules,$(TOP_LEVEL),$(TOP_DESIGN),$(TOP_FUNC_SDC),$(TOP_KEEP)))

# The design description lists the partition among the macros; its views are
# the partition's own, not the kit's
$(TOP_LEVEL)_MACRO_LIBS := $(filter-out %/telemetry_pipe.lib,$($(TOP_LEVEL)_MACRO_LIBS)) \
                           $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib
$(TOP_LEVEL)_MACRO_LEFS := $(filter-out %/telemetry_pipe.lef,$($(TOP_LEVEL)_MACRO_LEFS)) $(PIPE_ABSTRACT)

$(TOP_DIR)/synth_inputs.stamp: $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib FORCE
	@python3 flow/common/stamp.py $@ constraints/$(TOP)_common.sdc $(PIPE_ABSTRACT) \
	  $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth_inputs.stamp

top-synth: $(TOP_DIR)/synth.v
.PHONY: top-synth

# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------

TOP_PERIOD ?= 925.9

# TOP_BALANCE_PARTITIONS=1 evens out the partitions' clock pins after the
# tree (flow/top/cts.tcl); A0 keeps the tree as built
TOP_BALANCE_PARTITIONS ?= 0

# TOP_PARTITION_CLOCK_LEAD (ps) clocks each partition's registers at least
# that long before the top's register mean at the fast corner, counting the
# partition's own latency as its fast view gives it (flow/top/cts.tcl);
# unset, the tree stays as built
TOP_PARTITION_CLOCK_LEAD ?=
TOP_PARTITION_LATENCY     = $(shell python3 flow/top/view_latency.py $(PIPE_VIEW_DIR)/telemetry_pipe_fast.lib 2>/dev/null)

# A revision with spare cells names their settings (placed after legal
# placement) and the pattern of their names, which later stages keep
TOP_SPARE_SETTINGS ?=
TOP_SPARE_CELLS    ?=

# TOP_SCAN_END_NEAR_PORT=1 ends each chain of the top's own flops at the
# flop nearest its scan output port (flow/common/scan_restitch.tcl)
TOP_SCAN_END_NEAR_PORT ?=

TOP_ENV = TOP_BUILD='$(TOP_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' \
          TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' \
          MACRO_LEFS='$(call macro_lef,fakeram7_128x64) $(PIPE_ABSTRACT)' \
          MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib' \
          DONT_USE_CELLS='$(DONT_USE_CELLS)' TOP_SDC='$(TOP_FUNC_SDC)' TOP_SHIFT_SDC='$(TOP_SHIFT_SDC)' \
          TOP_NETLIST='$(TOP_DIR)/synth.v' TOP_PLAN='$(TOP_DIR)/plan.tcl' \
          TOP_PINS='$(TOP_DIR)/pins.tcl' CLK_PERIOD='$(TOP_PERIOD)' \
          TOP_BALANCE_PARTITIONS='$(TOP_BALANCE_PARTITIONS)' \
          SPARE_SETTINGS='$(TOP_SPARE_SETTINGS)' SPARE_CELLS='$(TOP_SPARE_CELLS)' \
          SCAN_END_NEAR_PORT='$(TOP_SCAN_END_NEAR_PORT)'

TOP_SDC_FILES := $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) constraints/$(TOP)_common.sdc

# ----------------------------------------------------------------------------
# Floorplan: outline, partitions, SRAMs, regions, pins, taps, grid, scan swap
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan_plan.py flow/top/floorplan.tcl flow/top/setup.tcl \
                         flow/top/power_grid.tcl flow/common/read_views.tcl flow/common/scan_swap.tcl

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	@python3 flow/common/stamp.py $@ $(TOP_DIR)/synth.v $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SDC_FILES) \
	  $(PIPE_ABSTRACT) $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib -- $(TOP_PERIOD) $(DONT_USE_CELLS) $(TOP_PLAN_ARGS)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@python3 flow/top/floorplan_plan.py $(TOP_PLAN_ARGS) $(PIPE_ABSTRACT) $(call macro_lef,fakeram7_128x64) \
	  $(TOP_DIR)/synth.v $(TOP_DIR)/plan.tcl $(TOP_DIR)/pins.tcl | tee $(TOP_DIR)/plan.txt
	@echo "floorplan: $(TOP_DIR)/floorplan.log"
	@$(TOP_ENV) $(TOP_PIN) $(PNR_RUN) -log $(TOP_DIR)/floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || { tail -30 $(TOP_DIR)/floorplan.log; exit 1; }

top-floorplan: $(TOP_DIR)/floorplan.odb
.PHONY: top-floorplan

# ----------------------------------------------------------------------------
# Placement: timing-driven global placement, port buffers, repair, legalization
# ----------------------------------------------------------------------------

TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/place_reports.tcl flow/top/setup.tcl \
                     flow/top/scan_stitch.tcl flow/common/report_paths.tcl \
                     $(if $(TOP_SPARE_SETTINGS),$(TOP_SPARE_SETTINGS) flow/d0/spares.tcl)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@python3 flow/common/stamp.py $@ $(TOP_DIR)/floorplan.def $(TOP_PLACE_SCRIPTS) $(TOP_SDC_FILES) \
	  $(PIPE_ABSTRACT) $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib -- $(TOP_PERIOD) $(DONT_USE_CELLS)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	@echo "placement: $(TOP_DIR)/place.log"
	@$(TOP_ENV) $(TOP_PIN) $(PNR_RUN) -log $(TOP_DIR)/place.log flow/top/place.tcl > /dev/null \
	  || { tail -40 $(TOP_DIR)/place.log; exit 1; }
	@python3 flow/common/cell_report.py $(TOP_DIR)/placed.v $(TOP) > $(TOP_DIR)/placed_cells.txt
	@cat $(TOP_DIR)/placed_metrics.txt

$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_DIR)/placed.odb

# Picture of the placed top, drawn by the open tool
$(TOP_DIR)/dargaville_placed.png: $(TOP_DIR)/placed.odb flow/top/picture.tcl
	@TECH_LEF='$(TECH_LEF)' TOP_LEFS='$(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(PIPE_ABSTRACT)' \
	  PICTURE_DEF='$(TOP_DIR)/placed.def' PICTURE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

top-place: $(TOP_DIR)/placed.odb $(TOP_DIR)/dargaville_placed.png
.PHONY: top-place

# ----------------------------------------------------------------------------
# Early sign-off of the top's constraints
# ----------------------------------------------------------------------------

top-early: $(TOP_DIR)/placed.def $(PIPE_VIEWS)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/placed.def
.PHONY: top-early
