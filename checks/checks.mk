# ============================================================================
# checks.mk
# The project's own checks beside sign-off
# ============================================================================

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# CHECKS_REVISION=b0 checks the B0 ECO's results of both levels at the B0
# period, c0 the C0 layouts, c1 the C1 ECO's results, d0 the D0 layouts and
# d1 the D1 ECO's results at theirs, each in a folder of its own. C1 keeps
# C0's constraints and pins, and reads its own patched RTL and design
# description. D0 reads the same RTL on C0's constraints, and its layouts
# hold spare cells. D1 is D0's layouts with spares connected in metal alone:
# it reads its own patched RTL and partition constraints, keeps C0's at the
# top, and is compared with the D0 layouts as its base. E0 is the D1
# function laid out afresh at 833.3 ps with constraints of its own at both
# levels, spares on a finer grid, and D0's pins and outlines.
CHECKS_REVISION  ?= a0
CHECK_SDC_PREFIX := constraints/dargaville
CHECK_DESIGN     := design.json
CHECK_RTL        :=
ifeq ($(CHECKS_REVISION),b0)
CHECK_PIPE   := telemetry_pipe_b0
CHECK_TOP    := dargaville_b0
CHECKS_DIR   := $(BUILD)/checks/b0
CHECK_PERIOD  = $(B0_PERIOD)
else ifeq ($(CHECKS_REVISION),c0)
CHECK_PIPE       := telemetry_pipe_c0
CHECK_TOP        := dargaville_c0
CHECKS_DIR       := $(BUILD)/checks/c0
CHECK_PERIOD      = $(C0_PERIOD)
CHECK_SDC_PREFIX := constraints/dargaville_c0
PIPE_LEF         ?= $(BUILD)/telemetry_pipe_c0/telemetry_pipe_placed.lef
else ifeq ($(CHECKS_REVISION),c1)
CHECK_PIPE       := telemetry_pipe_c1
CHECK_TOP        := dargaville_c1
CHECKS_DIR       := $(BUILD)/checks/c1
CHECK_PERIOD      = $(C1_PERIOD)
CHECK_SDC_PREFIX := constraints/dargaville_c0
CHECK_DESIGN     := designs/dargaville_c1.json
CHECK_RTL        := $(shell python3 flow/common/design_files.py $(CHECK_DESIGN) files)
PIPE_LEF         ?= $(BUILD)/telemetry_pipe_c1/telemetry_pipe.lef
else ifeq ($(CHECKS_REVISION),d0)
CHECK_PIPE       := telemetry_pipe_d0
CHECK_TOP        := dargaville_d0
CHECKS_DIR       := $(BUILD)/checks/d0
CHECK_PERIOD      = $(D0_PERIOD)
CHECK_SDC_PREFIX := constraints/dargaville_c0
CHECK_DESIGN     := designs/dargaville_d0.json
CHECK_RTL        := $(shell python3 flow/common/design_files.py $(CHECK_DESIGN) files)
PIPE_LEF         ?= $(BUILD)/telemetry_pipe_d0/telemetry_pipe.lef
else ifeq ($(CHECKS_REVISION),d1)
CHECK_PIPE            := telemetry_pipe_d1
CHECK_TOP             := dargaville_d1
CHECKS_DIR            := $(BUILD)/checks/d1
CHECK_PERIOD           = $(D1_PERIOD)
CHECK_SDC_PREFIX      := constraints/dargaville_c0
CHECK_PIPE_SDC_PREFIX := constraints/telemetry_pipe_d1
CHECK_DESIGN          := designs/dargaville_d1.json
CHECK_RTL             := $(shell python3 flow/common/design_files.py $(CHECK_DESIGN) files)
PIPE_LEF              ?= $(BUILD)/telemetry_pipe_d1/telemetry_pipe.lef
CHECK_BASE_PIPE_DIR    = $(or $(D1_PIPE_START),$(BUILD)/telemetry_pipe_d0)
CHECK_BASE_TOP_DIR     = $(or $(D1_TOP_START),$(BUILD)/dargaville_d0)
else ifeq ($(CHECKS_REVISION),e0)
CHECK_PIPE            := telemetry_pipe_e0
CHECK_TOP             := dargaville_e0
CHECKS_DIR            := $(BUILD)/checks/e0
CHECK_PERIOD           = $(E0_PERIOD)
CHECK_SDC_PREFIX      := constraints/dargaville_e0
CHECK_PIPE_SDC_PREFIX := constraints/telemetry_pipe_e0
CHECK_DESIGN          := designs/dargaville_e0.json
CHECK_RTL             := $(shell python3 flow/common/design_files.py $(CHECK_DESIGN) files)
PIPE_LEF              ?= $(BUILD)/telemetry_pipe_e0/telemetry_pipe.lef
CHECK_PINS_PIPE_BASE  ?= $(BUILD)/telemetry_pipe_d0
CHECK_PINS_TOP_BASE   ?= $(BUILD)/dargaville_d0
CHECK_SLVT_RULE       := E0 20
CHECK_SLVT_BINDING    := 1
CHECK_SPARE_REACH     := 15
CHECK_BUDGET_MARGIN   := 0
else
CHECK_PIPE   := telemetry_pipe
CHECK_TOP    := dargaville
CHECKS_DIR   := $(BUILD)/checks
CHECK_PERIOD := 925.9
endif

# The netlist benches run at the revision's own period
CHECK_BENCH_PERIOD = $(shell awk 'BEGIN { print $(CHECK_PERIOD) / 1000 }')

# Each level is checked on its final netlist once layout writes one, and on
# the placed netlist until then
level_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/placed.v)
PIPE_NETLIST := $(call level_netlist,$(CHECK_PIPE))
TOP_NETLIST  := $(call level_netlist,$(CHECK_TOP))

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR := $(CHECKS_DIR)/scan

