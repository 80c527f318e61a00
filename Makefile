# ----------------------------------------------------------------------
# Makefile           Build targets of the landing engine
# ----------------------------------------------------------------------

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

design_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ==== slice ======================================================================

SLICE        := build/age_slice
SLICE_JSON   := designs/age_slice.json
SLICE_RTL    ?= $(call design_files,$(SLICE_JSON))
SLICE_SDC    ?= constraints/age_slice.sdc
SLICE_FUNC_SDC ?= constraints/age_slice_func.sdc
SLICE_SHIFT_SDC ?= constraints/age_slice_shift.sdc
SLICE_ENV     = DESIGN=age_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) THREADS=$(THREADS)

# constraints take the port budget helper of the sign-off command
export SDC_READ_DIR := /opt/signoff

# inputs of a slice stage: its own files, by content, and the flow library
slice_inputs  = $(addprefix $(SLICE)/stamps/,$(addsuffix .sha,$(1) \
                  flow/lib/asap7.tcl flow/lib/stage.tcl flow/age_slice/setup.tcl))
slice_stage   = mkdir -p $(SLICE)/logs && $(SLICE_ENV) $(3) $(LAYOUT) flow/age_slice/$(1).tcl 2>&1 | tee $(SLICE)/logs/$(2).log

.PHONY: slice synth floorplan place cts route finish eco views budget-views equivalence picture slice-early ci-slice

slice: views
synth: $(SLICE)/1_synth.v
floorplan: $(SLICE)/2_3_scan_swap.odb
place: $(SLICE)/3_3_detail_place.odb
cts: $(SLICE)/4_1_clock_tree.odb
route: $(SLICE)/5_2_detail_route.odb
finish: $(SLICE)/6_1_fill.odb
eco: $(SLICE)/final.def
views: $(SLICE)/final.gds $(SLICE)/age_slice.lef \
       $(SLICE)/age_slice_slow.lib $(SLICE)/age_slice_typical.lib $(SLICE)/age_slice_fast.lib
budget-views: $(SLICE)/age_slice_budget_slow.lib $(SLICE)/age_slice_budget_fast.lib

# ---- synthesis ------------------------------------------------------------------

$(SLICE)/1_synth.v: $(call slice_inputs,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)
	mkdir -p $(SLICE)/logs
	$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" RESET_INPUTS=rst_n NETLIST=$@ $(SYNTHESIZE) 2>&1 | tee $(SLICE)/logs/1_synth.log

# ---- floorplan --------------------------------------------------------------------

$(SLICE)/2_1_floorplan.odb: $(call slice_inputs,$(SLICE)/1_synth.v $(SLICE_SDC) \
                              flow/age_slice/floorplan.tcl flow/lib/checks.tcl flow/lib/pins.tcl)
	$(call slice_stage,floorplan,2_1_floorplan)

$(SLICE)/2_2_power_grid.odb: $(call slice_inputs,$(SLICE)/2_1_floorplan.odb \
                               flow/age_slice/power_grid.tcl flow/lib/checks.tcl)
	$(call slice_stage,power_grid,2_2_power_grid)

$(SLICE)/2_3_scan_swap.odb: $(call slice_inputs,$(SLICE)/2_2_power_grid.odb \
                              flow/age_slice/scan_swap.tcl flow/lib/scan.tcl)
	$(call slice_stage,scan_swap,2_3_scan_swap)

$(SLICE)/2_3_scan_swap.def: $(SLICE)/2_3_scan_swap.odb

# ---- placement ----------------------------------------------------------------------

$(SLICE)/3_1_global_place.odb: $(call slice_inputs,$(SLICE)/2_3_scan_swap.odb $(SLICE_SDC) \
                                 flow/age_slice/global_place.tcl flow/lib/checks.tcl)
	$(call slice_stage,global_place,3_1_global_place)

$(SLICE)/3_2_scan_chains.odb: $(call slice_inputs,$(SLICE)/3_1_global_place.odb \
                                flow/age_slice/scan_chains.tcl flow/lib/scan.tcl)
	$(call slice_stage,scan_chains,3_2_scan_chains)

$(SLICE)/3_3_detail_place.odb: $(call slice_inputs,$(SLICE)/3_2_scan_chains.odb $(SLICE_SDC) \
                                 flow/age_slice/detail_place.tcl flow/lib/checks.tcl flow/lib/reports.tcl \
                                 flow/lib/scan.tcl)
	$(call slice_stage,detail_place,3_3_detail_place)

$(SLICE)/3_place.def $(SLICE)/3_place.v: $(SLICE)/3_3_detail_place.odb

# ---- clock tree and routing ----------------------------------------------------------

$(SLICE)/4_1_clock_tree.odb: $(call slice_inputs,$(SLICE)/3_3_detail_place.odb $(SLICE_SDC) \
                               flow/age_slice/clock_tree.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call slice_stage,clock_tree,4_1_clock_tree)

$(SLICE)/5_1_global_route.odb: $(call slice_inputs,$(SLICE)/4_1_clock_tree.odb $(SLICE_SDC) \
                                 flow/age_slice/global_route.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call slice_stage,global_route,5_1_global_route)

