# ===========================================================================
# Makefile -- FERRET-ISER build from RTL to routed block
# ===========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all

TOP := ferret_iser

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    := $(BUILD)/pnr
CHECK_DIR  := $(BUILD)/checks
EQUIV_DIR  := $(BUILD)/equiv
BENCH_DIR  := $(BUILD)/bench

SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
# Release 2.0 to 2.2 share one design file: release 1.0's RTL and testbench
# with release 1.1's patches and the reset mend, patched into the build
DESIGN      := eco/reset_design.json
DESIGN_JSON = python3 -c 'import json; design = json.load(open("$(DESIGN)")); print($(1))'
RTL_FILES   := $(shell $(call DESIGN_JSON," ".join(design["files"])))
BENCH_TOP   := $(shell $(call DESIGN_JSON,design["bench"]["top"]))
BENCH_FILES := $(shell $(call DESIGN_JSON," ".join(design["bench"]["files"])))
BENCH_INC   := $(shell $(call DESIGN_JSON," ".join(design["bench"]["inc"])))

# The RTL's own segmenter count holds unless a trial names another
# (make synth SEGMENTERS=3)
SEGMENTERS       ?=
SYNTH_PARAMETERS := $(if $(SEGMENTERS),SEGMENTERS=$(SEGMENTERS))

include tools/tools.mk

STAGE := python3 scripts/stage.py

# Layout settings of every grade: each clock port buffered beside its pin,
# each register file's write clock on its read clock, tree buffers moved
# toward their parent where a load lies far out of their way, each port's
# own buffer held beside its pin, and power recovered after the routing
# stage's repair
CTS_ROOT_TCL          ?= flow/clock_root.tcl
CTS_POST_TREE_TCL     ?= flow/regfile_clocks.tcl flow/clock_detour_repair.tcl
ROUTE_POST_REPAIR_TCL ?= flow/area_recovery.tcl
PORT_BUFFERS_HELD     ?= 1

.PHONY: all sources reference synth floorplan place cts route finish views eco checks equiv early floorplan-check \
        global-route-trial bench model signoff release record own-checks ci ci-bench ci-place ci-checks ci-equiv \
        ci-early ci-floorplan-check

all: finish grade compact

$(BUILD):
	mkdir -p $(BUILD)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Release 1.0's RTL and testbench stay as they were frozen; release 1.1's
# patches and the reset mend are applied to a copy
SOURCE_DIR     := $(BUILD)/reset/src
SOURCE_PATCHES := eco/rtl.patch eco/bench.patch eco/reset_rtl.patch eco/reset_bench.patch

sources: | $(BUILD)
	mkdir -p $(BUILD)/reset
	@$(STAGE) sources $(BUILD)/reset/sources.key \
	  --inputs rtl tb models $(SOURCE_PATCHES) scripts/eco_sources.sh \
	  --outputs $(SOURCE_DIR) \
	  --log $(BUILD)/reset/sources.log \
	  -- bash scripts/eco_sources.sh $(SOURCE_DIR) $(SOURCE_PATCHES)

synth: sources
	mkdir -p $(SYNTH_DIR)
	@$(STAGE) synth $(SYNTH_DIR)/key \
	  --inputs $(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_INPUTS) \
	  --settings "$(SYNTH_PARAMETERS) $(PLATFORM_DIR) $(TOOL_VERSIONS)" \
	  --outputs $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/hints \
	  --log $(SYNTH_DIR)/synth.log \
	  -- $(SYNTH_RUN)

# ---------------------------------------------------------------------------
# Layout, one script a stage
# ---------------------------------------------------------------------------

PLACED := $(PNR_DIR)/3_detail_place

LAYOUT_COMMON := flow/libraries.tcl $(SDC_FUNC)

floorplan: synth
	mkdir -p $(PNR_DIR)
	@$(STAGE) floorplan $(PNR_DIR)/floorplan.key \
	  --inputs $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(LAYOUT_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/power_sources.toml \
	  --log $(PNR_DIR)/logs/floorplan.log \
	  -- $(LAYOUT_RUN) flow/floorplan.tcl

# Release 1.0's floorplan from its frozen RTL holds the ports, pins, pin
# order and outline that every release keeps
REFERENCE_DIR := $(BUILD)/reference
REFERENCE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

reference: | $(BUILD)
	$(MAKE) --no-print-directory SYNTH_DIR=$(REFERENCE_DIR)/synth PNR_DIR=$(REFERENCE_DIR)/pnr \
	  RTL_FILES="$(REFERENCE_RTL)" floorplan

place: floorplan
	@$(STAGE) place $(PNR_DIR)/place.key \
	  --inputs $(PNR_DIR)/1_floorplan.odb flow/place.tcl $(LAYOUT_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PLACED).odb $(PLACED).def $(PLACED).v \
	  --log $(PNR_DIR)/logs/place.log \
	  -- $(LAYOUT_RUN) flow/place.tcl
	@$(STAGE) picture $(PNR_DIR)/picture.key \
	  --inputs $(PLACED).def scripts/layout_picture.tcl scripts/layout_picture.py scripts/unit_placement.tcl \
	  --outputs $(PLACED).png \
	  --log $(PNR_DIR)/logs/picture.log \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED).def \
	       LAYOUT_PNG=$(PLACED).png openroad -no_init -exit scripts/layout_picture.tcl

# The back end times both modes at every corner and sources its own tables
BACK_END_COMMON := $(LAYOUT_COMMON) $(SDC_SHIFT) flow/corners.tcl flow/held_nets.tcl scripts/layout_reports.tcl

