# ============================================================================
# backend.mk
# Clock tree, routing, GDS, views and sign-off of telemetry_pipe
# ============================================================================

BACKEND_THREADS := 6

# PIPE_HOLD_MISSED_ONLY=1 limits every hold repair to the endpoints that
# miss its margin, so that none that meets it gets a cell (from E0 on)
PIPE_HOLD_MISSED_ONLY ?=

# Every back-end session loads the slow and fast corners unless it names one
PIPE_BACKEND_ENV = $(PIPE_ENV) TYP_LIBS='$(TYP_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
                   BACKEND_CORNERS='slow fast' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                   PIPE_HOLD_MISSED_ONLY='$(PIPE_HOLD_MISSED_ONLY)'
PIPE_BACKEND_RUN = $(PNR) -exit -no_splash -threads $(BACKEND_THREADS)

PIPE_BACKEND_COMMON := flow/pipe/backend.mk flow/pipe/corners.tcl flow/pipe/backend_reports.tcl flow/common/repair_slew.tcl \
                       $(PIPE_SDC_FILES) \
                       tools/layout_options.tcl flow/common/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(PIPE_DIR)/cts.stamp: $(PIPE_DIR)/placed.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/placed.def flow/pipe/cts.tcl $(PIPE_BACKEND_COMMON) \
	  -- $(BACKEND_THREADS) $(DONT_USE_CELLS) $(PIPE_SPARE_CELLS) $(PIPE_HOLD_MISSED_ONLY)

$(PIPE_DIR)/cts.odb: $(PIPE_DIR)/cts.stamp
	@echo "clock tree: $(PIPE_DIR)/cts.log"
	@$(PIPE_BACKEND_ENV) $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/cts.log flow/pipe/cts.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/cts.log; exit 1; }
	@cat $(PIPE_DIR)/cts_metrics.txt

pipe-cts: $(PIPE_DIR)/cts.odb
.PHONY: pipe-cts

# ----------------------------------------------------------------------------
# Routing: global route and repair, then detailed route
# ----------------------------------------------------------------------------

$(PIPE_DIR)/groute.stamp: $(PIPE_DIR)/cts.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/cts.def flow/pipe/route.tcl $(PIPE_BACKEND_COMMON) \
	  $(PIPE_ROUTE_SETTINGS) -- $(BACKEND_THREADS) $(PIPE_HOLD_MISSED_ONLY)

$(PIPE_DIR)/groute.odb: $(PIPE_DIR)/groute.stamp
	@echo "global route: $(PIPE_DIR)/groute.log"
	@$(PIPE_BACKEND_ENV) ROUTE_STEP=global \
	  $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/groute.log flow/pipe/route.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/groute.log; exit 1; }
	@cat $(PIPE_DIR)/groute_metrics.txt

$(PIPE_DIR)/route.stamp: $(PIPE_DIR)/groute.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/groute.def flow/pipe/route.tcl $(PIPE_BACKEND_COMMON) \
	  $(PIPE_ROUTE_SETTINGS) -- $(BACKEND_THREADS) $(PIPE_HOLD_MISSED_ONLY)

$(PIPE_DIR)/routed.odb: $(PIPE_DIR)/route.stamp
	@echo "detailed route: $(PIPE_DIR)/route.log"
	@$(PIPE_BACKEND_ENV) ROUTE_STEP=detailed \
	  $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/route.log flow/pipe/route.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/route.log; exit 1; }
	@cat $(PIPE_DIR)/route_metrics.txt

pipe-groute: $(PIPE_DIR)/groute.odb
pipe-route: $(PIPE_DIR)/routed.odb
.PHONY: pipe-groute pipe-route

# ----------------------------------------------------------------------------
# Fill, final checks, netlist and GDS
# ----------------------------------------------------------------------------

PIPE_CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PIPE_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE     ?= /opt/eda/bin/python

# A revision may repair hold once more on the routed wires before the
# finish (PIPE_ECO_HOLD_MARGIN, ps); the finish then reads that database
PIPE_ECO_HOLD_MARGIN ?=
PIPE_FINISH_FROM := $(if $(PIPE_ECO_HOLD_MARGIN),eco,routed)

$(PIPE_DIR)/eco.stamp: $(PIPE_DIR)/routed.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/routed.def flow/pipe/eco.tcl $(PIPE_BACKEND_COMMON) \
	  -- $(BACKEND_THREADS) $(PIPE_ECO_HOLD_MARGIN) $(PIPE_HOLD_MISSED_ONLY)

$(PIPE_DIR)/eco.odb: $(PIPE_DIR)/eco.stamp
	@echo "hold ECO: $(PIPE_DIR)/eco.log"
	@$(PIPE_BACKEND_ENV) PIPE_ECO_HOLD_MARGIN='$(PIPE_ECO_HOLD_MARGIN)' \
	  $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/eco.log flow/pipe/eco.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/eco.log; exit 1; }
	@cat $(PIPE_DIR)/eco_metrics.txt

