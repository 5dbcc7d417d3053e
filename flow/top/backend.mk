# ============================================================================
# backend.mk
# Top clock tree, routing, GDS, picture and sign-off
# ============================================================================

# The back end runs beside the partition's own, on cores of its own
TOP_BACKEND_CPUS    ?= 9-14
TOP_BACKEND_THREADS ?= 6
TOP_BACKEND_RUN      = taskset -c $(TOP_BACKEND_CPUS) $(PNR) -exit -no_splash -threads $(TOP_BACKEND_THREADS)

# From the clock tree on, the fast corner is loaded beside the slow one
TOP_BACKEND_ENV = $(TOP_ENV) FAST_LIBS='$(FAST_LIBS)' \
                  FAST_MACRO_LIBS='$(call macro_liberty,fakeram7_128x64) $(PIPE_VIEW_DIR)/telemetry_pipe_fast.lib'

TOP_BACKEND_COMMON := flow/top/setup.tcl $(LAYOUT_TOOL_OPTIONS) flow/top/stage_report.tcl flow/common/report_paths.tcl \
                      $(TOP_SDC_FILES) $(PIPE_VIEW_DIR)/telemetry_pipe_slow.lib \
                      $(PIPE_VIEW_DIR)/telemetry_pipe_fast.lib

# The partition clock lead's settings, given only where a revision sets it
TOP_CLOCK_LEAD_SETTINGS = $(if $(TOP_PARTITION_CLOCK_LEAD),TOP_PARTITION_CLOCK_LEAD=$(TOP_PARTITION_CLOCK_LEAD) TOP_PARTITION_LATENCY=$(TOP_PARTITION_LATENCY))

# $(1) stage, $(2) script, $(3) input database, $(4) more inputs of the stamp,
# $(5) settings of the script
define top_backend_stage
$(TOP_DIR)/$(1).stamp: $(3) FORCE
	@python3 flow/common/stamp.py $$@ $(3) $(2) $(TOP_BACKEND_COMMON) $(4) \
	  -- $(TOP_PERIOD) $(TOP_BACKEND_THREADS) $(DONT_USE_CELLS) $(5)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	@echo "$(1): $(TOP_DIR)/$(1).log"
	@$(TOP_BACKEND_ENV) $(5) $(TOP_BACKEND_RUN) -log $(TOP_DIR)/$(1).log $(2) > /dev/null \
	  || { tail -40 $(TOP_DIR)/$(1).log; exit 1; }
	@cat $(TOP_DIR)/$(1)_metrics.txt

$(TOP_DIR)/$(1).def: $(TOP_DIR)/$(1).odb
endef

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

$(eval $(call top_backend_stage,cts,flow/top/cts.tcl,$(TOP_DIR)/placed.odb,flow/top/clock_report.tcl flow/common/repair_slew.tcl flow/common/scan_restitch.tcl $(if $(TOP_PARTITION_CLOCK_LEAD),flow/top/view_latency.py),TOP_BALANCE_PARTITIONS=$(TOP_BALANCE_PARTITIONS) $(TOP_CLOCK_LEAD_SETTINGS) $(if $(TOP_SPARE_CELLS),SPARE_CELLS=$(TOP_SPARE_CELLS)) $(if $(TOP_SCAN_END_NEAR_PORT),SCAN_END_NEAR_PORT=$(TOP_SCAN_END_NEAR_PORT))))
$(eval $(call top_backend_stage,groute,flow/top/route.tcl,$(TOP_DIR)/cts.odb,flow/top/clock_report.tcl flow/common/repair_slew.tcl,ROUTE_STEP=global))
$(eval $(call top_backend_stage,route,flow/top/route.tcl,$(TOP_DIR)/groute.odb,flow/top/clock_report.tcl flow/common/repair_slew.tcl,ROUTE_STEP=detailed))
$(eval $(call top_backend_stage,eco,flow/top/eco.tcl,$(TOP_DIR)/route.odb,flow/top/clock_report.tcl))
$(eval $(call top_backend_stage,final,flow/top/finish.tcl,$(TOP_DIR)/eco.odb,flow/top/clock_report.tcl flow/common/repair_slew.tcl))