cts: place
	@$(STAGE) cts $(PNR_DIR)/cts.key \
	  --inputs $(PLACED).odb flow/cts.tcl $(CTS_ROOT_TCL) $(CTS_POST_TREE_TCL) $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def \
	  --log $(PNR_DIR)/logs/cts.log \
	  -- $(LAYOUT_RUN) flow/cts.tcl

route: cts
	@$(STAGE) route $(PNR_DIR)/route.key \
	  --inputs $(PNR_DIR)/4_cts.odb flow/route.tcl $(ROUTE_POST_REPAIR_TCL) $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def $(PNR_DIR)/5_route.spef \
	  --log $(PNR_DIR)/logs/route.log \
	  -- $(LAYOUT_RUN) flow/route.tcl

# Timing repair on the routed database with the routing stage's extraction.
# A database with nothing to fix passes through unchanged.
eco: route
	@$(STAGE) eco $(PNR_DIR)/eco.key \
	  --inputs $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def $(PNR_DIR)/5_route.spef flow/eco.tcl \
	    $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PNR_DIR)/5_2_eco.odb $(PNR_DIR)/5_2_eco.def $(PNR_DIR)/5_2_eco.spef \
	  --log $(PNR_DIR)/logs/eco.log \
	  -- $(LAYOUT_RUN) flow/eco.tcl

FINAL := $(PNR_DIR)/6_final
FINAL_FILES := $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds $(FINAL).png \
               $(FINAL)_ss.spef $(FINAL)_tt.spef $(FINAL)_ff.spef