$(SLICE)/5_2_detail_route.odb: $(call slice_inputs,$(SLICE)/5_1_global_route.odb $(SLICE_SDC) \
                                 flow/age_slice/detail_route.tcl flow/lib/reports.tcl)
	$(call slice_stage,detail_route,5_2_detail_route)

# ---- fill, ECO and views ----------------------------------------------------------------

$(SLICE)/6_1_fill.odb: $(call slice_inputs,$(SLICE)/5_2_detail_route.odb \
                         flow/age_slice/fill.tcl flow/lib/checks.tcl)
	$(call slice_stage,fill,6_1_fill)

# The ECO round repairs against the functional mode as sign-off times it,
# with scan_en held low, so that it spends nothing on the shift enable.
$(SLICE)/final.def: $(call slice_inputs,$(SLICE)/6_1_fill.odb $(SLICE_FUNC_SDC) \
                      flow/age_slice/eco.tcl flow/lib/eco.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call slice_stage,eco,6_2_eco,SDC_FILE=$(SLICE_FUNC_SDC))

$(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.def

$(SLICE)/final.gds: $(call slice_inputs,$(SLICE)/final.def flow/age_slice/stream.tcl flow/lib/merge_gds.py)
	$(SLICE_ENV) tclsh flow/age_slice/stream.tcl 2>&1 | tee $(SLICE)/logs/stream.log

$(SLICE)/age_slice.lef: $(call slice_inputs,$(SLICE)/final.odb flow/age_slice/abstract.tcl)
	$(call slice_stage,abstract,abstract)

$(SLICE)/age_slice_%.lib: $(call slice_inputs,$(SLICE)/final.odb $(SLICE_SDC) flow/age_slice/timing_view.tcl)
	mkdir -p $(SLICE)/logs
	$(SLICE_ENV) CORNER=$* $(LAYOUT) flow/age_slice/timing_view.tcl 2>&1 | tee $(SLICE)/logs/timing_view_$*.log

# The top's repair times the slices by views of their port budgets, each
# written from the real view of its corner and both mode constraints.
$(SLICE)/age_slice_budget_slow.lib $(SLICE)/age_slice_budget_fast.lib: $(SLICE)/age_slice_budget_%.lib: \
    $(addprefix $(SLICE)/stamps/,$(addsuffix .sha,$(SLICE)/age_slice_%.lib \
      $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) scripts/slice_budget_view.tcl))
	tclsh scripts/slice_budget_view.tcl $(SLICE)/age_slice_$*.lib $@ $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC)

# ---- equivalence and picture ------------------------------------------------------

equivalence: $(SLICE)/equivalence.pass

$(SLICE)/equivalence.pass: $(call slice_inputs,$(SLICE)/3_place.v $(SLICE)/1_synth.v $(SLICE_RTL) $(PROVE_SCRIPT))
	rm -f $@
	$(SLICE_ENV) NETLIST=$(SLICE)/3_place.v RTL_FILES="$(SLICE_RTL)" CLOCKS=clk \
	  SCAN_ENABLE=scan_en SCAN_OUT=scan_out BUDGET_S=900 $(PROVE) 2>&1 | tee $(SLICE)/logs/equivalence.log
	touch $@

picture: $(SLICE)/3_place.png $(SLICE)/final.png

# Both pictures are drawn at twice their size, below which the cells vanish.
$(SLICE)/%.png: $(call slice_inputs,$(SLICE)/%.def flow/age_slice/picture.tcl)
	PICTURE_DEF=$(SLICE)/$*.def PICTURE=$(SLICE)/$*_full.png $(PICTURE) flow/age_slice/picture.tcl 2>&1 \
	  | tee $(SLICE)/logs/picture_$*.log
	magick $(SLICE)/$*_full.png -resize 640x -colors 64 $@

# constraints and taps of the placed slice, judged by the sign-off command
slice-early: $(SLICE)/3_place.def
	signoff run signoff/age_slice.toml --early $< -j 4 --out $(SLICE)/signoff-early

# the flow that every landing runs
ci-slice: $(SLICE)/3_1_global_place.odb equivalence

# ==== content stamps ===============================================================

# A stamp is rewritten only when the hash of its file changes, so that a
# stage reruns when an input changes in content, not when it is touched.
$(SLICE)/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

# ==== top ==========================================================================

include tools/top.mk

TOP          := build/age_top
TOP_JSON     := designs/age_top.json
TOP_RTL      ?= $(call design_files,$(TOP_JSON))
TOP_SDC      ?= constraints/age_top.sdc
TOP_THREADS  ?= 8

# The slice's abstract, its timing view at each corner and its layout.
SLICE_LEF         ?= $(SLICE)/age_slice.lef
SLICE_LIB         ?= $(SLICE)/age_slice_slow.lib
SLICE_LIB_TYPICAL ?= $(SLICE)/age_slice_typical.lib
SLICE_LIB_FAST    ?= $(SLICE)/age_slice_fast.lib
SLICE_GDS         ?= $(SLICE)/final.gds

