# ============================================================================
# handoff.mk
# Hand-off views of both revisions for chip integration
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CPUS    ?= 6-8
HANDOFF_THREADS ?= 3
HANDOFF_RUN      = taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# The routed databases of each revision, as the A0 flow, the B0 ECO, the C0
# and D0 flows and the C1 and D1 ECOs name their folders, its functional core
# period and its mode constraints. B0 is a timing ECO of A0 with the same
# ports, pins, outline, clock tree and grid, C0 the same design laid out
# afresh, C1 a functional ECO of C0 on C0's constraints, D0 a fresh layout
# with spare cells and D1 a metal-only ECO of D0, so every revision takes the
# same steps. The partition's views are written at the period and from the
# constraints of its own flow.

HANDOFF_NAME_a0        := A0
HANDOFF_PIPE_a0        ?= $(or $(PIPE_DIR),$(BUILD)/telemetry_pipe)
HANDOFF_TOP_a0         ?= $(or $(TOP_DIR),$(BUILD)/dargaville)
HANDOFF_PERIOD_a0      := 925.9
HANDOFF_TOP_PREFIX_a0  := constraints/dargaville
HANDOFF_PIPE_FUNC_a0   := constraints/telemetry_pipe_func.sdc
HANDOFF_PIPE_PERIOD_a0 := 925.9

HANDOFF_NAME_b0        := B0
HANDOFF_PIPE_b0        ?= $(or $(PIPE_B0_DIR),$(BUILD)/telemetry_pipe_b0)
HANDOFF_TOP_b0         ?= $(or $(TOP_B0_DIR),$(BUILD)/dargaville_b0)
HANDOFF_PERIOD_b0      := $(or $(B0_PERIOD),888.9)
HANDOFF_TOP_PREFIX_b0  := constraints/dargaville
HANDOFF_PIPE_FUNC_b0   := constraints/telemetry_pipe_func.sdc
HANDOFF_PIPE_PERIOD_b0 := 925.9

HANDOFF_NAME_c0        := C0
HANDOFF_PIPE_c0        ?= $(BUILD)/telemetry_pipe_c0
HANDOFF_TOP_c0         ?= $(BUILD)/dargaville_c0
HANDOFF_PERIOD_c0      := $(or $(C0_PERIOD),888.9)
HANDOFF_TOP_PREFIX_c0  := constraints/dargaville_c0
HANDOFF_PIPE_FUNC_c0   := constraints/telemetry_pipe_c0_func.sdc
HANDOFF_PIPE_PERIOD_c0 := $(or $(C0_PERIOD),888.9)

HANDOFF_NAME_c1        := C1
HANDOFF_PIPE_c1        ?= $(BUILD)/telemetry_pipe_c1
HANDOFF_TOP_c1         ?= $(BUILD)/dargaville_c1
HANDOFF_PERIOD_c1      := $(or $(C1_PERIOD),888.9)
HANDOFF_TOP_PREFIX_c1  := constraints/dargaville_c0
HANDOFF_PIPE_FUNC_c1   := constraints/telemetry_pipe_c0_func.sdc
HANDOFF_PIPE_PERIOD_c1 := $(or $(C1_PERIOD),888.9)

HANDOFF_NAME_d0        := D0
HANDOFF_PIPE_d0        ?= $(BUILD)/telemetry_pipe_d0
HANDOFF_TOP_d0         ?= $(BUILD)/dargaville_d0
HANDOFF_PERIOD_d0      := $(or $(D0_PERIOD),888.9)
HANDOFF_TOP_PREFIX_d0  := constraints/dargaville_c0
HANDOFF_PIPE_FUNC_d0   := constraints/telemetry_pipe_c0_func.sdc
HANDOFF_PIPE_PERIOD_d0 := $(or $(D0_PERIOD),888.9)

# D0 hands over the spare map of each level, which its spare check writes
# from the final layout
HANDOFF_EXTRA_d0 := telemetry_pipe_spares.csv dargaville_spares.csv