finish: eco
	@$(STAGE) finish $(PNR_DIR)/finish.key \
	  --inputs $(PNR_DIR)/5_2_eco.odb flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl \
	    scripts/layout_picture.py scripts/unit_placement.tcl \
	    $(LAYOUT_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(FINAL_FILES) \
	  --log $(PNR_DIR)/logs/finish.log \
	  -- $(LAYOUT_RUN) flow/finish.tcl

# Hand-off views from the final layout, each timing session with one corner
# loaded: the abstract, parasitics, a functional Liberty view a corner, a
# shift-mode one at SS and FF, and an SDC a mode and corner. The SDC files
# are read back alone in OpenSTA and held to the last sign-off run, which
# must be of this layout and these constraints, and the shift-mode views are
# timed against the netlist under them. The abstract check and the check of
# the sign-off report's layout are first seen to fail on their bad cases.
# Copies of the project's SDC that earlier runs left there are removed.
# Each grade's views are written in its own layout's folder, from its own
# functional SDC and sign-off run.
VIEWS          := $(PNR_DIR)/views
VIEWS_WORK     := $(PNR_DIR)/views_work
VIEWS_ENV       = $(LAYOUT_ENV) VIEW_TOP=$(TOP)
VIEWS_VERSIONS := $(shell openroad -version 2>&1; sta -version 2>&1)
VIEWS_OPENROAD  = env $(VIEWS_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_STA       = env $(VIEWS_ENV) sta -no_init -no_splash -threads $(THREADS) -exit

define VIEWS_ABSTRACT
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/func_without_drivers.sdc
	cp $(FINAL).v $(VIEWS)/$(TOP).v
	cp $(FINAL).gds $(VIEWS)/$(TOP).gds
	@$(STAGE) views_abstract $(PNR_DIR)/views_abstract.key \
	  --inputs $(FINAL).odb flow/views_abstract.tcl \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(VIEWS)/$(TOP).lef \
	  --log $(PNR_DIR)/logs/views_abstract.log \
	  -- $(LAYOUT_RUN) flow/views_abstract.tcl
endef

define VIEWS_TIMING
	@$(STAGE) views_parasitics $(PNR_DIR)/views_parasitics.key \
	  --inputs $(FINAL).def flow/views_parasitics.tcl flow/libraries.tcl \
	  --settings "$(VIEWS_ENV) $(VIEWS_VERSIONS)" \
	  --outputs $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_tt.spef $(VIEWS)/$(TOP)_ff.spef \
	  --log $(PNR_DIR)/logs/views_parasitics.log \
	  -- $(VIEWS_OPENROAD) flow/views_parasitics.tcl
	@for corner in ss tt ff; do \
	  $(STAGE) views_$$corner $(PNR_DIR)/views_$$corner.key \
	    --inputs $(FINAL).odb $(VIEWS)/$(TOP)_$$corner.spef flow/views_timing.tcl $(SDC_FUNC) \
	    --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS) $$corner" \
	    --outputs $(VIEWS)/$(TOP)_$$corner.lib \
	    --log $(PNR_DIR)/logs/views_$$corner.log \
	    -- env VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/views_timing.tcl || exit 1; \
	done
	@for corner in ss ff; do \
	  $(STAGE) views_shift_$$corner $(PNR_DIR)/views_shift_$$corner.key \
	    --inputs $(FINAL).odb $(VIEWS)/$(TOP)_$$corner.spef flow/views_shift.tcl flow/views_session.tcl $(SDC_SHIFT) \
	    --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS) $$corner" \
	    --outputs $(VIEWS)/$(TOP)_shift_$$corner.lib \
	    --log $(PNR_DIR)/logs/views_shift_$$corner.log \
	    -- env VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/views_shift.tcl || exit 1; \
	done
	@for entry in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in ss tt ff; do \
	    $(STAGE) views_sdc_$${mode}_$$corner $(PNR_DIR)/views_sdc_$${mode}_$$corner.key \
	      --inputs $(FINAL).def $(VIEWS)/$(TOP)_$$corner.spef $$sdc \
	        flow/views_sdc.tcl flow/views_sdc_write.tcl flow/views_session.tcl \
	      --settings "$(VIEWS_ENV) $(VIEWS_VERSIONS) $$mode $$corner" \
	      --outputs $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc $(VIEWS_WORK)/$${mode}_$$corner.project \
	      --log $(PNR_DIR)/logs/views_sdc_$${mode}_$$corner.log \
	      -- env VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc \
	           $(VIEWS_OPENROAD) flow/views_sdc.tcl || exit 1; \
	    $(STAGE) views_sdc_check_$${mode}_$$corner $(PNR_DIR)/views_sdc_check_$${mode}_$$corner.key \
	      --inputs $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$$corner.spef \
	        flow/views_sdc_check.tcl flow/views_session.tcl \
	      --settings "$(VIEWS_ENV) $(VIEWS_VERSIONS) $$mode $$corner" \
	      --outputs $(VIEWS_WORK)/$${mode}_$$corner.handoff \
	      --log $(PNR_DIR)/logs/views_sdc_check_$${mode}_$$corner.log \
	      -- env VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_STA) flow/views_sdc_check.tcl || exit 1; \
	  done; \
	done
	@for corner in ss ff; do \
	  $(STAGE) views_shift_check_$$corner $(PNR_DIR)/views_shift_check_$$corner.key \
	    --inputs $(VIEWS)/$(TOP)_shift_$$corner.lib $(VIEWS)/$(TOP)_shift_$$corner.sdc $(VIEWS)/$(TOP).v \
	      $(VIEWS)/$(TOP)_$$corner.spef flow/views_shift_check.tcl flow/views_session.tcl \
	    --settings "$(VIEWS_ENV) $(VIEWS_VERSIONS) $$corner" \
	    --outputs $(VIEWS_WORK)/shift_$$corner.ports \
	    --log $(PNR_DIR)/logs/views_shift_check_$$corner.log \
	    -- env VIEW_CORNER=$$corner $(VIEWS_STA) flow/views_shift_check.tcl || exit 1; \
	done
	rm -f $(PNR_DIR)/reports/views_sdc.rpt $(PNR_DIR)/reports/views_ports.rpt $(PNR_DIR)/reports/views_ports_shift.rpt \
	  $(PNR_DIR)/reports/views_abstract.rpt
	rm -rf $(VIEWS_WORK)/abstract_cases $(VIEWS_WORK)/report_cases
	mkdir -p $(VIEWS_WORK)/abstract_cases $(VIEWS_WORK)/report_cases
	status=0; \
	python3 tests/cases/views_sdc/bad_reports.py $(SIGNOFF_OUT)/report.json $(FINAL).def $(VIEWS_WORK)/report_cases || status=1; \
	for case in other_layout no_layout; do \
	  if env $(VIEWS_ENV) SIGNOFF_REPORT=$(VIEWS_WORK)/report_cases/$$case.json tclsh flow/views_sdc_compare.tcl \
	       > $(PNR_DIR)/logs/views_sdc_compare_$$case.log 2>&1; then \
	    echo "views check passed its bad case $$case"; status=1; \
	  fi; \
	done; \
	grep -H -m 1 'is of another layout' $(PNR_DIR)/logs/views_sdc_compare_other_layout.log || status=1; \
	grep -H -m 1 'names no .*6_final.def' $(PNR_DIR)/logs/views_sdc_compare_no_layout.log || status=1; \
	env $(VIEWS_ENV) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json tclsh flow/views_sdc_compare.tcl || status=1; \
	for mode in func shift; do \
	  env VIEW_MODE=$$mode $(VIEWS_STA) flow/views_ports.tcl > $(PNR_DIR)/logs/views_ports_$$mode.log 2>&1 || status=1; \
	done; \
	tail -n 3 $(PNR_DIR)/reports/views_ports.rpt $(PNR_DIR)/reports/views_ports_shift.rpt || status=1; \
	tclsh tests/cases/views_abstract/bad_abstracts.tcl $(VIEWS)/$(TOP).lef $(VIEWS_WORK)/abstract_cases || status=1; \
	for case in open_grid covered_straps; do \
	  if env VIEW_LEF=$(VIEWS_WORK)/abstract_cases/$$case.lef VIEW_REPORT=$(VIEWS_WORK)/abstract_cases/$$case.rpt \
	       $(LAYOUT_RUN) flow/views_abstract_check.tcl > $(PNR_DIR)/logs/views_abstract_$$case.log 2>&1; then \
	    echo "abstract check passed its bad case $$case"; status=1; \
	  fi; \
	done; \
	grep -H -m 1 'is neither pin nor obstruction' $(VIEWS_WORK)/abstract_cases/open_grid.rpt || status=1; \
	grep -H -m 1 'lie under an obstruction' $(VIEWS_WORK)/abstract_cases/covered_straps.rpt || status=1; \
	$(LAYOUT_RUN) flow/views_abstract_check.tcl > $(PNR_DIR)/logs/views_abstract_check.log 2>&1 || status=1; \
	tail -n 3 $(PNR_DIR)/reports/views_abstract.rpt || status=1; \
	exit $$status
endef