top-cts: $(TOP_DIR)/cts.odb
top-groute: $(TOP_DIR)/groute.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
.PHONY: top-cts top-groute top-route top-eco

# ----------------------------------------------------------------------------
# GDS: the kit's cells and the partition merged into the routed top
# ----------------------------------------------------------------------------

TOP_GDS_INPUTS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(PIPE_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/final.odb flow/top/merge_gds.py $(PIPE_GDS)
	@echo "gds: $(TOP_DIR)/merge_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(PIPE_ABSTRACT) \
	  --gds $(filter-out $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds,$(TOP_GDS_INPUTS)) \
	  --black-box fakeram7_128x64 \
	  --def $< --out $@ > $(TOP_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/merge_gds.log; exit 1; }
	@tail -3 $(TOP_DIR)/merge_gds.log

top-final: $(TOP_DIR)/final.gds
.PHONY: top-final

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

TOP_PICTURE ?= doc/layout_dargaville.png

$(TOP_PICTURE): $(TOP_DIR)/final.def $(TOP_DIR)/final.odb flow/top/layout_picture.tcl
	@TECH_LEF='$(TECH_LEF)' TOP_LEFS='$(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(PIPE_ABSTRACT)' \
	  PICTURE_DEF='$<' PICTURE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_BACKEND_CPUS) openroad -exit -no_splash flow/top/layout_picture.tcl \
	  > $(TOP_DIR)/layout_picture.log 2>&1 || { tail -20 $(TOP_DIR)/layout_picture.log; exit 1; }
	@python3 -c "import os, sys; size = os.path.getsize('$@'); print('picture: $@,', size // 1024, 'KB'); sys.exit(size > 300 * 1024)"

top-picture: $(TOP_PICTURE)
.PHONY: top-picture

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Where the partition's views come from; the configuration names the routed
# ones unless told otherwise
TOP_SIGNOFF_VARS = -D partition_views=$(PIPE_VIEW_DIR) -D partition_lef=$(PIPE_ABSTRACT) \
                   -D partition_gds=$(PIPE_GDS)
TOP_SIGNOFF_CORES  ?= 6
TOP_SIGNOFF_ONLY   ?=
TOP_SIGNOFF_RECORD ?=

top-signoff: $(TOP_DIR)/final.gds
	@test "$(PIPE_STAGE)" = routed \
	  || { echo "top-signoff: sign-off reads the routed partition, so PIPE_STAGE=routed"; exit 1; }
	signoff run signoff/$(TOP_LEVEL).toml $(TOP_SIGNOFF_VARS) -j $(TOP_SIGNOFF_CORES) \
	  $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY)) $(if $(TOP_SIGNOFF_RECORD),--record) \
	  --out $(BUILD)/signoff/$(TOP_LEVEL)
.PHONY: top-signoff

# Sign-off's extracted wires alone, for an ECO round that starts from this
# level (see pipe-parasitics)
top-parasitics: $(TOP_DIR)/final.gds
	@test "$(PIPE_STAGE)" = routed \
	  || { echo "top-parasitics: sign-off reads the routed partition, so PIPE_STAGE=routed"; exit 1; }
	signoff run signoff/$(TOP_LEVEL).toml $(TOP_SIGNOFF_VARS) --only parasitics -j 2 \
	  --out $(BUILD)/signoff-parasitics/$(TOP_LEVEL)
.PHONY: top-parasitics

# ----------------------------------------------------------------------------
# Endpoints and cells that miss the B0 period on the routed A0 top
# ----------------------------------------------------------------------------

$(TOP_DIR)/b0_metrics.txt: $(TOP_DIR)/final.odb flow/top/b0_report.tcl
	@echo "B0 count: $(TOP_DIR)/b0_report.log"
	@$(TOP_BACKEND_ENV) $(TOP_BACKEND_RUN) -log $(TOP_DIR)/b0_report.log flow/top/b0_report.tcl > /dev/null \
	  || { tail -20 $(TOP_DIR)/b0_report.log; exit 1; }
	@cat $@

top-b0: $(TOP_DIR)/b0_metrics.txt
.PHONY: top-b0