check-scan:
	@mkdir -p $(SCAN_DIR)
	@test -f $(PIPE_NETLIST) || { echo "FAIL check-scan: no netlist $(PIPE_NETLIST)"; exit 1; }
	@test -f $(TOP_NETLIST) || { echo "FAIL check-scan: no netlist $(TOP_NETLIST)"; exit 1; }
	@python3 checks/scan_chains.py trace telemetry_pipe $(SCAN_DIR)/telemetry_pipe.json \
	  $(PIPE_NETLIST) > $(SCAN_DIR)/telemetry_pipe_chains.txt
	@python3 checks/scan_chains.py trace dargaville $(SCAN_DIR)/dargaville.json $(TOP_NETLIST) \
	  --partition telemetry_pipe=$(SCAN_DIR)/telemetry_pipe.json > $(SCAN_DIR)/dargaville_chains.txt
	@cat $(SCAN_DIR)/telemetry_pipe_chains.txt $(SCAN_DIR)/dargaville_chains.txt
	@python3 checks/scan_chains.py bench $(SCAN_DIR)/telemetry_pipe.json $(SCAN_DIR)/telemetry_pipe_tb.sv
	@python3 checks/scan_chains.py bench $(SCAN_DIR)/dargaville.json $(SCAN_DIR)/dargaville_tb.sv
	@python3 checks/kit_netlist.py $(SCAN_DIR)/pipe $(SCAN_DIR)/telemetry_pipe.f $(CELL_MODELS) \
	  -- $(PIPE_NETLIST) -- tb/models/fakeram_256x64.sv $(SCAN_DIR)/telemetry_pipe_tb.sv > /dev/null
	@python3 checks/kit_netlist.py $(SCAN_DIR)/top $(SCAN_DIR)/dargaville.f $(CELL_MODELS) \
	  -- $(PIPE_NETLIST) $(TOP_NETLIST) -- tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
	  $(SCAN_DIR)/dargaville_tb.sv > /dev/null
	@$(SIM_RUN) --netlist --timeout 1800 scan_tb $(SCAN_DIR)/telemetry_pipe.f $(SCAN_DIR)/telemetry_pipe_sim.log \
	  || { tail -5 $(SCAN_DIR)/telemetry_pipe_sim.log; echo "FAIL check-scan: telemetry_pipe shift run"; exit 1; }
	@$(SIM_RUN) --netlist --timeout 1800 scan_tb $(SCAN_DIR)/dargaville.f $(SCAN_DIR)/dargaville_sim.log \
	  || { tail -5 $(SCAN_DIR)/dargaville_sim.log; echo "FAIL check-scan: dargaville shift run"; exit 1; }
	@python3 checks/scan_chains.py judge $(SCAN_DIR)/telemetry_pipe.json $(SCAN_DIR)/telemetry_pipe_sim.log \
	  $(SCAN_DIR)/dargaville.json $(SCAN_DIR)/dargaville_sim.log

.PHONY: check-scan

# ----------------------------------------------------------------------------
# Four-state run of the top's RTL from an unknown start
# ----------------------------------------------------------------------------

XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_SEED ?= 1

# The clock gate wrapper instantiates the kit's gate cell
XPROP_SOURCES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) \
                $(shell python3 flow/common/design_files.py $(CHECK_DESIGN) files) \
                tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv checks/xprop_tb.sv

# The C1 and D1 RTL are patched copies that make writes
check-xprop: $(CHECK_RTL)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_SOURCES) > $(XPROP_DIR)/sources.f
	@$(SIM_RUN) --seed $(XPROP_SEED) --timeout 600 xprop_tb $(XPROP_DIR)/sources.f $(XPROP_DIR)/sim.log \
	  || { tail -5 $(XPROP_DIR)/sim.log; echo "FAIL check-xprop: the run stopped"; exit 1; }
	@python3 checks/xprop_verdict.py $(XPROP_DIR)/sim.log

.PHONY: check-xprop

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

level_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)
PIPE_DEF ?= $(call level_def,$(CHECK_PIPE))
TOP_DEF  ?= $(call level_def,$(CHECK_TOP))
PIPE_LEF ?= $(BUILD)/telemetry_pipe/telemetry_pipe_placed.lef

# Partition utilization band around the planned 54%, derived in checks/README.rst
UTILIZATION_BELOW := 1.0
UTILIZATION_ABOVE := 3.5

# Every revision reports its SLVT share against A0's planned 20% as well as
# the specification's 32%. E0 plans 20% itself and fails above it.
CHECK_SLVT_RULE ?= A0 20
SLVT_OPTIONS    := --slvt-max 32 --slvt-rule $(CHECK_SLVT_RULE) $(if $(CHECK_SLVT_BINDING),--slvt-rule-binding)