define VIEWS_LEF_CHECK
	rm -rf $(VIEWS_WORK)/lef_cases $(PNR_DIR)/reports/views_lef.rpt
	mkdir -p $(VIEWS_WORK)/lef_cases
	status=0; \
	tclsh tests/cases/views_lef/bad_lefs.tcl $(LEF_REFERENCE) $(VIEWS_WORK)/lef_cases || status=1; \
	for case in moved_pin other_layer missing_pin swapped_pins changed_size moved_origin; do \
	  if tclsh flow/views_lef_compare.tcl $(LEF_REFERENCE) $(VIEWS_WORK)/lef_cases/$$case.lef \
	       $(VIEWS_WORK)/lef_cases/$$case.rpt > $(PNR_DIR)/logs/views_lef_$$case.log 2>&1; then \
	    echo "LEF compare passed its bad case $$case"; status=1; \
	  fi; \
	done; \
	grep -H -m 1 'shape 1 is at ' $(VIEWS_WORK)/lef_cases/moved_pin.rpt || status=1; \
	grep -H -m 1 'shape 1 is on ' $(VIEWS_WORK)/lef_cases/other_layer.rpt || status=1; \
	grep -H -m 1 'of the reference is missing' $(VIEWS_WORK)/lef_cases/missing_pin.rpt || status=1; \
	grep -H -m 1 'in another order' $(VIEWS_WORK)/lef_cases/swapped_pins.rpt || status=1; \
	grep -H -m 1 '^SIZE .* differs' $(VIEWS_WORK)/lef_cases/changed_size.rpt || status=1; \
	grep -H -m 1 '^ORIGIN .* differs' $(VIEWS_WORK)/lef_cases/moved_origin.rpt || status=1; \
	tclsh flow/views_lef_compare.tcl $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef $(PNR_DIR)/reports/views_lef.rpt \
	  > $(PNR_DIR)/logs/views_lef_compare.log 2>&1 || status=1; \
	sed -n -E '/^(PASS|FAIL)$$/,$$p' $(PNR_DIR)/reports/views_lef.rpt || tail -n 5 $(PNR_DIR)/logs/views_lef_compare.log; \
	exit $$status
endef

# A derivative's abstract keeps release 1.2's pins, layers, edges and order
# along each edge in an outline of its own; the comparison is first seen to
# fail on four altered copies and to pass on release 1.2's pins moved along
# their edges into the new outline
define VIEWS_LEF_ORDER_CHECK
	rm -rf $(VIEWS_WORK)/lef_cases $(PNR_DIR)/reports/views_lef.rpt
	mkdir -p $(VIEWS_WORK)/lef_cases
	status=0; \
	tclsh tests/cases/views_lef/bad_lefs_derivative.tcl $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef $(VIEWS_WORK)/lef_cases || status=1; \
	for case in other_edge swapped_along_edge changed_layer dropped_pin; do \
	  if tclsh flow/views_lef_compare.tcl -derivative $(LEF_REFERENCE) $(VIEWS_WORK)/lef_cases/$$case.lef \
	       $(VIEWS_WORK)/lef_cases/$$case.rpt > $(PNR_DIR)/logs/views_lef_$$case.log 2>&1; then \
	    echo "LEF order compare passed its bad case $$case"; status=1; \
	  fi; \
	done; \
	grep -H -m 1 'edge where the reference has it on' $(VIEWS_WORK)/lef_cases/other_edge.rpt || status=1; \
	grep -H -m 1 'order along the .* edge differs' $(VIEWS_WORK)/lef_cases/swapped_along_edge.rpt || status=1; \
	grep -H -m 1 'has layers .* where the reference has' $(VIEWS_WORK)/lef_cases/changed_layer.rpt || status=1; \
	grep -H -m 1 'of the reference is missing' $(VIEWS_WORK)/lef_cases/dropped_pin.rpt || status=1; \
	tclsh flow/views_lef_compare.tcl -derivative $(LEF_REFERENCE) $(VIEWS_WORK)/lef_cases/scaled_reference.lef \
	  $(VIEWS_WORK)/lef_cases/scaled_reference.rpt > $(PNR_DIR)/logs/views_lef_scaled_reference.log 2>&1 || status=1; \
	tclsh flow/views_lef_compare.tcl -derivative $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef $(PNR_DIR)/reports/views_lef.rpt \
	  > $(PNR_DIR)/logs/views_lef_compare.log 2>&1 || status=1; \
	sed -n -E '/^(PASS|FAIL)$$/,$$p' $(PNR_DIR)/reports/views_lef.rpt || tail -n 5 $(PNR_DIR)/logs/views_lef_compare.log; \
	exit $$status
endef

.PHONY: main-views grade-views compact-views

# Release 2.0's abstract, the reference of the other two
MAIN_LEF := $(PNR_DIR)/views/$(TOP).lef

views: main-views grade-views compact-views

# Release 2.0's views, from the 937.5 MHz grade's layout and sign-off run
main-views: finish
	$(VIEWS_ABSTRACT)
	$(VIEWS_TIMING)

# The 1 GHz grade is a drop-in replacement for the 937.5 MHz grade, so its
# abstract must hold release 2.0's pins, in the same order and with the same
# shapes, and its outline. That check is first seen to fail on altered
# copies of release 2.0's abstract, and a miss stops the views before the
# timing ones.
grade-views: private SYNTH_DIR = $(GRADE_DIR)/synth
grade-views: private PNR_DIR = $(GRADE_PNR)
grade-views: private FINAL = $(GRADE_FINAL)
grade-views: private VIEWS = $(GRADE_PNR)/views
grade-views: private VIEWS_WORK = $(GRADE_PNR)/views_work
grade-views: private SIGNOFF_OUT = $(GRADE_SIGNOFF_OUT)
grade-views: private SDC_FUNC = $(GRADE_SDC)
grade-views: private LEF_REFERENCE = $(MAIN_LEF)
grade-views: grade main-views
	$(VIEWS_ABSTRACT)
	$(VIEWS_LEF_CHECK)
	$(VIEWS_TIMING)

