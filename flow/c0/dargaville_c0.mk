# ============================================================================
# dargaville_c0.mk
# Period, constraints and outline of the C0 top
# ============================================================================

# Width of the top's own region east of the partitions and height of its
# control region at the north end, derived in the specification from the
# fences' cell area, the source buses' track use and the shard SRAM. The
# scan pins stand under the partitions' own, so that the chains of u_pipe0
# run straight down the column to the south edge, and the partitions' clock
# pins are evened out after the tree, since a late u_pipe0 alone broke flat
# timing at 888.9 ps.
C0_EAST_REGION    := 28.0
C0_CONTROL_HEIGHT := 36.0

C0_TOP_VARS := TOP_LEVEL=dargaville_c0 \
               TOP_DESIGN=designs/dargaville_c0.json \
               TOP_PERIOD=$(C0_PERIOD) \
               TOP_FUNC_SDC=constraints/dargaville_c0_func.sdc \
               TOP_SHIFT_SDC=constraints/dargaville_c0_shift.sdc \
               TOP_PLAN_ARGS='--east-region $(C0_EAST_REGION) --control-height $(C0_CONTROL_HEIGHT) --scan-under-partitions' \
               TOP_BALANCE_PARTITIONS=1 \
               TOP_PICTURE=doc/layout_dargaville_c0.png \
               PIPE_STAGE=routed