# The views of the slice's port budgets, which every repair of the top from
# the clock tree on reads with TOP_BUDGET_VIEWS=1. They are off by default,
# because no whole sign-off has been run on a layout repaired against them.
TOP_BUDGET_VIEWS ?= 0
ifeq ($(TOP_BUDGET_VIEWS),1)
SLICE_BUDGET_LIB      ?= $(SLICE)/age_slice_budget_slow.lib
SLICE_BUDGET_LIB_FAST ?= $(SLICE)/age_slice_budget_fast.lib
endif

# The drain corridor regions and the drain rows' own routes (bus plan,
# section 3). TOP_DRAIN_CORRIDORS=0 builds the top without them, as
# release 1.1 was built (run record "Top bus plan: drain corridor regions").
TOP_DRAIN_CORRIDORS ?= 1

TOP_ENV       = DESIGN=age_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) THREADS=$(TOP_THREADS) \
                SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) \
                SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_BUDGET_LIB=$(SLICE_BUDGET_LIB) \
                SLICE_BUDGET_LIB_FAST=$(SLICE_BUDGET_LIB_FAST) LAYOUT_SETTINGS=$(TOP_LAYOUT_SETTINGS) \
                DRAIN_CORRIDORS=$(TOP_DRAIN_CORRIDORS)

# inputs of a top stage: its own files, by content, the flow library and the slice views
top_inputs    = $(addprefix $(TOP)/stamps/,$(addsuffix .sha,$(1) $(SLICE_LEF) $(SLICE_LIB) \
                  flow/lib/asap7.tcl flow/lib/stage.tcl flow/age_top/setup.tcl))
routed_inputs = $(call top_inputs,$(1) $(SLICE_LIB_FAST) $(SLICE_BUDGET_LIB) $(SLICE_BUDGET_LIB_FAST) \
                  flow/age_top/corners.tcl $(TOP_LAYOUT_SETTINGS))
top_stage     = mkdir -p $(TOP)/logs && $(TOP_ENV) $(3) $(LAYOUT) flow/age_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(2).log

# The corridor switch, rewritten only when it changes, is an input of global
# placement, so that the top is laid out again from there when it does.
$(TOP)/stamps/drain_corridors.switch: FORCE
	mkdir -p $(@D)
	echo $(TOP_DRAIN_CORRIDORS) | cmp -s - $@ || echo $(TOP_DRAIN_CORRIDORS) > $@

$(TOP)/%: THREADS = $(TOP_THREADS)

.PHONY: top top-synth top-floorplan top-place top-picture top-cts top-route top-fill top-final \
        top-gds top-route-picture bus-plan-check flat-timing port-budgets power-sources power-sources-check \
        ir-cells ir-levels

top: top-gds
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_scan_swap.odb
top-place: $(TOP)/3_3_detail_place.odb
top-picture: $(TOP)/3_place.png
top-cts: $(TOP)/4_1_clock_tree.odb
top-route: $(TOP)/5_2_detail_route.odb
top-fill: $(TOP)/6_1_fill.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-route-picture: $(TOP)/final.png

# ---- synthesis ----------------------------------------------------------------------

$(TOP)/1_synth.v: $(call top_inputs,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl)
	mkdir -p $(TOP)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" NETLIST=$@ $(SYNTHESIZE_TOP) 2>&1 | tee $(TOP)/logs/1_synth.log

# ---- floorplan ------------------------------------------------------------------------

$(TOP)/2_1_floorplan.odb: $(call top_inputs,$(TOP)/1_synth.v $(TOP_SDC) \
                            flow/age_top/floorplan.tcl flow/lib/checks.tcl flow/lib/pins.tcl)
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP)/2_2_power_grid.odb: $(call top_inputs,$(TOP)/2_1_floorplan.odb \
                             flow/age_top/power_grid.tcl flow/lib/checks.tcl)
	$(call top_stage,power_grid,2_2_power_grid)

$(TOP)/2_3_scan_swap.odb: $(call top_inputs,$(TOP)/2_2_power_grid.odb \
                            flow/age_top/scan_swap.tcl flow/lib/scan.tcl)
	$(call top_stage,scan_swap,2_3_scan_swap)

# ---- placement ------------------------------------------------------------------------

$(TOP)/3_1_global_place.odb: $(call top_inputs,$(TOP)/2_3_scan_swap.odb $(TOP_SDC) \
                               flow/age_top/global_place.tcl flow/age_top/bus_keepouts.tcl \
                               flow/age_top/drain_corridors.tcl flow/age_top/checks.tcl flow/lib/checks.tcl) \
                             $(TOP)/stamps/drain_corridors.switch
	$(call top_stage,global_place,3_1_global_place)

$(TOP)/3_2_scan_chains.odb: $(call top_inputs,$(TOP)/3_1_global_place.odb \
                              flow/age_top/scan_chains.tcl flow/lib/scan.tcl)
	$(call top_stage,scan_chains,3_2_scan_chains)

$(TOP)/3_3_detail_place.odb: $(call top_inputs,$(TOP)/3_2_scan_chains.odb $(TOP_SDC) \
                               flow/age_top/detail_place.tcl flow/age_top/checks.tcl \
                               flow/age_top/relay_groups.tcl flow/age_top/drain_corridors.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call top_stage,detail_place,3_3_detail_place)