# The derivative's views, its LEF held to release 2.0's pins and order
compact-views: private PNR_DIR = $(COMPACT_PNR)
compact-views: private FINAL = $(COMPACT_FINAL)
compact-views: private VIEWS = $(COMPACT_PNR)/views
compact-views: private VIEWS_WORK = $(COMPACT_PNR)/views_work
compact-views: private SIGNOFF_OUT = $(COMPACT_SIGNOFF_OUT)
compact-views: private LEF_REFERENCE = $(MAIN_LEF)
compact-views: compact main-views
	$(VIEWS_ABSTRACT)
	$(VIEWS_LEF_ORDER_CHECK)
	$(VIEWS_TIMING)

# ---------------------------------------------------------------------------
# Checks on the placed block
# ---------------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies, read from the stage logs and from a fresh session.
# The checks are first seen to fail on their bad cases.
checks: place
	mkdir -p $(CHECK_DIR)
	bash scripts/test_check_placed.sh $(PLACED).odb $(CHECK_DIR)/cases -- $(LAYOUT_RUN)
	if grep -E -n '$(LAYOUT_LOG_FAULTS)' $(PNR_DIR)/logs/floorplan.log $(PNR_DIR)/logs/place.log; then \
	  echo "stage logs show constraints that match nothing"; exit 1; fi
	@$(STAGE) checks $(CHECK_DIR)/key \
	  --inputs $(PLACED).odb scripts/check_placed.tcl flow/libraries.tcl $(SDC_FUNC) \
	  --settings "$(TOOL_VERSIONS)" \
	  --outputs $(CHECK_DIR)/check_placed.log \
	  --log $(CHECK_DIR)/check_placed.log \
	  -- env PLACED_DB=$(PLACED).odb CHECK_OUT=$(CHECK_DIR) CHECK_SDC=$(SDC_FUNC) \
	       PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/check_placed.tcl
	grep '^check ' $(CHECK_DIR)/check_placed.log
	python3 scripts/check_sources.py $(SIGNOFF_COMMON) $(PNR_DIR)/power_sources.toml

# The placed netlist is proved equal to the RTL in two steps: synthesis
# against the RTL, guided by synthesis's own stages, then the placed netlist
# against synthesis. The checker refuses linked paths and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
equiv: place
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in
	$(EQUIV_REFERENCE_RUN) > $(EQUIV_DIR)/rtl/reference.log 2>&1
	python3 scripts/remove_port.py $(TOP) $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/rtl/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/rtl/in/hints
	cp $(EQUIV_DIR)/rtl/in/netlist.v $(EQUIV_DIR)/layout/in/synthesized.v
	python3 scripts/remove_port.py $(TOP) $(PLACED).v $(EQUIV_DIR)/layout/in/netlist.v scan_out
	sed -e "s#@LIBERTY@#$(EQUIV_LIBERTY)#" -e "s#@THREADS@#$(THREADS)#" $(EQUIV_RTL_JOB) > $(EQUIV_DIR)/rtl/job.yaml
	sed -e "s#@LIBERTY@#$(EQUIV_LIBERTY)#" -e "s#@THREADS@#$(THREADS)#" $(EQUIV_LAYOUT_JOB) > $(EQUIV_DIR)/layout/job.yaml
	status=0; \
	for step in rtl layout; do \
	  ( cd $$(realpath $(EQUIV_DIR)/$$step) && $(EQUIV_RUN) > run.log 2>&1 ) || status=1; \
	  echo "$$step: $$(grep -h 'Verdict' $(EQUIV_DIR)/$$step/equiv.log | tail -1 | sed 's/.*Verdict/Verdict/')"; \
	done; \
	exit $$status

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_COMMON ?= signoff/$(TOP).common.toml
EARLY_OUT      ?= $(BUILD)/signoff/early

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(EARLY_OUT)

# A floorplan judged at global route, from the tree step's database:
# overflow by layer, a congestion map, cell density by region and the worst
# paths at SS after the routing stage's own repair
global-route-trial: cts
	if python3 scripts/route_density.py --def $(PLACED).def --guide tests/cases/route_density/truncated.guide \
	     --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --adjust M2=0.5,M3=0.35,M4=0.2,M5=0.25,M6=0.15,M7=0.2 \
	     --out-prefix $(PNR_DIR)/route_density_bad_case > $(PNR_DIR)/route_density_bad_case.log 2>&1; then \
	  echo "route density report passed its bad case, a truncated guide"; exit 1; fi
	grep -H -m 1 'unparsed guide line' $(PNR_DIR)/route_density_bad_case.log
	@$(STAGE) global_route_trial $(PNR_DIR)/global_route_trial.key \
	  --inputs $(PNR_DIR)/4_cts.odb flow/global_route_trial.tcl scripts/route_density.py $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(PNR_DIR)/5_1_trial.def $(PNR_DIR)/reports/5_1_trial.rpt \
	  --log $(PNR_DIR)/logs/global_route_trial.log \
	  -- $(LAYOUT_RUN) flow/global_route_trial.tcl

# The check is first seen to fail on its own bad cases. A derivative gives
# its outline and utilization, and its layout is first seen to fail against
# release 1.0's.
FLOORPLAN_CHECK_ARGS ?=

floorplan-check: place
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/test_check_floorplan.py
	if [ -n "$(FLOORPLAN_CHECK_ARGS)" ]; then \
	  if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(PLACED).def > $(PNR_DIR)/floorplan_check_release.log; then \
	    echo "floorplan check passed the derivative against release 1.0's outline"; exit 1; fi; \
	  grep -H -m 1 'frozen outline' $(PNR_DIR)/floorplan_check_release.log; \
	fi
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(PLACED).def $(FLOORPLAN_CHECK_ARGS)

# ---------------------------------------------------------------------------
# Simulation, model and sign-off
# ---------------------------------------------------------------------------

# The RTL instantiates two kit cells, whose models need the kit's primitives
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