# D1 keeps D0's top constraints and has partition constraints of its own.
# Its spare maps list every spare of D0 as used, with its new function, or
# as free.
HANDOFF_NAME_d1        := D1
HANDOFF_PIPE_d1        ?= $(BUILD)/telemetry_pipe_d1
HANDOFF_TOP_d1         ?= $(BUILD)/dargaville_d1
HANDOFF_PERIOD_d1      := $(or $(D1_PERIOD),888.9)
HANDOFF_TOP_PREFIX_d1  := constraints/dargaville_c0
HANDOFF_PIPE_FUNC_d1   := constraints/telemetry_pipe_d1_func.sdc
HANDOFF_PIPE_PERIOD_d1 := $(or $(D1_PERIOD),888.9)
HANDOFF_EXTRA_d1       := telemetry_pipe_spares.csv dargaville_spares.csv

# E0 is laid out afresh with constraints of its own at both levels, and
# hands over the spare map of each level as D0 does
HANDOFF_NAME_e0        := E0
HANDOFF_PIPE_e0        ?= $(BUILD)/telemetry_pipe_e0
HANDOFF_TOP_e0         ?= $(BUILD)/dargaville_e0
HANDOFF_PERIOD_e0      := $(or $(E0_PERIOD),833.3)
HANDOFF_TOP_PREFIX_e0  := constraints/dargaville_e0
HANDOFF_PIPE_FUNC_e0   := constraints/telemetry_pipe_e0_func.sdc
HANDOFF_PIPE_PERIOD_e0 := $(or $(E0_PERIOD),833.3)
HANDOFF_EXTRA_e0       := telemetry_pipe_spares.csv dargaville_spares.csv

HANDOFF_PIPE_FILES := final.odb final.v
HANDOFF_TOP_FILES  := final.odb final.v final.gds

# ----------------------------------------------------------------------------
# Views and settings of every session
# ----------------------------------------------------------------------------

handoff_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYP_LIBS)))

HANDOFF_KIT_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
                  SLOW_LIBS='$(SLOW_LIBS)' TYP_LIBS='$(TYP_LIBS)' FAST_LIBS='$(FAST_LIBS)'

# $(1) revision
handoff_top_sdc  = $(HANDOFF_TOP_PREFIX_$(1))_func.sdc $(HANDOFF_TOP_PREFIX_$(1))_shift.sdc \
                   constraints/dargaville_common.sdc constraints/telemetry_pipe_common.sdc
handoff_pipe_sdc = $(HANDOFF_PIPE_FUNC_$(1)) constraints/telemetry_pipe_common.sdc

# Files of one revision's folder, beside MANIFEST.txt
HANDOFF_FILES := dargaville.gds dargaville.lef dargaville.v telemetry_pipe.v \
                 $(foreach corner,$(HANDOFF_CORNERS),dargaville_$(corner).lib) \
                 $(foreach level,dargaville telemetry_pipe,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
                 $(foreach mode,$(HANDOFF_MODES),dargaville_$(mode).sdc)

# ----------------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------------
# $(1) revision (a0, b0, c0, c1, d0, d1). Its databases are copied into the work folder at
# the start of each run, so that a rebuild of the flow meanwhile cannot mix
# two layouts. The stamp follows their content, and the views are made again
# only when it changed.

define handoff_rules
HANDOFF_WORK_$(1)    := $(HANDOFF_DIR)/work/$(1)
HANDOFF_OUT_$(1)     := $(HANDOFF_DIR)/$(1)
HANDOFF_SOURCES_$(1) := $(addprefix $(HANDOFF_PIPE_$(1))/,$(HANDOFF_PIPE_FILES)) \
                        $(addprefix $(HANDOFF_TOP_$(1))/,$(HANDOFF_TOP_FILES))
HANDOFF_COPIES_$(1)  := $(addprefix $(HANDOFF_DIR)/work/$(1)/pipe/,$(HANDOFF_PIPE_FILES)) \
                        $(addprefix $(HANDOFF_DIR)/work/$(1)/top/,$(HANDOFF_TOP_FILES))
HANDOFF_CHECKS_$(1)  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/$(1)/check_views_$(corner).log) \
                        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_DIR)/work/$(1)/check_flat_$(mode)_$(corner).log)) \
                        $(HANDOFF_DIR)/work/$(1)/check_gds.log

