# ============================================================================
# telemetry_pipe_e0.mk
# Settings of the E0 partition
# ============================================================================

E0_PERIOD := 833.3

# C0's outline and settings, D0's pins, floorplan and soft blockages at the
# SRAM channel mouths, the D1 function with the metric bank's mend, E0's
# own constraints and spare grid, hold repaired only at the endpoints that
# miss the margin, once more on the routed wires
E0_PIPE_VARS := PIPE_LEVEL=telemetry_pipe_e0 \
                PIPE_DESIGN=designs/telemetry_pipe_e0.json \
                PIPE_PERIOD=$(E0_PERIOD) \
                PIPE_FUNC_SDC=constraints/telemetry_pipe_e0_func.sdc \
                PIPE_SHIFT_SDC=constraints/telemetry_pipe_e0_shift.sdc \
                PIPE_UTILIZATION=0.54 \
                PIPE_PLAN_ARGS='--core $(C0_PIPE_CORE)' \
                PIPE_SPARE_SETTINGS=flow/e0/spares_pipe.tcl \
                PIPE_SPARE_CELLS='spare_*' \
                PIPE_PLACE_SETTINGS=flow/d0/place_pipe.tcl \
                PIPE_ROUTE_SETTINGS=flow/e0/route_pipe.tcl \
                PIPE_ECO_HOLD_MARGIN=10 \
                PIPE_HOLD_MISSED_ONLY=1 \
                PIPE_EARLY_OUT=$(BUILD)/signoff-early-pipe-e0