$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_3_detail_place.odb

# ---- clock tree and routing -----------------------------------------------------------

$(TOP)/4_1_clock_tree.odb: $(call routed_inputs,$(TOP)/3_3_detail_place.odb $(TOP_SDC) \
                             flow/age_top/clock_tree.tcl flow/age_top/checks.tcl \
                             flow/age_top/relay_groups.tcl flow/age_top/drain_corridors.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call top_stage,clock_tree,4_1_clock_tree)

$(TOP)/5_1_global_route.odb: $(call routed_inputs,$(TOP)/4_1_clock_tree.odb $(TOP_SDC) \
                               flow/age_top/global_route.tcl flow/age_top/bus_keepouts.tcl \
                               flow/age_top/relay_groups.tcl flow/age_top/drain_corridors.tcl flow/age_top/checks.tcl \
                               flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call top_stage,global_route,5_1_global_route)

# The drain buses of each row are routed once more alone, then the other
# nets that the whole route led over a slice, and their guides replace
# those of the whole route.
$(TOP)/5_1_drain_route.guide: $(call routed_inputs,$(TOP)/5_1_global_route.odb flow/age_top/drain_guides.tcl \
                                flow/age_top/bus_keepouts.tcl flow/age_top/merge_guides.tcl)
	for row in 1 2 3 0; do \
	  $(call top_stage,drain_guides,5_1_drain_row$$row,DRAIN_ROUTE_ROW=$$row) || exit 1; \
	done
	tclsh flow/age_top/merge_guides.tcl $(TOP)/5_1_route.guide $@ \
	  $(TOP)/5_1_drain_row1.guide $(TOP)/5_1_drain_row2.guide $(TOP)/5_1_drain_row3.guide \
	  $(TOP)/5_1_drain_row0.guide

ifeq ($(TOP_DRAIN_CORRIDORS),1)
TOP_ROUTE_GUIDE := $(TOP)/5_1_drain_route.guide
else
TOP_ROUTE_GUIDE := $(TOP)/5_1_global_route.odb
endif

$(TOP)/5_2_detail_route.odb: $(call routed_inputs,$(TOP)/5_1_global_route.odb flow/age_top/detail_route.tcl) \
                             $(TOP_ROUTE_GUIDE)
	$(call top_stage,detail_route,5_2_detail_route)

# ---- fill, ECO and final views --------------------------------------------------------

$(TOP)/6_1_fill.odb $(TOP)/6_route.spef: \
    $(call routed_inputs,$(TOP)/5_2_detail_route.odb $(TOP_SDC) flow/age_top/finish.tcl \
      flow/age_top/checks.tcl flow/lib/checks.tcl flow/lib/reports.tcl)
	$(call top_stage,finish,6_1_fill)

# The ECO runs on every build, with nothing to mend or not.
$(TOP)/7_1_eco.odb: \
    $(call routed_inputs,$(TOP)/6_1_fill.odb $(TOP)/6_route.spef $(TOP_SDC) flow/age_top/eco.tcl \
      flow/age_top/bus_keepouts.tcl flow/age_top/relay_groups.tcl flow/age_top/drain_corridors.tcl flow/age_top/checks.tcl flow/lib/scan.tcl)
	$(call top_stage,eco,7_1_eco)

# Sign-off extracts each ECO's layout, which that ECO wrote as the final
# one. The first sign-off ECO balances the band clock on those parasitics,
# the second and third repair what still misses, and the third's views are
# handed on. The route after each repair moves slack by up to about 15 ps,
# which one repair round alone left as misses.
define signoff_eco
$(TOP)/signoff_eco$(1)/parasitics/SS.spef: $(TOP)/$(2).odb
	signoff run signoff/age_top.toml --only parasitics --out $(TOP)/signoff_eco$(1) -j $$(SIGNOFF_JOBS) \
	  > $(TOP)/logs/signoff_parasitics_$(1).log 2>&1 || { tail -n 20 $(TOP)/logs/signoff_parasitics_$(1).log; exit 1; }
	test -s $$@

$(TOP)/$(3).odb: $(call routed_inputs,$(TOP)/$(2).odb $(TOP_SDC) flow/age_top/signoff_eco.tcl \
                   flow/age_top/bus_keepouts.tcl flow/age_top/relay_groups.tcl flow/age_top/drain_corridors.tcl flow/age_top/checks.tcl \
                   flow/lib/eco.tcl) \
                 $(TOP)/signoff_eco$(1)/parasitics/SS.spef
	$$(call top_stage,signoff_eco,$(3),ECO_ROUND=$(1) SIGNOFF_SPEF=$(TOP)/signoff_eco$(1)/parasitics/SS.spef)
endef
$(eval $(call signoff_eco,1,7_1_eco,7_2_signoff_eco))
$(eval $(call signoff_eco,2,7_2_signoff_eco,7_3_signoff_eco))
$(eval $(call signoff_eco,3,7_3_signoff_eco,7_4_signoff_eco))