# Inputs
$$(HANDOFF_WORK_$(1))/inputs.stamp: FORCE
	@missing=0; \
	for source in $$(HANDOFF_SOURCES_$(1)); do \
	  test -f $$$$source || { echo "handoff-$(1): $$$$source does not exist"; missing=1; }; \
	done; \
	test $$$$missing -eq 0 || { echo "handoff-$(1): the $(HANDOFF_NAME_$(1)) databases are not built, so no $(HANDOFF_NAME_$(1)) views are written"; exit 1; }
	@mkdir -p $$(HANDOFF_WORK_$(1))/pipe $$(HANDOFF_WORK_$(1))/top $$(HANDOFF_OUT_$(1))
	@cp $$(addprefix $(HANDOFF_PIPE_$(1))/,$(HANDOFF_PIPE_FILES)) $$(HANDOFF_WORK_$(1))/pipe/
	@cp $$(addprefix $(HANDOFF_TOP_$(1))/,$(HANDOFF_TOP_FILES)) $$(HANDOFF_WORK_$(1))/top/
	@python3 flow/common/stamp.py $$@ $$(HANDOFF_COPIES_$(1)) -- $(HANDOFF_PERIOD_$(1))

# Parasitics of both levels and the top's abstract
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/telemetry_pipe_$(corner).spef) &: \
    $$(HANDOFF_WORK_$(1))/inputs.stamp flow/handoff/extract.tcl
	@echo "handoff-$(1), partition parasitics: $$(HANDOFF_WORK_$(1))/extract_pipe.log"
	@PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS)' HANDOFF_DB='$$(HANDOFF_WORK_$(1))/pipe/final.odb' \
	  HANDOFF_SPEF='$$(HANDOFF_OUT_$(1))/telemetry_pipe_CORNER.spef' HANDOFF_LEF= \
	  $$(HANDOFF_RUN) -log $$(HANDOFF_WORK_$(1))/extract_pipe.log flow/handoff/extract.tcl > /dev/null \
	  || { tail -20 $$(HANDOFF_WORK_$(1))/extract_pipe.log; exit 1; }

$(HANDOFF_DIR)/$(1)/dargaville.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/dargaville_$(corner).spef) &: \
    $$(HANDOFF_WORK_$(1))/inputs.stamp flow/handoff/extract.tcl
	@echo "handoff-$(1), top parasitics and abstract: $$(HANDOFF_WORK_$(1))/extract_top.log"
	@PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS)' HANDOFF_DB='$$(HANDOFF_WORK_$(1))/top/final.odb' \
	  HANDOFF_SPEF='$$(HANDOFF_OUT_$(1))/dargaville_CORNER.spef' HANDOFF_LEF='$$(HANDOFF_OUT_$(1))/dargaville.lef' \
	  $$(HANDOFF_RUN) -log $$(HANDOFF_WORK_$(1))/extract_top.log flow/handoff/extract.tcl > /dev/null \
	  || { tail -20 $$(HANDOFF_WORK_$(1))/extract_top.log; exit 1; }

# Partition views for the top's views, made by the partition's own script
# from this revision's database
$$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe.spef: $$(HANDOFF_OUT_$(1))/telemetry_pipe_slow.spef
	@cp $$< $$@

$$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_%.lib: $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe.spef \
    flow/pipe/views.tcl flow/pipe/corners.tcl $(call handoff_pipe_sdc,$(1))
	@echo "handoff-$(1), partition view $$*: $$(HANDOFF_WORK_$(1))/pipe/views_$$*.log"
	@$$(HANDOFF_KIT_ENV) PIPE_DIR='$$(HANDOFF_WORK_$(1))/pipe' BACKEND_CORNERS=$$* \
	  PIPE_PERIOD=$(HANDOFF_PIPE_PERIOD_$(1)) PIPE_FUNC_SDC=$(HANDOFF_PIPE_FUNC_$(1)) \
	  MACRO_LEFS='$$(call macro_lef,fakeram_256x64)' MACRO_LIBS='$$(call macro_liberty,fakeram_256x64)' \
	  $$(HANDOFF_RUN) -log $$(HANDOFF_WORK_$(1))/pipe/views_$$*.log flow/pipe/views.tcl > /dev/null \
	  || { tail -20 $$(HANDOFF_WORK_$(1))/pipe/views_$$*.log; exit 1; }

