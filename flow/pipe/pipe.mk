# ============================================================================
# pipe.mk
# Layout flow of the telemetry_pipe partition
# ============================================================================

PIPE     := telemetry_pipe

# A revision laid out afresh names its own build folder, design description,
# period, mode constraints and outline; the defaults are A0's
PIPE_LEVEL     ?= $(PIPE)
PIPE_DESIGN    ?= designs/$(PIPE).json
PIPE_PERIOD    ?= 925.9
PIPE_FUNC_SDC  ?= constraints/$(PIPE)_func.sdc
PIPE_SHIFT_SDC ?= constraints/$(PIPE)_shift.sdc
PIPE_PLAN_ARGS ?=
PIPE_DIR       := $(BUILD)/$(PIPE_LEVEL)

# A revision with spare cells names their settings (placed after legal
# placement) and the pattern of their names, which later stages keep
PIPE_SPARE_SETTINGS ?=
PIPE_SPARE_CELLS    ?=

# Settings read before global placement, where a revision has its own
PIPE_PLACE_SETTINGS ?=

# Settings read before global routing, where a revision has its own
PIPE_ROUTE_SETTINGS ?=
PIPE_SDC_FILES := $(PIPE_FUNC_SDC) constraints/$(PIPE)_common.sdc

$(eval $(call synthesis_rules,$(PIPE_LEVEL),$(PIPE_DESIGN),$(PIPE_FUNC_SDC),stack_extractor hop_reducer metric_bank pipe_config))

# ----------------------------------------------------------------------------
# Layout sessions
# ----------------------------------------------------------------------------

PIPE_ENV = PIPE_DIR='$(PIPE_DIR)' PLATFORM_DIR='$(PLATFORM_DIR)' \
           TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
           MACRO_LEFS='$($(PIPE_LEVEL)_MACRO_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' \
           MACRO_LIBS='$($(PIPE_LEVEL)_MACRO_LIBS)' PIPE_PERIOD='$(PIPE_PERIOD)' \
           PIPE_FUNC_SDC='$(PIPE_FUNC_SDC)' PIPE_SHIFT_SDC='$(PIPE_SHIFT_SDC)' \
           SPARE_SETTINGS='$(PIPE_SPARE_SETTINGS)' SPARE_CELLS='$(PIPE_SPARE_CELLS)' \
           PIPE_PLACE_SETTINGS='$(PIPE_PLACE_SETTINGS)' PIPE_ROUTE_SETTINGS='$(PIPE_ROUTE_SETTINGS)'

# The core is sized for 50% at placement, so that the routed partition, with
# its clock tree, hold and repair buffers (+16% of cell area in the first
# full pass, less with delay cells for hold), lands near the specification's
# 54%.
PIPE_UTILIZATION := 0.50

# ----------------------------------------------------------------------------
# Floorplan: outline, SRAMs, pins, taps, grid, scan swap
# ----------------------------------------------------------------------------

PIPE_FLOORPLAN_SCRIPTS := flow/pipe/pipe.mk flow/pipe/floorplan.tcl flow/pipe/pins.tcl flow/pipe/pdn.tcl \
                          flow/pipe/plan.py flow/common/read_views.tcl flow/common/scan_swap.tcl

$(PIPE_DIR)/floorplan.stamp: $(PIPE_DIR)/synth.v FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/synth.v $(PIPE_FLOORPLAN_SCRIPTS) \
	  $(PIPE_SDC_FILES) \
	  -- $(PIPE_UTILIZATION) $(PNR_THREADS) $(PIPE_PLAN_ARGS)

$(PIPE_DIR)/floorplan.odb: $(PIPE_DIR)/floorplan.stamp
	@python3 flow/pipe/plan.py $(PIPE_PLAN_ARGS) $(PIPE_DIR)/synth.v $(PIPE) $(PIPE_UTILIZATION) \
	  $(PIPE_DIR)/plan.tcl $(CELL_LEFS) $($(PIPE_LEVEL)_MACRO_LEFS) | tee $(PIPE_DIR)/plan.txt
	@echo "floorplan: $(PIPE_DIR)/floorplan.log"
	@$(PIPE_ENV) $(PNR_RUN) -log $(PIPE_DIR)/floorplan.log flow/pipe/floorplan.tcl > /dev/null \
	  || { tail -30 $(PIPE_DIR)/floorplan.log; exit 1; }

pipe-floorplan: $(PIPE_DIR)/floorplan.odb
.PHONY: pipe-floorplan

# ----------------------------------------------------------------------------
# Placement: global placement, scan stitch, repair, legalization
# ----------------------------------------------------------------------------

PIPE_PLACE_SCRIPTS := flow/pipe/pipe.mk flow/pipe/place.tcl flow/pipe/place_checks.tcl flow/pipe/place_reports.tcl \
                      flow/common/scan_stitch.tcl flow/common/report_paths.tcl tools/layout_options.tcl \
                      $(PIPE_SHIFT_SDC) $(if $(PIPE_SPARE_SETTINGS),$(PIPE_SPARE_SETTINGS) flow/d0/spares.tcl) \
                      $(PIPE_PLACE_SETTINGS)

$(PIPE_DIR)/place.stamp: $(PIPE_DIR)/floorplan.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/floorplan.def $(PIPE_PLACE_SCRIPTS) \
	  $(PIPE_SDC_FILES) \
	  -- $(PNR_THREADS) $(DONT_USE_CELLS)

$(PIPE_DIR)/placed.odb: $(PIPE_DIR)/place.stamp
	@echo "placement: $(PIPE_DIR)/place.log"
	@$(PIPE_ENV) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $(PNR_RUN) -log $(PIPE_DIR)/place.log flow/pipe/place.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/place.log; exit 1; }
	@python3 flow/common/cell_report.py $(PIPE_DIR)/placed.v $(PIPE) > $(PIPE_DIR)/placed_cells.txt
	@cat $(PIPE_DIR)/placed_cells.txt $(PIPE_DIR)/placed_metrics.txt

pipe-place: $(PIPE_DIR)/placed.odb
.PHONY: pipe-place

# ----------------------------------------------------------------------------
# Checks of the placed partition
# ----------------------------------------------------------------------------

$(eval $(call equivalence_rules,$(PIPE_LEVEL),$(PIPE_DIR)/placed.v,scan_out))

pipe-check-floorplan: $(PIPE_DIR)/placed.odb
	python3 flow/check_floorplan.py $(PIPE_PLAN_ARGS) $(PIPE_DIR)/placed.def $(PIPE_DIR)/plan.tcl \
	  $(CELL_LEFS) $($(PIPE_LEVEL)_MACRO_LEFS)

PIPE_EARLY_OUT ?= $(BUILD)/signoff-early-pipe

pipe-early: $(PIPE_DIR)/placed.odb
	signoff run signoff/$(PIPE_LEVEL).toml --early $(PIPE_DIR)/placed.def -j $(SIGNOFF_CORES) \
	  --out $(PIPE_EARLY_OUT)

.PHONY: pipe-check-floorplan pipe-early