# With the drain corridors the ECO's layout is the final one: the sign-off
# ECO rounds reroute the drain wires that they repair outside the
# corridors, and on the layout of the run record "Top bus plan: drain
# corridor regions" the ECO's layout already met setup (+4.5 ps) and hold
# (+1.3 ps) on sign-off's parasitics, which the rounds took to -50.7 ps.
ifeq ($(TOP_DRAIN_CORRIDORS),1)
$(TOP)/final.def $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef: $(TOP)/7_1_eco.odb
else
$(TOP)/final.def $(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef: $(TOP)/7_4_signoff_eco.odb
endif

# The SRAM has no layout in the kit, so the slice layout holds it as an
# empty cell, as the slice's own layout does.
$(TOP)/final.gds: $(call top_inputs,$(TOP)/final.def $(SLICE_GDS) flow/age_top/merge_gds.py)
	klayout -zz -r flow/age_top/merge_gds.py -rd top_def=$(TOP)/final.def -rd out_gds=$@ \
	  -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS) 2>&1 | tee $(TOP)/logs/final_gds.log

# ---- checks across the levels ---------------------------------------------------------

bus-plan-check: $(TOP)/final.def
	python3 scripts/check_bus_plan.py --def $(TOP)/final.def --plan doc/bus_plan.csv --slice-lef $(SLICE_LEF)

# The bump feed points of the top's sign-off follow its routed mesh.
power-sources: $(TOP)/final.def
	python3 scripts/power_sources.py $(TOP)/final.def signoff/age_top.toml

power-sources-check: $(TOP)/final.def
	python3 scripts/power_sources.py $(TOP)/final.def signoff/age_top.toml --check

# Sign-off's IR run draws each slice's current at one node per supply
# strap, so the top's own share of the drop is judged at its own cells.
ir-cells:
	python3 scripts/check_ir_cells.py --ir-dir $(SIGNOFF_TOP)/ir --supply 0.7 \
	  --limits signoff/age_top.limits.toml --exclude 'u_slice_*'

# The same run's drop where the top's stacks land on each slice strap, and
# that drop with the slice's own, since the two levels add. M5 has 0.463
# ohm per square in sign-off's IR run.
ir-levels:
	python3 scripts/check_ir_levels.py --ir-dir $(SIGNOFF_TOP)/ir --def $(SIGNOFF_TOP)/layout/final.def \
	  --slice-lef $(SLICE_LEF) --slice-report $(SIGNOFF_SLICE)/report.json \
	  --top-limits signoff/age_top.limits.toml --slice-limits signoff/age_slice.limits.toml \
	  --supply 0.7 --sheet-ohms 0.463 --count 8

# Flat timing reads the netlists and parasitics that sign-off extracted
# from each level's layout, which count every via's resistance.
SIGNOFF_SLICE ?= build/signoff/age_slice
SIGNOFF_TOP   ?= build/signoff/age_top
SLICE_NETLIST ?= $(SIGNOFF_SLICE)/layout/final.v
SLICE_SPEF    ?= $(SIGNOFF_SLICE)/parasitics/SS.spef
TOP_NETLIST   ?= $(SIGNOFF_TOP)/layout/final.v
TOP_SPEF      ?= $(SIGNOFF_TOP)/parasitics/SS.spef

FLAT_ENV      = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
                SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
                FLAT_SDC_func=constraints/age_top_func.sdc FLAT_SDC_shift=constraints/age_top_shift.sdc \
                REPORT_DIR=$(TOP)/flat_timing THREADS=$(TOP_THREADS)

flat-timing: THREADS = $(TOP_THREADS)
flat-timing:
	mkdir -p $(TOP)/flat_timing
	$(FLAT_ENV) $(LAYOUT) scripts/flat_timing.tcl 2>&1 | tee $(TOP)/flat_timing/flat_timing.log

# The slice's port budgets in each of its eight placements, read from the
# same flat design, with hold on the fast corner's parasitics.
TOP_SPEF_FAST         ?= $(SIGNOFF_TOP)/parasitics/FF.spef
SLICE_SPEF_FAST       ?= $(SIGNOFF_SLICE)/parasitics/FF.spef
PORT_BUDGET_SDC_FUNC  ?= $(SLICE_FUNC_SDC)
PORT_BUDGET_SDC_SHIFT ?= constraints/age_slice_shift.sdc
PORT_BUDGETS          ?= $(TOP)/port_budgets

BUDGET_ENV    = TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
                TOP_SPEF_slow=$(TOP_SPEF) TOP_SPEF_fast=$(TOP_SPEF_FAST) \
                SLICE_SPEF_slow=$(SLICE_SPEF) SLICE_SPEF_fast=$(SLICE_SPEF_FAST) \
                FLAT_SDC_func=constraints/age_top_func.sdc FLAT_SDC_shift=constraints/age_top_shift.sdc \
                BUDGET_SDC_func=$(PORT_BUDGET_SDC_FUNC) BUDGET_SDC_shift=$(PORT_BUDGET_SDC_SHIFT) \
                REPORT_DIR=$(PORT_BUDGETS) THREADS=$(TOP_THREADS)

