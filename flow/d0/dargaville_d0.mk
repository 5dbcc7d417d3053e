# ============================================================================
# dargaville_d0.mk
# Settings of the D0 top
# ============================================================================

# C0's outline, regions, pins and constraints. The partitions' clock pins
# are not evened out against each other, as in C0, but judged against the
# top's register mean: each partition's registers must be clocked 12 ps
# before it at the fast corner, the least that A0's partitions had, since
# below that the router's hold repair pads the pipe input paths. The lead
# moves the registers' mean of the flat design earlier, and with it the
# required time of the top's outputs, so each chain of the top's own flops
# ends at the flop nearest its scan output port.
D0_TOP_VARS := TOP_LEVEL=dargaville_d0 \
               TOP_DESIGN=designs/dargaville_d0.json \
               TOP_PERIOD=$(D0_PERIOD) \
               TOP_FUNC_SDC=constraints/dargaville_c0_func.sdc \
               TOP_SHIFT_SDC=constraints/dargaville_c0_shift.sdc \
               TOP_PLAN_ARGS='--east-region $(C0_EAST_REGION) --control-height $(C0_CONTROL_HEIGHT) --scan-under-partitions' \
               TOP_PARTITION_CLOCK_LEAD=12 \
               TOP_SPARE_SETTINGS=flow/d0/spares_top.tcl \
               TOP_SPARE_CELLS='spare_*' \
               TOP_SCAN_END_NEAR_PORT=1 \
               PIPE_STAGE=routed