bench: sources
	python3 scripts/run_bench.py --design $(DESIGN) --out $(BENCH_DIR) -- $(SIM_RUN)

model:
	bash model/run.sh

SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

# Releases 2.0 to 2.2 are rebuilt and signed off, the 1 GHz grade and the
# derivative side by side and then the 937.5 MHz grade, and the project's own
# checks run on every layout beside the last sign-off run. The own checks are
# no sign-off run, so they share the machine with it; their output follows at
# the end. Sign-off's own thread count does not change its figures.
SIGNOFF_JOBS      := 8
SIGNOFF_PAIR_JOBS := 6

signoff: finish grade compact reference
	status=0; \
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_PAIR_JOBS) --out $(COMPACT_SIGNOFF_OUT) \
	  > $(COMPACT_DIR)/signoff.log 2>&1 & compact_run=$$!; \
	signoff run signoff/$(TOP)_1ghz.toml -j $(SIGNOFF_PAIR_JOBS) --out $(GRADE_SIGNOFF_OUT) \
	  > $(GRADE_DIR)/signoff.log 2>&1 & grade_run=$$!; \
	wait $$compact_run || status=1; \
	wait $$grade_run || status=1; \
	tail -n 1 $(COMPACT_DIR)/signoff.log $(GRADE_DIR)/signoff.log; \
	$(MAKE) --no-print-directory compact-own-checks > $(COMPACT_DIR)/own_checks.log 2>&1 & compact_checks=$$!; \
	$(MAKE) --no-print-directory grade-own-checks > $(GRADE_DIR)/own_checks.log 2>&1 & grade_checks=$$!; \
	$(MAKE) --no-print-directory own-checks > $(PNR_DIR)/own_checks.log 2>&1 & main_checks=$$!; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(PNR_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 1 $(PNR_DIR)/signoff.log; \
	wait $$compact_checks || status=1; \
	wait $$grade_checks || status=1; \
	wait $$main_checks || status=1; \
	cat $(PNR_DIR)/own_checks.log $(GRADE_DIR)/own_checks.log $(COMPACT_DIR)/own_checks.log; \
	exit $$status

# The release bars on the three layouts, two runs side by side and then the
# third. The release compares its figures with runs/signoff.csv, which a run
# of its own writes for each grade (make record, make grade-record, make
# compact-record, one at a time since they share the file).
release: finish grade compact reference
	status=0; \
	signoff run signoff/$(TOP)_compact.toml --release -j $(SIGNOFF_PAIR_JOBS) --out $(BUILD)/signoff/release_compact \
	  > $(COMPACT_DIR)/release.log 2>&1 & compact_run=$$!; \
	signoff run signoff/$(TOP)_1ghz.toml --release -j $(SIGNOFF_PAIR_JOBS) --out $(BUILD)/signoff/release_1ghz \
	  > $(GRADE_DIR)/release.log 2>&1 & grade_run=$$!; \
	wait $$compact_run || status=1; \
	wait $$grade_run || status=1; \
	signoff run signoff/$(TOP).toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release > $(PNR_DIR)/release.log 2>&1 || status=1; \
	tail -n 1 $(PNR_DIR)/release.log $(GRADE_DIR)/release.log $(COMPACT_DIR)/release.log; \
	exit $$status

record: finish reference
	signoff run signoff/$(TOP).toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record

grade-record: grade reference
	signoff run signoff/$(TOP)_1ghz.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record_1ghz

compact-record: compact reference
	signoff run signoff/$(TOP)_compact.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record_compact

# ---------------------------------------------------------------------------
# The project's own checks on the final layout
# ---------------------------------------------------------------------------

# Targets that the sign-off command does not measure: scan shift, unknown
# control outputs after reset, workload power at TT and at SS, gating share, idle SRAMs, SLVT
# share, utilization, IR drop at 1.25 times full load, tree buffers placed
# away from their parent, and the clock report. Each check is first seen to
# fail on its bad case (for the tree buffers, a limit of 5 um); every check
# runs, and the target fails if any of them failed. Release 2.0's layout by
# default; grade-own-checks and compact-own-checks run them on the other two
OWN        ?= $(BUILD)/own_checks
OWN_PNR    ?= $(PNR_DIR)
OWN_FINAL  ?= $(FINAL)
OWN_DESIGN ?= $(DESIGN)

# Flop skew allowance of the layout at SS and FF, and for an ECO the mean
# arrival of its start (specification, sections 13.3, 14.5 and 15)
OWN_SKEW_ALLOWANCE ?= ss 45 ff 28
OWN_MEAN_REFERENCE ?=
OWN_SKEW_BAD_CASE  ?=
# Utilization target of a derivative, and the release's target as its bad case
OWN_UTILIZATION          ?=
OWN_UTILIZATION_BAD_CASE ?=
OWN_LAYOUT_RUN = $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$(OWN_PNR),$(LAYOUT_RUN))