check-targets:
	@python3 checks/targets.py --pipe-def $(PIPE_DEF) --top-def $(TOP_DEF) \
	  --lef $(CELL_LEFS) $(call macro_lef,fakeram_256x64 fakeram7_128x64) $(PIPE_LEF) \
	  --sdc $(wildcard constraints/*.sdc) --utilization 54 \
	  --below $(UTILIZATION_BELOW) --above $(UTILIZATION_ABOVE) $(SLVT_OPTIONS) --channel-max 12

.PHONY: check-targets

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MACRO_LIBS := $(call macro_liberty,fakeram_256x64 fakeram7_128x64)
FLAT_MACRO_LEFS := $(call macro_lef,fakeram_256x64 fakeram7_128x64)
# The routed partition's views once they exist, else the placed ones
PIPE_VIEW_PREFIX ?= $(if $(wildcard $(BUILD)/$(CHECK_PIPE)/telemetry_pipe_slow.lib),$(BUILD)/$(CHECK_PIPE)/telemetry_pipe,$(BUILD)/dargaville/partition/telemetry_pipe)

corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

# Final netlists need the parasitics that sign-off extracts for each corner,
# or a SPEF that layout writes. Placed netlists get an estimate from
# placement, with ideal clocks.
sign_off_corner = $(if $(filter slow,$(1)),SS,FF)
final_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(call sign_off_corner,$(2)).spef \
                                    $(BUILD)/$(1)/final_$(2).spef $(BUILD)/$(1)/final.spef))
flat_spef  = $(if $(filter %/final.v,$(3)),$(call final_spef,$(1),$(2)),$(FLAT_DIR)/$(1)_placed.spef)

# PIPE_SPEF and TOP_SPEF, when given, replace both corners' parasitics
pipe_spef = $(or $(PIPE_SPEF),$(call flat_spef,$(CHECK_PIPE),$(1),$(PIPE_NETLIST)))
top_spef  = $(or $(TOP_SPEF),$(call flat_spef,$(CHECK_TOP),$(1),$(TOP_NETLIST)))
FLAT_CLOCKS = $(if $(filter %/final.v,$(TOP_NETLIST)),propagated,ideal)

# The kit has one set of layer RC values, so one estimate serves both corners
$(FLAT_DIR)/%_placed.spef: FORCE
	@mkdir -p $(FLAT_DIR)
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(FLAT_MACRO_LEFS) $(PIPE_LEF)' \
	  CORNER_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(FLAT_MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	  LEVEL_DEF='$(BUILD)/$*/placed.def' LEVEL_SPEF='$@' \
	    $(PNR_RUN) -log $(FLAT_DIR)/$*_spef.log checks/estimate_spef.tcl > /dev/null \
	  || { tail -5 $(FLAT_DIR)/$*_spef.log; echo "FAIL check-flat-timing: parasitic estimate of $*"; exit 1; }

# $(1) corner, $(2) view: netlist (flat) or liberty (the top's own figures)
define flat_session
$(FLAT_DIR)/$(1)_$(2).log: FORCE $(call pipe_spef,$(1)) $(call top_spef,$(1))
	@test -n '$(call pipe_spef,$(1))' -a -n '$(call top_spef,$(1))' \
	  || { echo "FAIL check-flat-timing: a final netlist without its $(1) parasitics"; exit 1; }
	@echo "flat timing, $(1) $(2): $$@"
	@FLAT_CORNER=$(1) FLAT_VIEW=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PERIOD=$$(CHECK_PERIOD) \
	  FLAT_SDC_PREFIX=$(CHECK_SDC_PREFIX) \
	  CORNER_LIBS='$(call corner_libs,$(1))' MACRO_LIBS='$(FLAT_MACRO_LIBS)' \
	  PIPE_NETLIST='$(PIPE_NETLIST)' TOP_NETLIST='$(TOP_NETLIST)' \
	  PIPE_VIEW='$(PIPE_VIEW_PREFIX)_$(1).lib' \
	  PIPE_SPEF='$(call pipe_spef,$(1))' TOP_SPEF='$(call top_spef,$(1))' \
	    timeout 3600 $(PNR_RUN) -log $$@ checks/flat_timing.tcl > /dev/null \
	  || { tail -5 $$@; echo "FAIL check-flat-timing: the $(1) $(2) session stopped"; exit 1; }
endef
$(foreach corner,slow fast,$(foreach view,netlist liberty,$(eval $(call flat_session,$(corner),$(view)))))

FLAT_LOGS := $(foreach corner,slow fast,$(foreach view,netlist liberty,$(FLAT_DIR)/$(corner)_$(view).log))

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for log in $(FLAT_LOGS); do $(MAKE) -s $$log || exit 1; done
	@python3 checks/flat_verdict.py $(FLAT_CLOCKS) $(FLAT_LOGS)

.PHONY: check-flat-timing

# ----------------------------------------------------------------------------
# Pipe input budget
# ----------------------------------------------------------------------------
# A report: the four terms of the partition's pipe input delay, measured on
# the final netlists of both levels at the slow corner. The
# partition's constraints follow the top's name unless the revision has its
# own (D1, E0). A revision with a budget margin (E0) fails where the
# partition's pipe_input_delay less an instance's worst effective delay is
# below it.

BUDGET_DIR := $(CHECKS_DIR)/budget

report-pipe-budget:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/pipe_budget.log $(BUDGET_DIR)/pipe_budget.txt
	@test -n '$(call pipe_spef,slow)' -a -n '$(call top_spef,slow)' \
	  || { echo "FAIL report-pipe-budget: no slow-corner parasitics for $(PIPE_NETLIST) and $(TOP_NETLIST)" \
	       "(sign-off writes $(BUILD)/signoff/LEVEL/parasitics/SS.spef)"; exit 1; }
	@FLAT_CORNER=slow FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PERIOD=$(CHECK_PERIOD) \
	  FLAT_SDC_PREFIX=$(CHECK_SDC_PREFIX)$(if $(CHECK_PIPE_SDC_PREFIX), PIPE_SDC_PREFIX=$(CHECK_PIPE_SDC_PREFIX)) \
	  $(if $(CHECK_BUDGET_MARGIN),BUDGET_MARGIN=$(CHECK_BUDGET_MARGIN)) \
	  CORNER_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(FLAT_MACRO_LIBS)' \
	  PIPE_NETLIST='$(PIPE_NETLIST)' TOP_NETLIST='$(TOP_NETLIST)' \
	  PIPE_SPEF='$(call pipe_spef,slow)' TOP_SPEF='$(call top_spef,slow)' \
	    timeout 1800 $(PNR_RUN) -log $(BUDGET_DIR)/pipe_budget.log checks/pipe_budget.tcl > /dev/null; \
	status=$$?; \
	sed -n -E 's/^BUDGET ?//p' $(BUDGET_DIR)/pipe_budget.log | tee $(BUDGET_DIR)/pipe_budget.txt; \
	grep -E "^(PASS|FAIL) report-pipe-budget" $(BUDGET_DIR)/pipe_budget.log \
	  || { test $$status -eq 0 || { tail -5 $(BUDGET_DIR)/pipe_budget.log; \
	       echo "FAIL report-pipe-budget: the session stopped"; }; }; \
	exit $$status

.PHONY: report-pipe-budget

# ----------------------------------------------------------------------------
# Partition timing views
# ----------------------------------------------------------------------------
# A report, not a check: the worst slack of each port group of the
# partition on its final netlist with sign-off's extracted wires, beside the
# same through its own Liberty view, setup at the slow corner and hold at
# the fast one. It fails only on a missing or unreadable input.

VIEWS_DIR      ?= $(CHECKS_DIR)/views
VIEWS_PIPE_DIR ?= $(BUILD)/$(CHECK_PIPE)
VIEWS_SPEF_DIR ?= $(BUILD)/signoff/$(CHECK_PIPE)/parasitics
VIEWS_SDC      ?= $(or $(CHECK_PIPE_SDC_PREFIX),$(subst dargaville,telemetry_pipe,$(CHECK_SDC_PREFIX)))_func.sdc

view_spef = $(VIEWS_SPEF_DIR)/$(call sign_off_corner,$(1)).spef

# $(1) corner, $(2) netlist or view
define view_session
@VIEW_MODE=$(2) VIEW_CORNER=$(1) VIEW_PERIOD=$(CHECK_PERIOD) VIEW_SDC=$(VIEWS_SDC) \
	  CORNER_LIBS='$(call corner_libs,$(1))' MACRO_LIBS='$(call macro_liberty,fakeram_256x64)' \
	  PIPE_NETLIST=$(VIEWS_PIPE_DIR)/final.v PIPE_SPEF=$(call view_spef,$(1)) \
	  PIPE_VIEW=$(VIEWS_PIPE_DIR)/telemetry_pipe_$(1).lib VIEW_WRAPPER=$(VIEWS_DIR)/wrapper_$(1).v \
	  VIEW_TABLE=$(VIEWS_DIR)/$(1)_$(2).tsv \
	    timeout 1800 $(PNR_RUN) -log $(VIEWS_DIR)/$(1)_$(2).log checks/view_timing.tcl > /dev/null \
	  || { grep "^FAIL" $(VIEWS_DIR)/$(1)_$(2).log || { tail -5 $(VIEWS_DIR)/$(1)_$(2).log; \
	       echo "FAIL report-view-timing: the $(1) $(2) session stopped"; }; exit 1; }

endef

report-view-timing:
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/*_netlist.* $(VIEWS_DIR)/*_view.* $(VIEWS_DIR)/view_timing.txt
	@for file in $(VIEWS_PIPE_DIR)/final.v $(VIEWS_PIPE_DIR)/telemetry_pipe_slow.lib \
	             $(VIEWS_PIPE_DIR)/telemetry_pipe_fast.lib $(VIEWS_SDC); do \
	  test -f $$file || { echo "FAIL report-view-timing: no file $$file"; exit 1; }; \
	done
	@for file in $(call view_spef,slow) $(call view_spef,fast); do \
	  test -f $$file || { echo "FAIL report-view-timing: no sign-off parasitics $$file" \
	    "(sign-off writes $(BUILD)/signoff/LEVEL/parasitics/SS.spef and FF.spef)"; exit 1; }; \
	done
	$(foreach corner,slow fast,$(foreach mode,netlist view,$(call view_session,$(corner),$(mode))))
	@python3 checks/view_table.py $(CHECK_PIPE) $(VIEWS_DIR) > $(VIEWS_DIR)/view_timing.txt; \
	status=$$?; cat $(VIEWS_DIR)/view_timing.txt; exit $$status

.PHONY: report-view-timing

# ----------------------------------------------------------------------------
# Sustained workload on the netlists of both levels
# ----------------------------------------------------------------------------

WORKLOAD_DIR     := $(CHECKS_DIR)/workload
WORKLOAD_TIMEOUT ?= 3600

BENCH_PERIOD_PLUSARG = +period_ns=$(CHECK_BENCH_PERIOD)
BENCH_PERIOD_NOTE    = at $(CHECK_PERIOD) ps

# Final netlists once both levels have one, synthesized ones until then
WORKLOAD_STAGE ?= $(if $(and $(wildcard $(BUILD)/$(CHECK_PIPE)/final.v),$(wildcard $(BUILD)/$(CHECK_TOP)/final.v)),final,synth)
WORKLOAD_NETLISTS := $(BUILD)/$(CHECK_PIPE)/$(WORKLOAD_STAGE).v $(BUILD)/$(CHECK_TOP)/$(WORKLOAD_STAGE).v
WORKLOAD_RUN_DIR  := $(WORKLOAD_DIR)/$(WORKLOAD_STAGE)
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['bench']['files']))")
# A patched bench replaces the released file of its name
BENCH_SOURCES := $(filter-out $(addprefix tb/,$(notdir $(BENCH_FILES))),$(wildcard tb/*_pkg.sv)) $(BENCH_FILES)

# The netlists run in the four-state simulator. Verilator reorders the kit's
# flop primitives against clocks that leave a clock gate, so a flop behind a
# gate takes the value that its driver loaded on the same edge.
check-netlist-workload: $(filter $(BUILD)/%,$(BENCH_FILES))
	@mkdir -p $(WORKLOAD_RUN_DIR)
	@rm -f $(WORKLOAD_RUN_DIR)/*.log $(WORKLOAD_RUN_DIR)/*.status
	@for netlist in $(WORKLOAD_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL check-netlist-workload: no netlist $$netlist"; exit 1; }; \
	done
	@python3 checks/kit_netlist.py $(WORKLOAD_RUN_DIR)/netlists $(WORKLOAD_RUN_DIR)/sources.f $(CELL_MODELS) \
	  -- $(WORKLOAD_NETLISTS) -- tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv $(BENCH_SOURCES) \
	  || { echo "FAIL check-netlist-workload: no source list for the $(WORKLOAD_STAGE) netlists"; exit 1; }
	@for test in workload latency; do \
	  ( start=$$(date +%s); \
	    $(SIM_RUN) --netlist --timeout $(WORKLOAD_TIMEOUT) dargaville_tb $(WORKLOAD_RUN_DIR)/sources.f \
	      $(WORKLOAD_RUN_DIR)/$$test.log +test=$$test $(BENCH_PERIOD_PLUSARG); \
	    status=$$?; echo $$status > $(WORKLOAD_RUN_DIR)/$$test.status; \
	    echo "$$test run: $$(( $$(date +%s) - start )) s, exit $$status" ) & \
	done; wait
	@python3 checks/workload_verdict.py "$(WORKLOAD_STAGE) netlists $(BENCH_PERIOD_NOTE)" \
	  $(WORKLOAD_RUN_DIR)/workload.log $$(cat $(WORKLOAD_RUN_DIR)/workload.status) \
	  $(WORKLOAD_RUN_DIR)/latency.log $$(cat $(WORKLOAD_RUN_DIR)/latency.status)

.PHONY: check-netlist-workload

# ----------------------------------------------------------------------------
# Hold cell census
# ----------------------------------------------------------------------------
# A report, not a check: hold cells of both routed levels by class, and the
# scan links between clock leaves, on sign-off's fast parasitics

CENSUS_DIR        ?= $(CHECKS_DIR)/hold
CENSUS_PIPE       ?= $(BUILD)/telemetry_pipe
CENSUS_TOP        ?= $(BUILD)/dargaville
CENSUS_PIPE_SPEF  ?= $(BUILD)/signoff/telemetry_pipe/parasitics/FF.spef
CENSUS_TOP_SPEF   ?= $(BUILD)/signoff/dargaville/parasitics/FF.spef

report-hold:
	@mkdir -p $(CENSUS_DIR)
	@for level in pipe top; do \
	  CENSUS_LEVEL=$$level CENSUS_CELLS=$(CENSUS_DIR)/hold_cells_$$level.tsv \
	  CENSUS_LINKS=$(CENSUS_DIR)/scan_links_$$level.tsv \
	  FF_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(call macro_liberty,fakeram_256x64 fakeram7_128x64)' \
	  PIPE_VIEW_FF=$(CENSUS_PIPE)/telemetry_pipe_fast.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	  PIPE_DB=$(CENSUS_PIPE)/final.odb PIPE_SPEF_FF=$(CENSUS_PIPE_SPEF) \
	  TOP_DB=$(CENSUS_TOP)/final.odb TOP_SPEF_FF=$(CENSUS_TOP_SPEF) \
	  $(PNR_RUN) -log $(CENSUS_DIR)/hold_census_$$level.log checks/hold_census.tcl > /dev/null \
	  || { tail -20 $(CENSUS_DIR)/hold_census_$$level.log; exit 1; }; \
	done
	@python3 checks/census_tables.py $(CENSUS_DIR) | tee $(CENSUS_DIR)/census.txt

.PHONY: report-hold

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# A report, not a check: the placed cells of each routed level by kind, with
# their area. It fails on a cell that no class takes. The partition comes
# first, since its abstract gives the top its partition's size.

CELL_CENSUS_DIR  ?= $(CHECKS_DIR)/census
CENSUS_LEVEL_DIR ?= $(BUILD)/$(CHECK_PIPE) $(BUILD)/$(CHECK_TOP)
CENSUS_PIPE_LEF  ?= $(firstword $(CENSUS_LEVEL_DIR))/telemetry_pipe.lef
CENSUS_LEFS      ?= $(CELL_LEFS) $(call macro_lef,fakeram_256x64 fakeram7_128x64) $(CENSUS_PIPE_LEF)

report-census:
	@mkdir -p $(CELL_CENSUS_DIR)
	@for level in $(CENSUS_LEVEL_DIR); do \
	  name=$$(basename $$level); \
	  python3 checks/cell_census.py --def $$level/final.def --netlist $$level/final.v \
	    --synth $$level/synth.v --lef $(CENSUS_LEFS) --tsv $(CELL_CENSUS_DIR)/$$name.tsv \
	    --cells $(CELL_CENSUS_DIR)/$${name}_cells.tsv > $(CELL_CENSUS_DIR)/$$name.txt \
	    || { cat $(CELL_CENSUS_DIR)/$$name.txt; exit 1; }; \
	  cat $(CELL_CENSUS_DIR)/$$name.txt; echo; \
	done

.PHONY: report-census

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------
# A report, not a check: global-route usage against capacity in the
# partition's west pin field, its east pin gap and its core, and in the top's
# own region east of the partitions. The adjustments are those of the route
# scripts.

CONGESTION_DIR := $(CHECKS_DIR)/congestion
CONGESTION_PIPE_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.20 M5 0.25 M6 0.20
CONGESTION_TOP_ADJUSTMENTS  := M2 0.35 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20

report-congestion:
	@mkdir -p $(CONGESTION_DIR)
	@CONGESTION_DB=$(BUILD)/$(CHECK_PIPE)/groute.odb CONGESTION_LOG=$(BUILD)/$(CHECK_PIPE)/groute.log \
	  CONGESTION_ADJUSTMENTS='$(CONGESTION_PIPE_ADJUSTMENTS)' \
	  CONGESTION_REGIONS='{west_field 0 0 10 1000} {aligner_band 10 0 20 1000} east_gap core' \
	  CONGESTION_LABEL=$(CHECK_PIPE) CONGESTION_OUT=$(CONGESTION_DIR) \
	  $(PNR_RUN) -log $(CONGESTION_DIR)/$(CHECK_PIPE).log checks/congestion_regions.tcl > /dev/null \
	  || { tail -5 $(CONGESTION_DIR)/$(CHECK_PIPE).log; exit 1; }
	@region=$$(sed -n 's/^set east_region_x //p' $(BUILD)/$(CHECK_TOP)/plan.tcl); \
	die=$$(sed -n 's/^set die_area {0 0 \([0-9.]*\) \([0-9.]*\)}/\1 \2/p' $(BUILD)/$(CHECK_TOP)/plan.tcl); \
	test -n "$$region" -a -n "$$die" || { echo "FAIL report-congestion: no top plan"; exit 1; }; \
	CONGESTION_DB=$(BUILD)/$(CHECK_TOP)/groute.odb CONGESTION_LOG=$(BUILD)/$(CHECK_TOP)/groute.log \
	  CONGESTION_ADJUSTMENTS='$(CONGESTION_TOP_ADJUSTMENTS)' \
	  CONGESTION_REGIONS="{east_region $$region 0 $$die}" \
	  CONGESTION_LABEL=$(CHECK_TOP) CONGESTION_OUT=$(CONGESTION_DIR) \
	  $(PNR_RUN) -log $(CONGESTION_DIR)/$(CHECK_TOP).log checks/congestion_regions.tcl > /dev/null \
	  || { tail -5 $(CONGESTION_DIR)/$(CHECK_TOP).log; exit 1; }
	@grep -h "^CONGESTION " $(CONGESTION_DIR)/$(CHECK_PIPE).log $(CONGESTION_DIR)/$(CHECK_TOP).log

.PHONY: report-congestion

# ----------------------------------------------------------------------------
# Counter writes that meet an increment, on the final netlists
# ----------------------------------------------------------------------------
# Sign-off runs the counter-write bench on the RTL alone, in its coverage
# and mutant checks. This runs it on the revision's final netlists: the
# partition bench on the partition, the top bench on both levels. C1 loads
# the written value plus the increment, and so does D0, which carries the C1
# function; every earlier revision loses the increment. D1 also stops
# MALFORMED and DISCARDED at all ones, which only its patched benches know,
# and E0 carries D1's function.

COUNTERS_DIR     := $(CHECKS_DIR)/counters
COUNTERS_OUTCOME := $(if $(filter c1 d0,$(CHECKS_REVISION)),keep_increment,$(if $(filter d1 e0,$(CHECKS_REVISION)),error_stop,write_wins))
COUNTERS_BENCHES := $(if $(filter d1 e0,$(CHECKS_REVISION)),$(BUILD)/d1/tests/counters,tests/counters)

check-counter-netlists: $(filter $(BUILD)/%,$(COUNTERS_BENCHES)/counter_pipe_tb.sv $(COUNTERS_BENCHES)/counter_top_tb.sv)
	@mkdir -p $(COUNTERS_DIR)
	@for netlist in $(BUILD)/$(CHECK_PIPE)/final.v $(BUILD)/$(CHECK_TOP)/final.v; do \
	  test -f $$netlist || { echo "FAIL check-counter-netlists: no netlist $$netlist"; exit 1; }; \
	done
	@python3 checks/kit_netlist.py $(COUNTERS_DIR)/pipe $(COUNTERS_DIR)/pipe.f $(CELL_MODELS) \
	  -- $(BUILD)/$(CHECK_PIPE)/final.v -- tb/models/fakeram_256x64.sv $(COUNTERS_BENCHES)/counter_pipe_tb.sv > /dev/null
	@python3 checks/kit_netlist.py $(COUNTERS_DIR)/top $(COUNTERS_DIR)/top.f $(CELL_MODELS) \
	  -- $(BUILD)/$(CHECK_PIPE)/final.v $(BUILD)/$(CHECK_TOP)/final.v \
	  -- tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv $(COUNTERS_BENCHES)/counter_top_tb.sv > /dev/null
	@failed=0; \
	$(SIM_RUN) --netlist --timeout 1200 counter_pipe_tb $(COUNTERS_DIR)/pipe.f $(COUNTERS_DIR)/pipe.log \
	  +outcome=$(COUNTERS_OUTCOME) $(BENCH_PERIOD_PLUSARG) || failed=1; \
	for group in top partition; do \
	  $(SIM_RUN) --netlist --timeout 1800 counter_top_tb $(COUNTERS_DIR)/top.f $(COUNTERS_DIR)/$$group.log \
	    +group=$$group +outcome=$(COUNTERS_OUTCOME) $(BENCH_PERIOD_PLUSARG) || failed=1; \
	done; \
	for log in pipe top partition; do \
	  grep -q '^BENCH PASS' $(COUNTERS_DIR)/$$log.log || failed=1; \
	  echo "  $$log: $$(grep -m1 '^trials' $(COUNTERS_DIR)/$$log.log), $$(tail -1 $(COUNTERS_DIR)/$$log.log)"; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS check-counter-netlists: $(CHECK_PIPE) and $(CHECK_TOP) final netlists $(BENCH_PERIOD_NOTE), outcome $(COUNTERS_OUTCOME)"; \
	else \
	  echo "FAIL check-counter-netlists: $(CHECK_PIPE) and $(CHECK_TOP) final netlists $(BENCH_PERIOD_NOTE), outcome $(COUNTERS_OUTCOME)"; exit 1; \
	fi

.PHONY: check-counter-netlists

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A revision whose layouts hold spares lists them at insertion in
# build/LEVEL/spares.csv. The check compares the routed layout of each level
# with that list and writes the spare map (build/LEVEL/spare_map.csv), which
# the reach report reads. SPARES_LEVELS=pipe or top checks one level alone.
# A metal-only revision (D1) keeps its base's list, and its round lists the
# spares it used and those still free. Its check holds every spare to its
# place in the base layout, the used ones to their new connections and the
# free ones to their base connections, and its map gives each spare's status
# and function. Its reach report counts the free spares alone. A revision
# with a design reach (E0) also fails where a row site of a level's spare
# area lies farther than that from the nearest grid module of the routed
# layout.

SPARES_DIR       := $(CHECKS_DIR)/spares
SPARES_LEVELS    ?= pipe top
ifeq ($(CHECKS_REVISION),d1)
SPARES_COMMAND   := eco
SPARES_PIPE_LIST  = $(CHECK_BASE_PIPE_DIR)/spares.csv
SPARES_TOP_LIST   = $(CHECK_BASE_TOP_DIR)/spares.csv
else
SPARES_COMMAND   := check
endif
SPARES_PIPE_USED ?= $(BUILD)/$(CHECK_PIPE)/spares_used.csv
SPARES_TOP_USED  ?= $(BUILD)/$(CHECK_TOP)/spares_used.csv
SPARES_PIPE_FREE ?= $(BUILD)/$(CHECK_PIPE)/spares_free.csv
SPARES_TOP_FREE  ?= $(BUILD)/$(CHECK_TOP)/spares_free.csv
SPARES_PIPE_DEF  ?= $(BUILD)/$(CHECK_PIPE)/final.def
SPARES_TOP_DEF   ?= $(BUILD)/$(CHECK_TOP)/final.def
SPARES_PIPE_LIST ?= $(BUILD)/$(CHECK_PIPE)/spares.csv
SPARES_TOP_LIST  ?= $(BUILD)/$(CHECK_TOP)/spares.csv
SPARES_PIPE_MAP  ?= $(BUILD)/$(CHECK_PIPE)/spare_map.csv
SPARES_TOP_MAP   ?= $(BUILD)/$(CHECK_TOP)/spare_map.csv
SPARES_LEFS       = $(CELL_LEFS) $(call macro_lef,fakeram_256x64 fakeram7_128x64) \
                    $(if $(filter top,$(SPARES_LEVELS)),$(PIPE_LEF))

spares_check_pipe = --level $(CHECK_PIPE) $(SPARES_PIPE_DEF) $(SPARES_PIPE_LIST) $(SPARES_PIPE_MAP)
spares_check_top  = --level $(CHECK_TOP) $(SPARES_TOP_DEF) $(SPARES_TOP_LIST) $(SPARES_TOP_MAP)
spares_eco_pipe   = --level $(CHECK_PIPE) $(SPARES_PIPE_DEF) $(SPARES_PIPE_LIST) $(CHECK_BASE_PIPE_DIR)/final.def \
                    $(SPARES_PIPE_USED) $(SPARES_PIPE_FREE) $(SPARES_PIPE_MAP)
spares_eco_top    = --level $(CHECK_TOP) $(SPARES_TOP_DEF) $(SPARES_TOP_LIST) $(CHECK_BASE_TOP_DIR)/final.def \
                    $(SPARES_TOP_USED) $(SPARES_TOP_FREE) $(SPARES_TOP_MAP)

# The partition's spare area is its whole core, the top's its east region
spares_reach_pipe = --level $(CHECK_PIPE) $(SPARES_PIPE_DEF) $(SPARES_PIPE_MAP) core u_config.
spares_reach_top  = --level $(CHECK_TOP) $(SPARES_TOP_DEF) $(SPARES_TOP_MAP) east u_registers.
spares_area_pipe  = --area $(CHECK_PIPE) core u_config.
spares_area_top   = --area $(CHECK_TOP) east u_registers.

# The design reach of the spare grid, in um; D0 and D1 report theirs alone
SPARES_REACH   ?= $(CHECK_SPARE_REACH)
SPARES_OPTIONS := $(if $(SPARES_REACH),--reach $(SPARES_REACH) \
                    $(foreach level,$(SPARES_LEVELS),$(spares_area_$(level))))

check-spares:
	@mkdir -p $(SPARES_DIR)
	@python3 checks/spare_check.py $(SPARES_COMMAND) --lef $(SPARES_LEFS) $(SPARES_OPTIONS) \
	  $(foreach level,$(SPARES_LEVELS),$(spares_$(SPARES_COMMAND)_$(level))) > $(SPARES_DIR)/check.txt \
	  || { cat $(SPARES_DIR)/check.txt; exit 1; }
	@cat $(SPARES_DIR)/check.txt

# A report, not a check: the reach of the grid and the spares beside the
# configuration block and the register file
report-spares:
	@mkdir -p $(SPARES_DIR)
	@python3 checks/spare_check.py reach --lef $(SPARES_LEFS) \
	  $(foreach level,$(SPARES_LEVELS),$(spares_reach_$(level))) > $(SPARES_DIR)/reach.txt \
	  || { cat $(SPARES_DIR)/reach.txt; exit 1; }
	@cat $(SPARES_DIR)/reach.txt

.PHONY: check-spares report-spares

# ----------------------------------------------------------------------------
# Supply wiring against the base layouts
# ----------------------------------------------------------------------------
# A metal-only revision leaves the special nets of both levels exactly as
# its base layouts have them

check-special-nets:
	@test -n '$(CHECK_BASE_PIPE_DIR)' \
	  || { echo "FAIL check-special-nets: revision $(CHECKS_REVISION) has no base layout"; exit 1; }
	@failed=0; \
	for pair in $(CHECK_BASE_PIPE_DIR)/final.def=$(BUILD)/$(CHECK_PIPE)/final.def \
	            $(CHECK_BASE_TOP_DIR)/final.def=$(BUILD)/$(CHECK_TOP)/final.def; do \
	  base=$${pair%%=*}; layout=$${pair#*=}; \
	  if test -f $$base -a -f $$layout; then python3 eco/c1/special_nets.py $$base $$layout || failed=1; \
	  else echo "FAIL check-special-nets: no layout $$base or $$layout"; failed=1; fi; \
	done; exit $$failed

.PHONY: check-special-nets

# ----------------------------------------------------------------------------
# Pins and outlines against the base layouts
# ----------------------------------------------------------------------------
# A revision laid out afresh on another's pins (E0 on D0's) keeps that
# revision's die area and every pin of both levels: name, direction, use,
# layers, shapes and the order along each edge

PINS_DIR           := $(CHECKS_DIR)/pins
PINS_PIPE_DEF      ?= $(BUILD)/$(CHECK_PIPE)/final.def
PINS_TOP_DEF       ?= $(BUILD)/$(CHECK_TOP)/final.def
PINS_PIPE_BASE_DEF ?= $(CHECK_PINS_PIPE_BASE)/final.def
PINS_TOP_BASE_DEF  ?= $(CHECK_PINS_TOP_BASE)/final.def

check-pins:
	@test -n '$(CHECK_PINS_PIPE_BASE)' -a -n '$(CHECK_PINS_TOP_BASE)' \
	  || { echo "FAIL check-pins: revision $(CHECKS_REVISION) has no base for its pins"; exit 1; }
	@mkdir -p $(PINS_DIR)
	@python3 checks/pin_compare.py \
	  --level $(CHECK_PIPE) $(notdir $(CHECK_PINS_PIPE_BASE)) $(PINS_PIPE_BASE_DEF) $(PINS_PIPE_DEF) \
	  --level $(CHECK_TOP) $(notdir $(CHECK_PINS_TOP_BASE)) $(PINS_TOP_BASE_DEF) $(PINS_TOP_DEF) \
	  > $(PINS_DIR)/pins.txt || { cat $(PINS_DIR)/pins.txt; exit 1; }
	@cat $(PINS_DIR)/pins.txt

# The comparison must pass a small DEF against itself, and refuse a copy of
# it with one pin moved along its edge and a DEF that does not exist (no
# file of that name is kept)
PINS_CASE_BASE   := tests/cases/pins_base_def.txt
PINS_CASE_MOVED  := tests/cases/pins_moved_def.txt
PINS_CASE_ABSENT := tests/cases/pins_absent_def.txt

check-pins-case:
	@python3 checks/pin_compare.py --level base base $(PINS_CASE_BASE) $(PINS_CASE_BASE) > /dev/null \
	  || { echo "FAIL check-pins-case: $(PINS_CASE_BASE) differs from itself"; exit 1; }
	@out=$$(python3 checks/pin_compare.py --level moved base $(PINS_CASE_BASE) $(PINS_CASE_MOVED)); \
	status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q '^FAIL check-pins: moved: pipe_data\[1\] at ' \
	  || { echo "FAIL check-pins-case: the moved pin of $(PINS_CASE_MOVED) is not refused"; exit 1; }
	@out=$$(python3 checks/pin_compare.py --level absent base $(PINS_CASE_BASE) $(PINS_CASE_ABSENT)); \
	status=$$?; echo "$$out"; \
	test $$status -eq 1 && echo "$$out" | grep -q '^FAIL check-pins: .*$(notdir $(PINS_CASE_ABSENT))' \
	  || { echo "FAIL check-pins-case: a missing DEF is not refused"; exit 1; }
	@echo "PASS check-pins-case: $(PINS_CASE_MOVED) and a missing DEF are refused"

.PHONY: check-pins check-pins-case

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

CHECK_TARGETS := check-scan check-xprop check-targets check-flat-timing check-netlist-workload \
                 check-counter-netlists

# Every check runs, and the target fails if any failed
checks:
	@failed=0; for target in $(CHECK_TARGETS); do $(MAKE) -s $$target || failed=1; done; exit $$failed

# The same checks on the B0 and C0 results, the RTL's four-state run aside
checks-b0 checks-c0:
	@failed=0; for target in $(filter-out check-xprop,$(CHECK_TARGETS)); do \
	  $(MAKE) -s $$target CHECKS_REVISION=$(subst checks-,,$@) || failed=1; done; exit $$failed

# C1 changes the RTL, so its four-state run goes with the rest
checks-c1:
	@failed=0; for target in $(CHECK_TARGETS); do \
	  $(MAKE) -s $$target CHECKS_REVISION=c1 || failed=1; done; exit $$failed

# D0 runs C1's RTL, and its layouts hold spares
checks-d0:
	@failed=0; for target in $(CHECK_TARGETS) check-spares; do \
	  $(MAKE) -s $$target CHECKS_REVISION=d0 || failed=1; done; exit $$failed

# D1 runs its own RTL on D0's layouts changed in metal alone, so its supply
# wiring is compared with D0's as well
checks-d1:
	@failed=0; for target in $(CHECK_TARGETS) check-spares check-special-nets; do \
	  $(MAKE) -s $$target CHECKS_REVISION=d1 || failed=1; done; exit $$failed

# E0 runs D1's RTL on layouts of its own at 833.3 ps. They hold spares and
# keep D0's pins, the partition's pipe input delay must cover what every
# instance sees, and each instance's clock lead must keep the top's hold at
# its pipe inputs.
checks-e0:
	@failed=0; for target in $(CHECK_TARGETS) check-spares check-pins report-pipe-budget \
	  report-partition-lead report-partition-lead-case; do \
	  $(MAKE) -s $$target CHECKS_REVISION=e0 || failed=1; done; exit $$failed

.PHONY: checks checks-b0 checks-c0 checks-c1 checks-d0 checks-d1 checks-e0