port-budgets: THREADS = $(TOP_THREADS)
port-budgets:
	mkdir -p $(PORT_BUDGETS)
	$(BUDGET_ENV) $(LAYOUT) scripts/check_port_budgets.tcl 2>&1 | tee $(PORT_BUDGETS)/port_budgets.log

# ---- picture ----------------------------------------------------------------------------

# The cells vanish below about four pixels per micron, so the picture is
# drawn large and then scaled down.
$(TOP)/3_place.png: $(call top_inputs,$(TOP)/3_place.def flow/age_top/picture.tcl)
	$(TOP_ENV) LAYOUT_DEF=$(TOP)/3_place.def PICTURE=$(TOP)/3_place_full.png $(PICTURE) -gui \
	  flow/age_top/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log
	magick $(TOP)/3_place_full.png -resize 480x -colors 64 $@

$(TOP)/final.png: $(call top_inputs,$(TOP)/final.def flow/age_top/picture.tcl)
	$(TOP_ENV) LAYOUT_DEF=$(TOP)/final.def PICTURE=$(TOP)/final_full.png $(PICTURE) -gui \
	  flow/age_top/picture.tcl 2>&1 | tee $(TOP)/logs/final_picture.log
	magick $(TOP)/final_full.png -resize 480x -colors 64 $@

$(TOP)/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# ==== scan shift and reset checks ==================================================

include tools/checks.mk

# ==== protocol models ============================================================

include model/model.mk

CHECKS       := build/checks
CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL   := tb/models/fakeram_256x128.v

# The netlists and chain lists are not prerequisites: a level that has not
# been placed fails the check instead of starting its flow.
scan_shift    = python3 tb/scan/scan_shift.py --cells $(CELL_MODELS) --model $(SRAM_MODEL) \
                  --bench tb/scan/scan_shift_tb.sv --simulator "$(SIMULATE_SCAN)"

.PHONY: scan-shift-slice scan-shift-top xcheck

scan-shift-slice:
	$(scan_shift) --level slice --design age_slice --netlist build/age_slice/3_place.v \
	  --chains build/age_slice/scan_chains.txt --work $(CHECKS)/scan-slice

scan-shift-top:
	$(scan_shift) --level top --design age_top --netlist build/age_top/3_place.v \
	  --chains build/age_top/scan_chains.txt --clocks clk,hclk \
	  --block 'u_slice_{}:build/age_slice/3_place.v:build/age_slice/scan_chains.txt' --block-count 8 \
	  --work $(CHECKS)/scan-top

xcheck:
	tb/reset_xcheck.sh $(CHECKS)/xcheck $(CELL_MODELS) "$(SIMULATE_XCHECK)" \
	  $(call design_files,designs/age_top.json)

# ==== checks on every landing =====================================================

SIGNOFF_JOBS ?= 12
CI_TOP       := build/ci-top

# The top is synthesized here with bare slice black boxes, so that its
# constraints can be judged before the slice is laid out.
CI_CHECKS     = lock bench-top bench-slice coverage-top coverage-slice mutants-slice mutants-top \
                ci-slice floorplan-check-slice slvt-check scan-shift-slice \
                early-slice early-top xcheck latency budget-view-check checks-fail-once

.PHONY: ci test lock bench-top bench-slice coverage-top coverage-slice mutants-slice mutants-top \
        floorplan-check-slice \
        slvt-check early-top latency budget-view-check checks-fail-once checks-fail-once-signoff

ci test:
	scripts/run_checks.sh $(CI_CHECKS)

lock:
	signoff lock

bench-top:
	signoff run signoff/age_top.toml --only lock,design,bench --out build/signoff/ci-bench-top -j $(SIGNOFF_JOBS)

bench-slice:
	signoff run signoff/age_slice.toml --only lock,design,bench --out build/signoff/ci-bench-slice -j $(SIGNOFF_JOBS)

coverage-top:
	signoff run signoff/age_top.toml --only coverage --out build/signoff/ci-coverage-top -j $(SIGNOFF_JOBS)

coverage-slice:
	signoff run signoff/age_slice.toml --only coverage --out build/signoff/ci-coverage-slice -j $(SIGNOFF_JOBS)

mutants-slice:
	signoff run signoff/age_slice.toml --only mutants --out build/signoff/ci-mutants-slice -j $(SIGNOFF_JOBS)

mutants-top:
	signoff run signoff/age_top.toml --only mutants --out build/signoff/ci-mutants-top -j $(SIGNOFF_JOBS)

early-slice: slice-early

early-top:
	$(MAKE) $(CI_TOP)/1_synth.v TOP=$(CI_TOP) SLICE_LEF= SLICE_LIB=
	signoff run signoff/age_top.toml --early $(CI_TOP)/1_synth.v --out build/signoff/ci-early-top -j $(SIGNOFF_JOBS)

floorplan-check-slice: $(SLICE)/3_place.def $(SLICE)/2_3_scan_swap.def
	python3 scripts/check_floorplan.py --level age_slice --def $(SLICE)/3_place.def \
	  --start-def $(SLICE)/2_3_scan_swap.def --setup flow/age_slice/setup.tcl --chains $(SLICE)/scan_chains.txt

