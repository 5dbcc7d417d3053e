# ============================================================================
# asap7.mk
# Kit views shared by every level
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# $(1) flavour (LVT, RVT, SLVT), $(2) corner (SS, TT, FF)
kit_liberty = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# LVT comes first, so flops and clock buffers take it
FLAVOURS  := LVT RVT SLVT
SLOW_LIBS := $(foreach flavour,$(FLAVOURS),$(call kit_liberty,$(flavour),SS))
TYP_LIBS  := $(foreach flavour,$(FLAVOURS),$(call kit_liberty,$(flavour),TT))
FAST_LIBS := $(foreach flavour,$(FLAVOURS),$(call kit_liberty,$(flavour),FF))

# Macros have one typical view, used at every corner
macro_liberty = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lef     = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------

# Flops without a scan twin (DFFHQx4 and the falling-edge DFFLQx4), flops
# with asynchronous controls, latches and the stand-alone scan flops, which
# only the scan swap places. Clock gates come from the RTL wrapper alone.
# Flops are LVT only, so every register starts fast and the swap keeps it.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                  *x1p*_ASAP7* *xp*_ASAP7*