pipe-eco: $(PIPE_DIR)/eco.odb
.PHONY: pipe-eco

$(PIPE_DIR)/final.stamp: $(PIPE_DIR)/$(PIPE_FINISH_FROM).odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/$(PIPE_FINISH_FROM).def flow/pipe/finish.tcl flow/pipe/merge_gds.py \
	  $(PIPE_BACKEND_COMMON) -- $(BACKEND_THREADS)

$(PIPE_DIR)/final.odb: $(PIPE_DIR)/final.stamp
	@echo "finish: $(PIPE_DIR)/final.log"
	@$(PIPE_BACKEND_ENV) PIPE_FINISH_FROM=$(PIPE_FINISH_FROM) \
	  $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/final.log flow/pipe/finish.tcl > /dev/null \
	  || { tail -40 $(PIPE_DIR)/final.log; exit 1; }
	@echo "GDS merge: $(PIPE_DIR)/gds.log"
	@$(PYTHON_EXE) flow/pipe/merge_gds.py --tech $(PIPE_LAYER_TECH) --top $(PIPE) \
	  --def $(PIPE_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $($(PIPE_LEVEL)_MACRO_LEFS) \
	  --gds $(PIPE_CELL_GDS) --black-box fakeram_256x64 \
	  --out $(PIPE_DIR)/$(PIPE).gds > $(PIPE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PIPE_DIR)/gds.log; exit 1; }
	@cat $(PIPE_DIR)/final_metrics.txt

pipe-final: $(PIPE_DIR)/final.odb
.PHONY: pipe-final

# ----------------------------------------------------------------------------
# Views for the top: abstract, one Liberty view a corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.

PIPE_VIEW_CORNERS := slow typical fast

$(PIPE_DIR)/views.stamp: $(PIPE_DIR)/final.odb FORCE
	@python3 flow/common/stamp.py $@ $(PIPE_DIR)/final.def flow/pipe/views.tcl flow/pipe/simplify_abstract.py \
	  $(PIPE_BACKEND_COMMON) \
	  -- $(PIPE_VIEW_CORNERS)

$(PIPE_DIR)/$(PIPE).lef: $(PIPE_DIR)/views.stamp
	@for corner in $(PIPE_VIEW_CORNERS); do \
	  echo "timing view $$corner: $(PIPE_DIR)/views_$$corner.log"; \
	  $(PIPE_BACKEND_ENV) BACKEND_CORNERS=$$corner \
	    $(PIPE_BACKEND_RUN) -log $(PIPE_DIR)/views_$$corner.log flow/pipe/views.tcl > /dev/null \
	    || { tail -30 $(PIPE_DIR)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/pipe/simplify_abstract.py $(PIPE_DIR)/$(PIPE)_exact.lef $@

pipe-views: $(PIPE_DIR)/$(PIPE).lef
.PHONY: pipe-views

# ----------------------------------------------------------------------------
# Layout picture, drawn by the open tool
# ----------------------------------------------------------------------------

PIPE_PICTURE ?= doc/layout_telemetry_pipe.png

$(PIPE_PICTURE): $(PIPE_DIR)/final.def $(PIPE_DIR)/final.odb flow/pipe/layout_picture.tcl
	@TECH_LEF='$(TECH_LEF)' PIPE_LEFS='$(CELL_LEFS) $($(PIPE_LEVEL)_MACRO_LEFS)' \
	  PICTURE_DEF='$<' PICTURE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/pipe/layout_picture.tcl > $(PIPE_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(PIPE_DIR)/layout_picture.log; exit 1; }
	@python3 -c "import os, sys; size = os.path.getsize('$@'); print('picture: $@,', size // 1024, 'KB'); sys.exit(size > 300 * 1024)"

pipe-picture: $(PIPE_PICTURE)
.PHONY: pipe-picture

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

PIPE_SIGNOFF_CORES  ?= 6
PIPE_SIGNOFF_RECORD ?=

pipe-signoff: $(PIPE_DIR)/final.odb $(PIPE_DIR)/$(PIPE).lef
	signoff run signoff/$(PIPE_LEVEL).toml -j $(PIPE_SIGNOFF_CORES) $(if $(PIPE_SIGNOFF_RECORD),--record) \
	  --out $(BUILD)/signoff/$(PIPE_LEVEL)
.PHONY: pipe-signoff

# Sign-off's extracted wires alone, for an ECO round that starts from this
# level. The run writes the same SPEF as the whole run (its date line aside)
# in a few minutes, so the round need not wait for the rest.
pipe-parasitics: $(PIPE_DIR)/final.odb $(PIPE_DIR)/$(PIPE).lef
	signoff run signoff/$(PIPE_LEVEL).toml --only parasitics -j 2 \
	  --out $(BUILD)/signoff-parasitics/$(PIPE_LEVEL)
.PHONY: pipe-parasitics
