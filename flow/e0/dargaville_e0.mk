# ============================================================================
# dargaville_e0.mk
# Settings of the E0 top
# ============================================================================

# C0's outline, regions and pins, D0's clock plan (each partition's registers
# clocked before the top's register mean at the fast corner by a chain from
# the tree, chains of the top's own flops ending near their scan output
# ports), E0's own constraints and spare columns. The clock tree stage's
# estimate of the lead read 9.5 to 18.9 ps below flat timing on E0's
# layouts, so its target of 2 ps aims at the plan's 12 ps in flat timing.
E0_TOP_PARTITION_CLOCK_LEAD := 2

E0_TOP_VARS := TOP_LEVEL=dargaville_e0 \
               TOP_DESIGN=designs/dargaville_e0.json \
               TOP_PERIOD=$(E0_PERIOD) \
               TOP_FUNC_SDC=constraints/dargaville_e0_func.sdc \
               TOP_SHIFT_SDC=constraints/dargaville_e0_shift.sdc \
               TOP_PLAN_ARGS='--east-region $(C0_EAST_REGION) --control-height $(C0_CONTROL_HEIGHT) --scan-under-partitions' \
               TOP_PARTITION_CLOCK_LEAD=$(E0_TOP_PARTITION_CLOCK_LEAD) \
               TOP_SPARE_SETTINGS=flow/e0/spares_top.tcl \
               TOP_SPARE_CELLS='spare_*' \
               TOP_SCAN_END_NEAR_PORT=1 \
               PIPE_STAGE=routed
