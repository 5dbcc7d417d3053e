# ============================================================================
# e0.mk
# E0 speed grade of both levels at 1.2 GHz
# ============================================================================
# E0 is the D1 function with the metric bank's mend (the patched copy that
# make e0-source writes) laid out afresh at 833.3 ps on the C0 outlines,
# with D0's pins, pin order, floorplan and clock plan, E0's own constraints
# and spare cells at both levels. It runs the A0 flow with the settings of
# the two files below, into build/telemetry_pipe_e0 and build/dargaville_e0.
# Its testbench is the copy that make e0-source writes.

include flow/e0/telemetry_pipe_e0.mk
include flow/e0/dargaville_e0.mk

E0_MAKE = $(MAKE) --no-print-directory

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# make pipe-e0-STAGE runs the partition's STAGE (place, cts, groute, route,
# final, views, early, signoff) with E0's settings

pipe-e0: e0-source
	$(E0_MAKE) pipe-final pipe-views $(E0_PIPE_VARS)
	$(E0_MAKE) $(E0_PIPE_PICTURE)

pipe-e0-%: e0-source FORCE
	$(E0_MAKE) pipe-$* $(E0_PIPE_VARS)

# ----------------------------------------------------------------------------
# Top, on the routed E0 partition's views
# ----------------------------------------------------------------------------
# E0 keeps the C0 outline, so its bump supply points are C0's. They are
# written again from E0's plan into the same file, which must not change.

top-e0: e0-source
	$(E0_MAKE) top-final $(E0_PIPE_VARS) $(E0_TOP_VARS)
	$(E0_MAKE) $(E0_TOP_PICTURE)
	python3 flow/top/bump_sources.py $(BUILD)/dargaville_e0/plan.tcl $(C0_BUMPS)
	git diff --exit-code $(C0_BUMPS)

top-e0-%: e0-source FORCE
	$(E0_MAKE) top-$* $(E0_PIPE_VARS) $(E0_TOP_VARS)

# ----------------------------------------------------------------------------
# Release bars
# ----------------------------------------------------------------------------
# Each level's --release run, in a folder of its own, on the layouts and
# views of its sign-off run, whose recorded figures it compares

pipe-e0-release: e0-source FORCE
	$(E0_MAKE) pipe-final pipe-views $(E0_PIPE_VARS)
	signoff run signoff/telemetry_pipe_e0.toml -j $(PIPE_SIGNOFF_CORES) --release \
	  --out $(BUILD)/signoff-release/telemetry_pipe_e0

top-e0-release: e0-source FORCE
	$(E0_MAKE) top-final $(E0_PIPE_VARS) $(E0_TOP_VARS)
	signoff run signoff/dargaville_e0.toml -D partition_views=$(BUILD)/telemetry_pipe_e0 \
	  -D partition_lef=$(BUILD)/telemetry_pipe_e0/telemetry_pipe.lef \
	  -D partition_gds=$(BUILD)/telemetry_pipe_e0/telemetry_pipe.gds \
	  -j $(TOP_SIGNOFF_CORES) --release --out $(BUILD)/signoff-release/dargaville_e0

.PHONY: pipe-e0-release top-e0-release

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Placement of each level with its spare cells marked, drawn by KLayout from
# the final DEF

E0_PIPE_PICTURE := doc/layout_telemetry_pipe_e0.png
E0_TOP_PICTURE  := doc/layout_dargaville_e0.png

$(E0_PIPE_PICTURE): $(BUILD)/telemetry_pipe_e0/final.def flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --lef $(CELL_LEFS) $(call macro_lef,fakeram_256x64) --out $@

$(E0_TOP_PICTURE): $(BUILD)/dargaville_e0/final.def flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --width 200 \
	  --lef $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(BUILD)/telemetry_pipe_e0/telemetry_pipe.lef --out $@

pipe-e0-picture: $(E0_PIPE_PICTURE)
top-e0-picture: $(E0_TOP_PICTURE)

.PHONY: pipe-e0 top-e0 pipe-e0-picture top-e0-picture