slvt-check: $(SLICE)/3_place.v
	$(MAKE) $(CI_TOP)/1_synth.v TOP=$(CI_TOP) SLICE_LEF= SLICE_LIB=
	python3 scripts/check_slvt.py --level age_slice $(SLICE)/3_place.v
	python3 scripts/check_slvt.py --level age_top $(CI_TOP)/1_synth.v

# The budget view of a small slice view, against arcs worked out by hand
BUDGET_VIEW_SDC_FUNC ?= $(SLICE_FUNC_SDC)
BUDGET_VIEW_WORK     ?= $(CHECKS)/budget_view

budget-view-check:
	mkdir -p $(BUDGET_VIEW_WORK)
	tclsh scripts/slice_budget_view.tcl tests/cases/budget_view_slice.lib $(BUDGET_VIEW_WORK)/age_slice_budget_case.lib \
	  $(BUDGET_VIEW_SDC_FUNC) $(SLICE_SHIFT_SDC)
	tclsh scripts/check_budget_view.tcl tests/cases/budget_view_slice.lib $(BUDGET_VIEW_WORK)/age_slice_budget_case.lib \
	  tests/cases/budget_view_expected.txt

# Each check of the project's own must fail on a bad input. The checks
# that read both levels' sign-off runs are shown to fail after those runs.
checks-fail-once: $(SLICE)/3_place.def $(SLICE)/2_3_scan_swap.def
	scripts/checks_fail_once.sh

checks-fail-once-signoff:
	scripts/checks_fail_once.sh signoff

# the scan shift and reset checks on a given chain list or top source
scan-shift-slice-with:
	$(scan_shift) --level slice --design age_slice --netlist $(SLICE)/3_place.v \
	  --chains $(CHAINS_FILE) --work $(CHECKS)/fail-once-scan

xcheck-with:
	tb/reset_xcheck.sh $(CHECKS)/fail-once-xcheck $(CELL_MODELS) "$(SIMULATE_XCHECK)" \
	  $(filter-out rtl/age_top.sv,$(call design_files,designs/age_top.json)) $(TOP_SOURCE)

# pin to SRAM write and freed entry to credit counter, against their bounds
latency:
	mkdir -p $(CHECKS)/latency
	$(SIMULATE_LATENCY) $(addprefix -v ,$(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)) \
	  $(call design_files,designs/age_top.json) $(SRAM_MODEL) tb/age_ref_model.sv tb/age_latency_tb.sv \
	  > $(CHECKS)/latency/simulation.log 2>&1 || { tail -n 20 $(CHECKS)/latency/simulation.log; exit 1; }
	tclsh tb/check_latency.tcl $(CHECKS)/latency/simulation.log

# ==== full sign-off ==================================================================

# Both levels from a clean checkout to GDS, the sign-off command on each
# level in turn, then the project's own checks and the hand-off views,
# which are written even when a check misses. Outside CI.
OWN_CHECKS = floorplan-check-slice slvt-check scan-shift-slice scan-shift-top xcheck \
             latency flat-timing port-budgets bus-plan-check ir-cells ir-levels floorplan-check-top \
             checks-fail-once checks-fail-once-signoff

.PHONY: signoff
# A level whose sign-off fails does not stop the run, so that one run gives
# every verdict and the hand-off views. The target fails at the end.
signoff:
	$(MAKE) views picture
	status=0; \
	signoff run signoff/age_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) top-gds top-route-picture power-sources-check || exit 1; \
	signoff run signoff/age_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	scripts/run_checks.sh $(OWN_CHECKS) || status=1; \
	$(MAKE) handoff || exit 1; \
	exit $$status

# ==== hand-off =====================================================================

HANDOFF       := build/handoff
TOP_DEF       ?= $(TOP)/final.def
TOP_GDS       ?= $(TOP)/final.gds
PORT_BUDGETS  ?= $(TOP)/port_budgets
VIEW_CORNERS  := slow typical fast

# sign-off's parasitics by the flow's corner names
parasitics_slow    := SS
parasitics_typical := TT
parasitics_fast    := FF

.PHONY: handoff top-views views-check-with floorplan-check-top

# ---- views of the routed top ------------------------------------------------------

top-views: $(TOP)/age_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/age_top_$(corner).lib)

$(TOP)/age_top.lef: $(call top_inputs,$(TOP_DEF) flow/age_top/abstract.tcl)
	$(call top_stage,abstract,abstract,TOP_DEF=$(TOP_DEF))

# Each corner is written from sign-off's parasitics of that corner, the
# ones that the hand-off carries.
define top_timing_view
$(TOP)/age_top_$(1).lib: $(call top_inputs,$(TOP_DEF) $(TOP_SDC) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST) \
                           $(SIGNOFF_TOP)/parasitics/$(2).spef flow/age_top/abstract.tcl)
	$$(call top_stage,abstract,timing_view_$(1),TOP_DEF=$(TOP_DEF) CORNER=$(1) \
	  PARASITICS=$(SIGNOFF_TOP)/parasitics/$(2).spef)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_timing_view,$(corner),$(parasitics_$(corner)))))

