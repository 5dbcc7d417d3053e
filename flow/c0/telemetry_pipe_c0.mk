# ============================================================================
# telemetry_pipe_c0.mk
# Period, constraints and outline of the C0 partition
# ============================================================================

C0_PERIOD := 888.9

# Core of 109.08 by 112.32 um: the A0 height, and the width that gives 54%
# after routing on the measured cell and macro area, in whole tens of
# sites. The specification derives it.
C0_PIPE_CORE := 109.08 112.32

C0_PIPE_VARS := PIPE_LEVEL=telemetry_pipe_c0 \
                PIPE_DESIGN=designs/telemetry_pipe_c0.json \
                PIPE_PERIOD=$(C0_PERIOD) \
                PIPE_FUNC_SDC=constraints/telemetry_pipe_c0_func.sdc \
                PIPE_SHIFT_SDC=constraints/telemetry_pipe_c0_shift.sdc \
                PIPE_UTILIZATION=0.54 \
                PIPE_PLAN_ARGS='--core $(C0_PIPE_CORE)' \
                PIPE_PICTURE=doc/layout_telemetry_pipe_c0.png \
                PIPE_EARLY_OUT=$(BUILD)/signoff-early-pipe-c0
