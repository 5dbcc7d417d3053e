# ============================================================================
# c0.mk
# C0 die-shrink derivative of both levels
# ============================================================================
# C0 is the frozen RTL laid out afresh at 888.9 ps on its own outlines. It
# runs the A0 flow with the settings of the two files below, into
# build/telemetry_pipe_c0 and build/dargaville_c0.

include flow/c0/telemetry_pipe_c0.mk
include flow/c0/dargaville_c0.mk

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# make pipe-c0-STAGE runs the partition's STAGE (place, cts, groute, route,
# final, views, picture, early, signoff) with C0's settings

C0_MAKE = $(MAKE) --no-print-directory

pipe-c0:
	$(C0_MAKE) pipe-final pipe-views pipe-picture $(C0_PIPE_VARS)

pipe-c0-%: FORCE
	$(C0_MAKE) pipe-$* $(C0_PIPE_VARS)

equiv-c0: FORCE
	$(C0_MAKE) equiv-telemetry_pipe_c0 $(C0_PIPE_VARS)

# ----------------------------------------------------------------------------
# Top, on the routed C0 partition's views
# ----------------------------------------------------------------------------

# The top's bump supply points for sign-off follow its outline, so they are
# written again from its plan with every build; the committed file must not
# change
C0_BUMPS := signoff/dargaville_c0_bumps.toml

top-c0:
	$(C0_MAKE) top-final top-picture $(C0_PIPE_VARS) $(C0_TOP_VARS)
	python3 flow/top/bump_sources.py $(BUILD)/dargaville_c0/plan.tcl $(C0_BUMPS)

top-c0-%: FORCE
	$(C0_MAKE) top-$* $(C0_PIPE_VARS) $(C0_TOP_VARS)

.PHONY: pipe-c0 top-c0 equiv-c0