own-checks: finish
	mkdir -p $(OWN)
	export PLATFORM_DIR=$(PLATFORM_DIR) PYTHONDONTWRITEBYTECODE=1 DESIGN_JSON=$(OWN_DESIGN); status=0; \
	python3 scripts/scan_shift.py --netlist $(PNR_DIR)/2_global_place.v --chains $(PNR_DIR)/scan_chains.txt \
	  --out $(OWN)/scan_placed --simulator '$(GATE_SIM_RUN)' || status=1; \
	python3 scripts/scan_shift.py --netlist $(OWN_FINAL).v --chains $(PNR_DIR)/scan_chains.txt \
	  --out $(OWN)/scan_final --simulator '$(GATE_SIM_RUN)' || status=1; \
	python3 scripts/x_after_reset.py --rtl --out $(OWN)/x_rtl --simulator '$(GATE_SIM_RUN)' || status=1; \
	python3 scripts/x_after_reset.py --netlist $(OWN_FINAL).v --out $(OWN)/x_final --simulator '$(GATE_SIM_RUN)' || status=1; \
	python3 scripts/workload_activity.py --netlist $(OWN_FINAL).v --out $(OWN)/activity \
	  --simulator '$(GATE_SIM_RUN)' --activity '$(GATE_SIM_ACTIVITY)' || status=1; \
	python3 scripts/workload_power.py --netlist $(OWN_FINAL).v --spef $(OWN_FINAL)_tt.spef \
	  --activity $(OWN)/activity --out $(OWN)/power || status=1; \
	python3 scripts/workload_power.py --corner ss --netlist $(OWN_FINAL).v --spef $(OWN_FINAL)_ss.spef \
	  --activity $(OWN)/activity --out $(OWN)/power_ss || status=1; \
	if python3 scripts/workload_power.py --corner ss --netlist tests/cases/workload_power/leakage/netlist.v \
	     --spef tests/cases/workload_power/netlist.spef --sdc tests/cases/workload_power/netlist.sdc \
	     --activity tests/cases/workload_power/leakage --out $(OWN)/power_ss_bad_case > $(OWN)/power_ss_bad_case.log; then \
	  echo "SS power check passed its bad case, idle SLVT leakage"; status=1; fi; \
	grep -H -m 1 '^FAIL  quarter load' $(OWN)/power_ss_bad_case.log || status=1; \
	python3 scripts/sram_idle.py --netlist $(OWN_FINAL).v --saif $(OWN)/activity/workload_idle.saif || status=1; \
	python3 scripts/gated_flops.py $(OWN_FINAL).v || status=1; \
	python3 scripts/slvt_share.py $(OWN_FINAL).v || status=1; \
	python3 scripts/utilization.py $(OWN_FINAL).def $(OWN_UTILIZATION) || status=1; \
	if [ -n "$(OWN_UTILIZATION_BAD_CASE)" ]; then \
	  if python3 scripts/utilization.py $(OWN_FINAL).def $(OWN_UTILIZATION_BAD_CASE) > $(OWN)/utilization_bad_case.log; then \
	    echo "utilization check passed its bad case, target $(OWN_UTILIZATION_BAD_CASE)"; status=1; fi; \
	  grep -H -m 1 '^FAIL' $(OWN)/utilization_bad_case.log || status=1; \
	fi; \
	python3 scripts/ir_drop.py --def $(OWN_FINAL).def --spef $(OWN_FINAL)_tt.spef --saif $(OWN)/activity/workload_full.saif \
	  --sources $(PNR_DIR)/power_sources.toml --out $(OWN)/ir || status=1; \
	python3 scripts/test_checks.py --simulator '$(GATE_SIM_RUN)' --activity '$(GATE_SIM_ACTIVITY)' \
	  --out $(OWN)/tests --def $(OWN_FINAL).def --spef $(OWN_FINAL)_tt.spef \
	  --saif $(OWN)/activity/workload_full.saif --sources $(PNR_DIR)/power_sources.toml \
	  --layout-run "$(OWN_LAYOUT_RUN)" || status=1; \
	$(OWN_LAYOUT_RUN) scripts/clock_slew.tcl > $(OWN)/clock_slew.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  clock slew' $(OWN)/clock_slew.log || status=1; \
	if env CLOCK_DETOUR_LIMIT=5 $(OWN_LAYOUT_RUN) scripts/clock_detour.tcl > $(OWN)/clock_detour_bad_case.log 2>&1; then \
	  echo "clock detour check passed its bad case, a limit of 5 um"; status=1; fi; \
	grep -H -m 1 '^FAIL  clock detour' $(OWN)/clock_detour_bad_case.log || status=1; \
	$(OWN_LAYOUT_RUN) scripts/clock_detour.tcl > $(OWN)/clock_detour.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)  clock detour' $(OWN)/clock_detour.log || status=1; \
	if env CLOCK_REPORTS=$(OWN)/clock_late_read CLOCK_CORNERS=ss CLOCK_SKEW_ALLOWANCE="$(OWN_SKEW_ALLOWANCE)" \
	     $(subst SDC_FUNC=$(SDC_FUNC),SDC_FUNC=tests/cases/clock_skew/func_late_read_clock.sdc,$(OWN_LAYOUT_RUN)) \
	     scripts/report_clock_tree.tcl > $(OWN)/clock_late_read.log 2>&1; then \
	  echo "clock report passed its bad case, read clocks 600 ps late"; status=1; fi; \
	grep -H -m 1 '^FAIL  register file clocks' $(OWN)/clock_late_read.log || status=1; \
	if [ -n "$(OWN_SKEW_BAD_CASE)" ]; then \
	  if env CLOCK_REPORTS=$(OWN)/clock_skew_bad_case CLOCK_SKEW_ALLOWANCE="$(OWN_SKEW_ALLOWANCE)" \
	       $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$(OWN_SKEW_BAD_CASE),$(LAYOUT_RUN)) scripts/report_clock_tree.tcl \
	       > $(OWN)/clock_skew_bad_case.log 2>&1; then \
	    echo "clock skew check passed its bad case, $(OWN_SKEW_BAD_CASE)"; status=1; fi; \
	  grep -H -m 1 '^FAIL  clock skew' $(OWN)/clock_skew_bad_case.log || status=1; \
	fi; \
	env CLOCK_SKEW_ALLOWANCE="$(OWN_SKEW_ALLOWANCE)" $(if $(OWN_MEAN_REFERENCE),CLOCK_MEAN_REFERENCE="$(OWN_MEAN_REFERENCE)") \
	  $(OWN_LAYOUT_RUN) scripts/report_clock_tree.tcl > $(OWN)/clock_tree.log 2>&1 || status=1; \
	cat $(OWN_PNR)/reports/6_final_clock_insertion.txt || status=1; \
	grep -E '^(PASS|FAIL|SKIP)  (clock skew|clock mean|register file clocks)' $(OWN)/clock_tree.log || status=1; \
	grep -q '^PASS  clock skew' $(OWN)/clock_tree.log || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# The 1 GHz grade: the same RTL laid out anew at core_clk 1.0 ns