# Timing views of the top, one corner a session
$$(HANDOFF_OUT_$(1))/dargaville_%.lib: $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_%.lib \
    $$(HANDOFF_OUT_$(1))/dargaville_%.spef flow/handoff/top_view.tcl $(call handoff_top_sdc,$(1))
	@echo "handoff-$(1), top view $$*: $$(HANDOFF_WORK_$(1))/top_view_$$*.log"
	@$$(HANDOFF_KIT_ENV) HANDOFF_DB='$$(HANDOFF_WORK_$(1))/top/final.odb' HANDOFF_WORK='$$(HANDOFF_WORK_$(1))' \
	  HANDOFF_SPEF='$$(HANDOFF_OUT_$(1))/dargaville_$$*.spef' HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  HANDOFF_SDC_PREFIX=$(HANDOFF_TOP_PREFIX_$(1)) VIEW_LIBS='$$(call handoff_corner_libs,$$*)' \
	  MACRO_LIBS='$$(call macro_liberty,fakeram7_128x64) $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_$$*.lib' \
	  VIEW_LIBRARY=dargaville_$(1)_$$* VIEW_LIB='$$@' \
	  $$(HANDOFF_RUN) -log $$(HANDOFF_WORK_$(1))/top_view_$$*.log flow/handoff/top_view.tcl > /dev/null \
	  || { tail -20 $$(HANDOFF_WORK_$(1))/top_view_$$*.log; exit 1; }

# Constraints of each mode, with the tree built and the period resolved
$$(HANDOFF_OUT_$(1))/dargaville_%.sdc: \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/$(1)/pipe/telemetry_pipe_$(corner).lib $(HANDOFF_DIR)/$(1)/dargaville_$(corner).spef) \
    flow/handoff/write_sdc.tcl $(call handoff_top_sdc,$(1))
	@echo "handoff-$(1), constraints $$*: $$(HANDOFF_WORK_$(1))/sdc_$$*.log"
	@$$(HANDOFF_KIT_ENV) HANDOFF_DB='$$(HANDOFF_WORK_$(1))/top/final.odb' HANDOFF_MODE=$$* \
	  HANDOFF_SDC_PREFIX=$(HANDOFF_TOP_PREFIX_$(1)) \
	  HANDOFF_SPEF='$$(HANDOFF_OUT_$(1))/dargaville_CORNER.spef' HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  SLOW_VIEW_LIBS='$$(SLOW_LIBS) $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_slow.lib' \
	  TYPICAL_VIEW_LIBS='$$(TYP_LIBS) $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_typical.lib' \
	  FAST_VIEW_LIBS='$$(FAST_LIBS) $$(HANDOFF_WORK_$(1))/pipe/telemetry_pipe_fast.lib' \
	  MACRO_LIBS='$$(call macro_liberty,fakeram7_128x64 fakeram_256x64)' HANDOFF_OUT='$$@' \
	  $$(HANDOFF_RUN) -log $$(HANDOFF_WORK_$(1))/sdc_$$*.log flow/handoff/write_sdc.tcl > /dev/null \
	  || { tail -20 $$(HANDOFF_WORK_$(1))/sdc_$$*.log; exit 1; }

# Netlists and the merged GDS, as the flow wrote them
$$(HANDOFF_OUT_$(1))/dargaville.v: $$(HANDOFF_WORK_$(1))/inputs.stamp
	@cp $$(HANDOFF_WORK_$(1))/top/final.v $$@

$$(HANDOFF_OUT_$(1))/telemetry_pipe.v: $$(HANDOFF_WORK_$(1))/inputs.stamp
	@cp $$(HANDOFF_WORK_$(1))/pipe/final.v $$@

$$(HANDOFF_OUT_$(1))/dargaville.gds: $$(HANDOFF_WORK_$(1))/inputs.stamp
	@cp $$(HANDOFF_WORK_$(1))/top/final.gds $$@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/$(1)/pipe/telemetry_pipe_$(corner).lib)

# ----------------------------------------------------------------------------
# Read-back checks, each in a fresh session on the written files alone
# ----------------------------------------------------------------------------

$$(HANDOFF_WORK_$(1))/check_views_%.log: $$(HANDOFF_OUT_$(1))/dargaville.lef $$(HANDOFF_OUT_$(1))/dargaville_%.lib \
    $$(HANDOFF_OUT_$(1))/dargaville.v flow/handoff/check_views.tcl
	@TECH_LEF='$(TECH_LEF)' CHECK_CORNER=$$* HANDOFF_OUT='$$(HANDOFF_OUT_$(1))' HANDOFF_WORK='$$(HANDOFF_WORK_$(1))' \
	  HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  $$(HANDOFF_RUN) -log $$@.part flow/handoff/check_views.tcl > /dev/null \
	  || { tail -20 $$@.part; echo "handoff-$(1): the $$* abstract and view do not read back"; exit 1; }
	@mv $$@.part $$@
	@grep '^CHECK' $$@