# ---- view check ---------------------------------------------------------------------

# netlist ports against the LEF and each Liberty view of a level
check_views   = VIEW_DESIGN=$(1) VIEW_NETLIST=$(2) VIEW_LEF=$(3) VIEW_LIBS="$(4)" \
                $(LAYOUT) scripts/check_views.tcl 2>&1 | tee $(CHECKS)/handoff/views_$(1).log

views-check-with: THREADS = 1
views-check-with:
	mkdir -p $(CHECKS)/handoff
	$(call check_views,$(VIEW_DESIGN),$(VIEW_NETLIST),$(VIEW_LEF),$(VIEW_LIBS))

# ---- pin order ----------------------------------------------------------------------

floorplan-check-top: $(TOP_DEF)
	python3 scripts/check_floorplan.py --level age_top --def $(TOP_DEF)

# ---- hand-off folder ------------------------------------------------------------------

SLICE_HANDOFF      := $(HANDOFF)/age_slice
TOP_HANDOFF        := $(HANDOFF)/age_top
SLICE_HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/age_slice_$(corner).lib)
TOP_HANDOFF_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/age_top_$(corner).lib)

# The folder is written afresh, so that the manifest lists nothing stale.
# The kit has one set of extraction rules, so sign-off's three corners
# extract the same parasitics. A level then hands over one SPEF for every
# corner, and three only if they differ.
hand_off_spef = if cmp -s $(1)/SS.spef $(1)/TT.spef && cmp -s $(1)/SS.spef $(1)/FF.spef; then \
                  cp $(1)/SS.spef $(2)/$(3).spef; \
                else \
                  cp $(1)/SS.spef $(2)/$(3)_slow.spef; \
                  cp $(1)/TT.spef $(2)/$(3)_typical.spef; \
                  cp $(1)/FF.spef $(2)/$(3)_fast.spef; \
                fi

handoff: THREADS = $(TOP_THREADS)
handoff: $(SLICE_GDS) $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST) $(SLICE_NETLIST) \
         $(foreach tag,SS TT FF,$(SIGNOFF_SLICE)/parasitics/$(tag).spef $(SIGNOFF_TOP)/parasitics/$(tag).spef) \
         $(TOP_GDS) $(TOP_DEF) $(TOP_NETLIST) top-views
	test -d $(PORT_BUDGETS) && test -n "$$(ls -A $(PORT_BUDGETS))" \
	  || { echo "FAIL handoff: no port budgets in $(PORT_BUDGETS)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(SLICE_HANDOFF) $(TOP_HANDOFF) $(CHECKS)/handoff

	cp $(SLICE_GDS)                             $(SLICE_HANDOFF)/age_slice.gds
	cp $(SLICE_LEF)                             $(SLICE_HANDOFF)/age_slice.lef
	cp $(SLICE_LIB)                             $(SLICE_HANDOFF)/age_slice_slow.lib
	cp $(SLICE_LIB_TYPICAL)                     $(SLICE_HANDOFF)/age_slice_typical.lib
	cp $(SLICE_LIB_FAST)                        $(SLICE_HANDOFF)/age_slice_fast.lib
	cp $(SLICE_NETLIST)                         $(SLICE_HANDOFF)/age_slice.v
	$(call hand_off_spef,$(SIGNOFF_SLICE)/parasitics,$(SLICE_HANDOFF),age_slice)
	cp constraints/age_slice_func.sdc constraints/age_slice_shift.sdc $(SLICE_HANDOFF)/

	cp $(TOP_GDS)                               $(TOP_HANDOFF)/age_top.gds
	cp $(TOP)/age_top.lef                       $(TOP_HANDOFF)/age_top.lef
	cp $(TOP)/age_top_slow.lib                  $(TOP_HANDOFF)/age_top_slow.lib
	cp $(TOP)/age_top_typical.lib               $(TOP_HANDOFF)/age_top_typical.lib
	cp $(TOP)/age_top_fast.lib                  $(TOP_HANDOFF)/age_top_fast.lib
	cp $(TOP_NETLIST)                           $(TOP_HANDOFF)/age_top.v
	$(call hand_off_spef,$(SIGNOFF_TOP)/parasitics,$(TOP_HANDOFF),age_top)
	cp constraints/age_top_func.sdc constraints/age_top_shift.sdc $(TOP_HANDOFF)/

	cp -r $(PORT_BUDGETS) $(HANDOFF)/budgets
	cp doc/bus_plan.rst doc/bus_plan.csv $(HANDOFF)/
	python3 scripts/pin_order.py --def $(TOP_DEF) --slice-lef $(SLICE_LEF) --out $(HANDOFF)/pin_order.csv

	$(call check_views,age_slice,$(SLICE_HANDOFF)/age_slice.v,$(SLICE_HANDOFF)/age_slice.lef,$(SLICE_HANDOFF_LIBS))
	$(call check_views,age_top,$(TOP_HANDOFF)/age_top.v,$(TOP_HANDOFF)/age_top.lef,$(TOP_HANDOFF_LIBS))
	python3 scripts/handoff_manifest.py $(HANDOFF)