# ---------------------------------------------------------------------------

# The grade runs the flow in a folder of its own, from synthesis at the
# grade's period, with the grade's constraints and design file, and a hold
# margin kept to the end of the flow
GRADE_DIR    := $(BUILD)/grade
GRADE_PNR    := $(GRADE_DIR)/pnr
GRADE_FINAL  := $(GRADE_PNR)/6_final
GRADE_DESIGN := eco/reset_design_1ghz.json
GRADE_SDC    := constraints/func_1ghz.sdc
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_1ghz

GRADE_HOLD_MARGIN ?= 8

GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_PNR) \
               CHECK_DIR=$(GRADE_DIR)/checks EQUIV_DIR=$(GRADE_DIR)/equiv SDC_FUNC=$(GRADE_SDC) \
               HOLD_MARGIN=$(GRADE_HOLD_MARGIN) CTS_ARGS="$(GRADE_CTS_ARGS)" \
               SIGNOFF_CONFIG=signoff/$(TOP)_1ghz.toml SIGNOFF_COMMON=signoff/$(TOP)_1ghz.common.toml \
               EARLY_OUT=$(BUILD)/signoff/early_1ghz \
               OWN=$(GRADE_DIR)/own_checks OWN_DESIGN=$(GRADE_DESIGN) OWN_SKEW_ALLOWANCE="ss 42 ff 26"

.PHONY: grade-synth grade-place grade-checks grade-equiv grade-early grade-floorplan-check grade \
        grade-own-checks grade-record ci-grade-bench

grade-synth: sources
	$(GRADE_MAKE) synth

grade-place: sources
	$(GRADE_MAKE) place

grade-checks: sources
	$(GRADE_MAKE) checks

grade-equiv: sources
	$(GRADE_MAKE) equiv

grade-early: sources
	$(GRADE_MAKE) early

grade-floorplan-check: sources
	$(GRADE_MAKE) floorplan-check

grade: sources
	$(GRADE_MAKE) finish

grade-own-checks: grade
	$(GRADE_MAKE) own-checks

# ---------------------------------------------------------------------------
# Compact derivative: the 937.5 MHz netlist in an outline at 64% utilization
# ---------------------------------------------------------------------------

# The derivative runs the flow in a folder of its own, from the 937.5 MHz
# grade's synthesis and constraints, in its own outline
COMPACT_DIR    := $(BUILD)/compact
COMPACT_PNR    ?= $(COMPACT_DIR)/pnr
COMPACT_FINAL  := $(COMPACT_PNR)/6_final
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_compact

# Outline in um (specification, section 16)
COMPACT_DIE ?= 178.74 149.04
COMPACT_UTILIZATION   := 0.64
COMPACT_PLACED_GROWTH := 0.038

COMPACT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR) \
                 CHECK_DIR=$(COMPACT_DIR)/checks EQUIV_DIR=$(COMPACT_DIR)/equiv DIE_SIZE="$(COMPACT_DIE)" \
                 SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml SIGNOFF_COMMON=signoff/$(TOP)_compact.common.toml \
                 EARLY_OUT=$(BUILD)/signoff/early_compact \
                 FLOORPLAN_CHECK_ARGS="--die $(COMPACT_DIE) --utilization $(COMPACT_UTILIZATION) --placed-growth $(COMPACT_PLACED_GROWTH)" \
                 OWN=$(COMPACT_DIR)/own_checks OWN_SKEW_ALLOWANCE="ss 45 ff 28" \
                 OWN_UTILIZATION=$(COMPACT_UTILIZATION) OWN_UTILIZATION_BAD_CASE=0.54

.PHONY: compact-place compact-cts compact-global-route compact-checks compact-equiv compact-early \
        compact-floorplan-check compact compact-own-checks compact-record ci-compact-bench

compact-place: sources
	$(COMPACT_MAKE) place

compact-cts: sources
	$(COMPACT_MAKE) cts

compact-global-route: sources
	$(COMPACT_MAKE) global-route-trial

compact-checks: sources
	$(COMPACT_MAKE) checks

compact-equiv: sources
	$(COMPACT_MAKE) equiv

compact-early: sources
	$(COMPACT_MAKE) early

compact-floorplan-check: sources
	$(COMPACT_MAKE) floorplan-check

compact: sources
	$(COMPACT_MAKE) finish

compact-own-checks: compact
	$(COMPACT_MAKE) own-checks

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-bench: sources
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench

ci-grade-bench: sources
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1ghz_bench

ci-compact-bench: sources
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench --out $(BUILD)/signoff/ci_compact_bench

ci-place: place
ci-checks: checks
ci-equiv: equiv
ci-early: early
ci-floorplan-check: floorplan-check

ci: | $(BUILD)
	bash scripts/ci_steps.sh ci-bench ci-grade-bench synth ci-place ci-checks ci-equiv ci-early ci-floorplan-check \
	  grade-place grade-early ci-compact-bench compact-place compact-checks compact-early compact-floorplan-check