$$(HANDOFF_WORK_$(1))/check_gds.log: $$(HANDOFF_OUT_$(1))/dargaville.gds $$(HANDOFF_OUT_$(1))/dargaville.lef flow/handoff/check_gds.py
	@taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) flow/handoff/check_gds.py $$(HANDOFF_OUT_$(1))/dargaville.gds \
	  $$(HANDOFF_OUT_$(1))/dargaville.lef > $$@.part 2>&1 \
	  || { cat $$@.part; echo "handoff-$(1): the GDS does not read back"; exit 1; }
	@mv $$@.part $$@
	@cat $$@

# ----------------------------------------------------------------------------
# List and target
# ----------------------------------------------------------------------------

$$(HANDOFF_OUT_$(1))/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES) $(HANDOFF_EXTRA_$(1))) $$(HANDOFF_CHECKS_$(1)) \
    flow/handoff/manifest.py
	@python3 flow/handoff/manifest.py $$(HANDOFF_OUT_$(1)) $(1) $(HANDOFF_PERIOD_$(1)) \
	  $$(join $$(addsuffix =,$$(HANDOFF_SOURCES_$(1))),$$(HANDOFF_COPIES_$(1))) -- $$(HANDOFF_CHECKS_$(1))

handoff-$(1): $$(HANDOFF_OUT_$(1))/MANIFEST.txt
	@cat $$<
.PHONY: handoff-$(1)
endef

# $(1) revision, $(2) mode, $(3) corner: both netlists, their parasitics
# and the written constraints in one session
define handoff_flat_check
$(HANDOFF_DIR)/work/$(1)/check_flat_$(2)_$(3).log: $(HANDOFF_DIR)/$(1)/dargaville.v $(HANDOFF_DIR)/$(1)/telemetry_pipe.v \
    $(HANDOFF_DIR)/$(1)/dargaville_$(3).spef $(HANDOFF_DIR)/$(1)/telemetry_pipe_$(3).spef \
    $(HANDOFF_DIR)/$(1)/dargaville_$(2).sdc flow/handoff/check_flat.tcl
	@echo "handoff-$(1), netlists read back, $(2) $(3): $$@"
	@CHECK_CORNER=$(3) CHECK_MODE=$(2) HANDOFF_OUT='$(HANDOFF_DIR)/$(1)' \
	  CORNER_LIBS='$$(call handoff_corner_libs,$(3))' MACRO_LIBS='$$(call macro_liberty,fakeram7_128x64 fakeram_256x64)' \
	  $$(HANDOFF_RUN) -log $$@.part flow/handoff/check_flat.tcl > /dev/null \
	  || { tail -20 $$@.part; echo "handoff-$(1): the netlists, parasitics or constraints do not read back"; exit 1; }
	@mv $$@.part $$@
	@grep '^CHECK' $$@
endef

$(foreach revision,a0 b0 c0 c1 d0 d1 e0,$(eval $(call handoff_rules,$(revision))))
$(foreach revision,a0 b0 c0 c1 d0 d1 e0,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
  $(eval $(call handoff_flat_check,$(revision),$(mode),$(corner))))))

# Spare maps of a revision with spares, from the final layouts. D1's give
# each spare's status, used or free.
define handoff_spare_maps
$(HANDOFF_DIR)/$(1)/telemetry_pipe_spares.csv: $(HANDOFF_DIR)/work/$(1)/inputs.stamp
	@test -f $(HANDOFF_PIPE_$(1))/spare_map.csv || { echo "handoff-$(1): no spare map, run make check-spares CHECKS_REVISION=$(1)"; exit 1; }
	@cp $(HANDOFF_PIPE_$(1))/spare_map.csv $$@

$(HANDOFF_DIR)/$(1)/dargaville_spares.csv: $(HANDOFF_DIR)/work/$(1)/inputs.stamp
	@test -f $(HANDOFF_TOP_$(1))/spare_map.csv || { echo "handoff-$(1): no spare map, run make check-spares CHECKS_REVISION=$(1)"; exit 1; }
	@cp $(HANDOFF_TOP_$(1))/spare_map.csv $$@
endef
$(foreach revision,d0 d1 e0,$(eval $(call handoff_spare_maps,$(revision))))

handoff: handoff-a0 handoff-b0
.PHONY: handoff
