# ============================================================================
# telemetry_pipe_d0.mk
# Settings of the D0 partition
# ============================================================================

D0_PERIOD := 888.9

# C0's outline, constraints and settings, the C1 function, the spares, soft
# blockages at the mouths of the SRAM channels, and hold repaired once more
# on the routed wires, to the margin of the earlier stages
D0_PIPE_VARS := PIPE_LEVEL=telemetry_pipe_d0 \
                PIPE_DESIGN=designs/telemetry_pipe_d0.json \
                PIPE_PERIOD=$(D0_PERIOD) \
                PIPE_FUNC_SDC=constraints/telemetry_pipe_c0_func.sdc \
                PIPE_SHIFT_SDC=constraints/telemetry_pipe_c0_shift.sdc \
                PIPE_UTILIZATION=0.54 \
                PIPE_PLAN_ARGS='--core $(C0_PIPE_CORE)' \
                PIPE_SPARE_SETTINGS=flow/d0/spares_pipe.tcl \
                PIPE_SPARE_CELLS='spare_*' \
                PIPE_PLACE_SETTINGS=flow/d0/place_pipe.tcl \
                PIPE_ECO_HOLD_MARGIN=10 \
                PIPE_EARLY_OUT=$(BUILD)/signoff-early-pipe-d0
