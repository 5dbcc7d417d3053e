# ============================================================================
# d0.mk
# D0 all-layer spin of both levels with spares
# ============================================================================
# D0 is the C1 function (the patched copy that make c1-source writes) laid
# out afresh at 888.9 ps on the C0 outlines, with C0's floorplan, pins, grid,
# clock plan and settings, and spare cells at both levels. It runs the A0
# flow with the settings of the two files below, into build/telemetry_pipe_d0
# and build/dargaville_d0.

include flow/d0/telemetry_pipe_d0.mk
include flow/d0/dargaville_d0.mk

D0_MAKE = $(MAKE) --no-print-directory

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# make pipe-d0-STAGE runs the partition's STAGE (place, cts, groute, route,
# final, views, picture, early, signoff) with D0's settings

pipe-d0: c1-source
	$(D0_MAKE) pipe-final pipe-views $(D0_PIPE_VARS)
	$(D0_MAKE) $(D0_PIPE_PICTURE)

pipe-d0-%: c1-source FORCE
	$(D0_MAKE) pipe-$* $(D0_PIPE_VARS)

# ----------------------------------------------------------------------------
# Top, on the routed D0 partition's views
# ----------------------------------------------------------------------------
# D0 keeps the C0 outline, so its bump supply points are C0's. They are
# written again from D0's plan into the same file, which must not change.

top-d0: c1-source
	$(D0_MAKE) top-final $(D0_PIPE_VARS) $(D0_TOP_VARS)
	$(D0_MAKE) $(D0_TOP_PICTURE)
	python3 flow/top/bump_sources.py $(BUILD)/dargaville_d0/plan.tcl $(C0_BUMPS)
	git diff --exit-code $(C0_BUMPS)

top-d0-%: c1-source FORCE
	$(D0_MAKE) top-$* $(D0_PIPE_VARS) $(D0_TOP_VARS)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Placement of each level with its spare cells marked, drawn by KLayout from
# the final DEF

D0_PIPE_PICTURE := doc/layout_telemetry_pipe_d0.png
D0_TOP_PICTURE  := doc/layout_dargaville_d0.png

$(D0_PIPE_PICTURE): $(BUILD)/telemetry_pipe_d0/final.def flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --lef $(CELL_LEFS) $(call macro_lef,fakeram_256x64) --out $@

$(D0_TOP_PICTURE): $(BUILD)/dargaville_d0/final.def flow/d0/spare_picture.py
	$(PYTHON_EXE) flow/d0/spare_picture.py --def $< --width 200 \
	  --lef $(CELL_LEFS) $(call macro_lef,fakeram7_128x64) $(BUILD)/telemetry_pipe_d0/telemetry_pipe.lef --out $@

pipe-d0-picture: $(D0_PIPE_PICTURE)
top-d0-picture: $(D0_TOP_PICTURE)

.PHONY: pipe-d0 top-d0 pipe-d0-picture top-d0-picture
