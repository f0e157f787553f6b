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
DESIGN_JSON = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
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

.PHONY: all synth floorplan place cts route finish views eco checks equiv early floorplan-check global-route-trial \
        bench model signoff release record own-checks eco-own-checks eco2-own-checks ci-eco-bench ci-eco2-bench ci ci-bench ci-place ci-checks ci-equiv ci-early ci-floorplan-check

all: finish eco1 eco2 grade eco3 compact

$(BUILD):
	mkdir -p $(BUILD)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: | $(BUILD)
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

.PHONY: eco2-views grade-views grade-abstract eco3-views compact-views

views: eco2-views eco3-views compact-views

# Release 1.2's views come from ECO 2's layout and its sign-off run
eco2-views: private PNR_DIR = $(ECO2_PNR)
eco2-views: private FINAL = $(ECO2_FINAL)
eco2-views: private VIEWS = $(ECO2_PNR)/views
eco2-views: private VIEWS_WORK = $(ECO2_PNR)/views_work
eco2-views: private SIGNOFF_OUT = $(ECO2_SIGNOFF_OUT)
eco2-views: eco2
	$(VIEWS_ABSTRACT)
	$(VIEWS_TIMING)

# The 1 GHz grade, release 1.3, is a drop-in replacement for release 1.2, so
# its abstract must hold release 1.2's pins, in the same order and with the
# same shapes, and its outline. That check is first seen to fail on altered
# copies of release 1.2's abstract, and a miss stops the views before the
# timing ones.
grade-views: private SYNTH_DIR = $(GRADE_DIR)/synth
grade-views: private PNR_DIR = $(GRADE_PNR)
grade-views: private FINAL = $(GRADE_FINAL)
grade-views: private VIEWS = $(GRADE_PNR)/views
grade-views: private VIEWS_WORK = $(GRADE_PNR)/views_work
grade-views: private SIGNOFF_OUT = $(GRADE_SIGNOFF_OUT)
grade-views: private SDC_FUNC = $(GRADE_SDC)
grade-views: private LEF_REFERENCE = $(ECO2_PNR)/views/$(TOP).lef
grade-views: grade eco2-views
	$(VIEWS_ABSTRACT)
	$(VIEWS_LEF_CHECK)
	$(VIEWS_TIMING)

# Release 1.3's abstract alone, the reference of release 1.4's
grade-abstract: private SYNTH_DIR = $(GRADE_DIR)/synth
grade-abstract: private SDC_FUNC = $(GRADE_SDC)
grade-abstract: private PNR_DIR = $(GRADE_PNR)
grade-abstract: private FINAL = $(GRADE_FINAL)
grade-abstract: private VIEWS = $(GRADE_PNR)/views
grade-abstract: grade
	$(VIEWS_ABSTRACT)

# Release 1.4, ECO 3 on the grade, keeps release 1.3's abstract: the same
# pins, order, shapes and outline
eco3-views: private SYNTH_DIR = $(GRADE_DIR)/synth
eco3-views: private PNR_DIR = $(ECO3_PNR)
eco3-views: private FINAL = $(ECO3_FINAL)
eco3-views: private VIEWS = $(ECO3_PNR)/views
eco3-views: private VIEWS_WORK = $(ECO3_PNR)/views_work
eco3-views: private SIGNOFF_OUT = $(ECO3_SIGNOFF_OUT)
eco3-views: private SDC_FUNC = $(GRADE_SDC)
eco3-views: private LEF_REFERENCE = $(GRADE_PNR)/views/$(TOP).lef
eco3-views: eco3 grade-abstract
	$(VIEWS_ABSTRACT)
	$(VIEWS_LEF_CHECK)
	$(VIEWS_TIMING)

# The derivative's views, its LEF held to release 1.2's pins and order
compact-views: private SYNTH_DIR = $(ECO_SYNTH)
compact-views: private PNR_DIR = $(COMPACT_PNR)
compact-views: private FINAL = $(COMPACT_FINAL)
compact-views: private VIEWS = $(COMPACT_PNR)/views
compact-views: private VIEWS_WORK = $(COMPACT_PNR)/views_work
compact-views: private SIGNOFF_OUT = $(COMPACT_SIGNOFF_OUT)
compact-views: private LEF_REFERENCE = $(ECO2_PNR)/views/$(TOP).lef
compact-views: compact eco2-views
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

bench: | $(BUILD)
	python3 scripts/run_bench.py --out $(BENCH_DIR) -- $(SIM_RUN)

model:
	bash model/run.sh

SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

# Releases 1.0 to 1.5 are rebuilt and signed off two configurations at a
# time, and the project's own checks run on release 1.2's layout, on ECO 3's,
# which is release 1.4, and on the compact derivative's, which is release
# 1.5. The own checks are no sign-off run, so they share the machine with the
# sign-off runs; their output follows at the end. Sign-off's own thread count
# does not change its figures.
ECO_SIGNOFF_OUT  := $(BUILD)/signoff/$(TOP)_eco1
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_eco2
SIGNOFF_JOBS     := 8
SIGNOFF_PAIR_JOBS := 6

signoff: finish eco1 eco2 grade eco3 compact
	status=0; \
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_PAIR_JOBS) --out $(COMPACT_SIGNOFF_OUT) \
	  > $(COMPACT_DIR)/signoff.log 2>&1 & compact_run=$$!; \
	signoff run signoff/$(TOP)_1ghz_eco3.toml -j $(SIGNOFF_PAIR_JOBS) --out $(ECO3_SIGNOFF_OUT) \
	  > $(ECO3_DIR)/signoff.log 2>&1 & eco3_run=$$!; \
	wait $$compact_run || status=1; \
	wait $$eco3_run || status=1; \
	tail -n 1 $(COMPACT_DIR)/signoff.log $(ECO3_DIR)/signoff.log; \
	$(MAKE) --no-print-directory compact-own-checks > $(COMPACT_DIR)/own_checks.log 2>&1 & compact_checks=$$!; \
	$(MAKE) --no-print-directory eco3-own-checks > $(ECO3_DIR)/own_checks.log 2>&1 & eco3_checks=$$!; \
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_PAIR_JOBS) --out $(ECO2_SIGNOFF_OUT) \
	  > $(ECO2_DIR)/signoff.log 2>&1 & eco2_run=$$!; \
	signoff run signoff/$(TOP)_1ghz.toml -j $(SIGNOFF_PAIR_JOBS) --out $(GRADE_SIGNOFF_OUT) \
	  > $(GRADE_DIR)/signoff.log 2>&1 & grade_run=$$!; \
	wait $$eco2_run || status=1; \
	wait $$grade_run || status=1; \
	tail -n 1 $(ECO2_DIR)/signoff.log $(GRADE_DIR)/signoff.log; \
	$(MAKE) --no-print-directory eco2-own-checks > $(ECO2_DIR)/own_checks.log 2>&1 & eco2_checks=$$!; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_PAIR_JOBS) --out $(SIGNOFF_OUT) \
	  > $(PNR_DIR)/signoff.log 2>&1 & release_run=$$!; \
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_PAIR_JOBS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_DIR)/signoff.log 2>&1 & eco1_run=$$!; \
	wait $$release_run || status=1; \
	wait $$eco1_run || status=1; \
	tail -n 1 $(PNR_DIR)/signoff.log $(ECO_DIR)/signoff.log; \
	wait $$compact_checks || status=1; \
	wait $$eco3_checks || status=1; \
	wait $$eco2_checks || status=1; \
	cat $(ECO2_DIR)/own_checks.log $(ECO3_DIR)/own_checks.log $(COMPACT_DIR)/own_checks.log; \
	exit $$status

# The release bars on release 1.2's layout, on ECO 3's and on the compact
# derivative's, one after the other. The release compares its figures with
# runs/signoff.csv, which a run of its own writes (make record, make
# eco3-record, make compact-record).
release: eco2 eco3 compact
	status=0; \
	signoff run signoff/$(TOP)_eco2.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release || status=1; \
	signoff run signoff/$(TOP)_1ghz_eco3.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_1ghz_eco3 || status=1; \
	signoff run signoff/$(TOP)_compact.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release_compact || status=1; \
	exit $$status

record: eco2
	signoff run signoff/$(TOP)_eco2.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record

# The grade's recorded figures come from the checks that give them
GRADE_RECORDED := bench,size,placement,routing,power,slack,constrained,exceptions

grade-record: grade
	signoff run signoff/$(TOP)_1ghz.toml --record --only $(GRADE_RECORDED) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/record_1ghz

eco3-record: eco3
	signoff run signoff/$(TOP)_1ghz_eco3.toml --record --only $(GRADE_RECORDED) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/record_1ghz_eco3

compact-record: compact
	signoff run signoff/$(TOP)_compact.toml --record --only $(GRADE_RECORDED) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/record_compact

# ---------------------------------------------------------------------------
# The project's own checks on the final layout
# ---------------------------------------------------------------------------

# Targets that the sign-off command does not measure: scan shift, unknown
# control outputs after reset, workload power, gating share, idle SRAMs, SLVT
# share, utilization, IR drop at 1.25 times full load, tree buffers placed
# away from their parent, and the clock report. Each check is first seen to
# fail on its bad case (for the tree buffers, release 1.1's tree, which make
# eco1 builds); every check runs, and the target fails if any of them failed.
# Release 1.0's layout by default; eco-own-checks and eco2-own-checks run
# them on the ECOs' layouts
OWN        ?= $(BUILD)/own_checks
OWN_PNR    ?= $(PNR_DIR)
OWN_FINAL  ?= $(FINAL)
OWN_DESIGN ?= design.json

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
	if $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$(ECO_PNR),$(LAYOUT_RUN)) scripts/clock_detour.tcl \
	     > $(OWN)/clock_detour_release_1_1.log 2>&1; then \
	  echo "clock detour check passed its bad case, release 1.1's tree"; status=1; fi; \
	grep -H -m 1 '^FAIL  clock detour' $(OWN)/clock_detour_release_1_1.log || status=1; \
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

eco-own-checks: eco1
	$(MAKE) --no-print-directory own-checks OWN=$(ECO_DIR)/own_checks OWN_PNR=$(ECO_PNR) \
	  OWN_FINAL=$(ECO_FINAL) OWN_DESIGN=$(ECO_DESIGN)

eco2-own-checks: eco2
	$(MAKE) --no-print-directory own-checks OWN=$(ECO2_DIR)/own_checks OWN_PNR=$(ECO2_PNR) \
	  OWN_FINAL=$(ECO2_FINAL) OWN_DESIGN=$(ECO_DESIGN)

# ---------------------------------------------------------------------------
# Functional ECO 1: counters cleared by a write, on release 1.0's database
# ---------------------------------------------------------------------------

# The RTL, model and testbench changes are patches applied to a copy, so
# release 1.0 still builds from the committed sources
ECO         := eco1
ECO_DIR     := $(BUILD)/$(ECO)
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_JSON     = python3 -c 'import json; design = json.load(open("$(ECO_DESIGN)")); print($(1))'
ECO_RTL     := $(shell $(call ECO_JSON," ".join(design["files"])))
ECO_BENCH   := $(shell $(call ECO_JSON," ".join(design["bench"]["files"])))

.PHONY: eco-sources eco-bench eco-synth eco-netlist eco-route eco-finish eco-timing eco1

eco-sources: | $(BUILD)
	mkdir -p $(ECO_DIR)
	@$(STAGE) eco_sources $(ECO_DIR)/sources.key \
	  --inputs rtl tb models $(ECO_PATCHES) scripts/eco_sources.sh \
	  --outputs $(ECO_SRC) \
	  --log $(ECO_DIR)/sources.log \
	  -- bash scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES)

eco-bench: private RTL_FILES := $(ECO_RTL)
eco-bench: private BENCH_FILES := $(ECO_BENCH)
eco-bench: eco-sources
	python3 scripts/run_bench.py --design $(ECO_DESIGN) --out $(ECO_DIR)/bench -- $(SIM_RUN)

# Synthesis of the patched RTL with release 1.0's script: the reference for
# equivalence, and the size of the change
ECO_SYNTH := $(ECO_DIR)/synth

eco-synth: private RTL_FILES := $(ECO_RTL)
eco-synth: private SYNTH_DIR := $(ECO_SYNTH)
eco-synth: eco-sources synth
	mkdir -p $(ECO_SYNTH)
	@$(STAGE) eco_synth $(ECO_SYNTH)/key \
	  --inputs $(ECO_RTL) $(SDC_FUNC) $(SYNTH_TOOL_INPUTS) \
	  --settings "$(SYNTH_PARAMETERS) $(PLATFORM_DIR) $(TOOL_VERSIONS)" \
	  --outputs $(ECO_SYNTH)/$(TOP).v $(ECO_SYNTH)/hints \
	  --log $(ECO_SYNTH)/synth.log \
	  -- $(SYNTH_RUN)
	python3 scripts/eco_cones.py --before $(BUILD)/synth/$(TOP).v --after $(ECO_SYNTH)/$(TOP).v \
	  --lef-dir $(PLATFORM_DIR)/lef > $(ECO_SYNTH)/cones.rpt
	cat $(ECO_SYNTH)/cones.rpt

# The patch is written from release 1.0's final netlist, then placed in
# windows of fill and routed, and the finish stage of release 1.0 fills,
# extracts and streams the result
ECO_PNR   := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_PNR)/6_final
ECO_FINAL_FILES := $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).gds $(ECO_FINAL).png \
                   $(ECO_FINAL)_ss.spef $(ECO_FINAL)_tt.spef $(ECO_FINAL)_ff.spef

eco-netlist: finish
	mkdir -p $(ECO_PNR)
	@$(STAGE) eco_netlist $(ECO_PNR)/netlist.key \
	  --inputs $(FINAL).v $(FINAL).def scripts/eco_counter_patch.py \
	  --outputs $(ECO_PNR)/patch.txt $(ECO_PNR)/patch.rpt \
	  --log $(ECO_PNR)/logs/netlist.log \
	  -- python3 scripts/eco_counter_patch.py --netlist $(FINAL).v --def $(FINAL).def \
	       --out $(ECO_PNR)/patch.txt --report $(ECO_PNR)/patch.rpt

eco-route: private PNR_DIR := $(ECO_PNR)
eco-route: eco-netlist
	@$(STAGE) eco_route $(ECO_PNR)/route.key \
	  --inputs $(FINAL).odb $(ECO_PNR)/patch.txt flow/eco1_route.tcl $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO_PNR)/7_1_patch.odb $(ECO_PNR)/7_2_route.odb $(ECO_PNR)/5_2_eco.odb \
	  --log $(ECO_PNR)/logs/route.log \
	  -- env ECO_START=$(FINAL).odb ECO_PATCH=$(ECO_PNR)/patch.txt $(LAYOUT_RUN) flow/eco1_route.tcl

eco-finish: private PNR_DIR := $(ECO_PNR)
eco-finish: eco-route
	@$(STAGE) eco_finish $(ECO_PNR)/finish.key \
	  --inputs $(ECO_PNR)/5_2_eco.odb flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl \
	    scripts/layout_picture.py scripts/unit_placement.tcl \
	    $(LAYOUT_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO_FINAL_FILES) \
	  --log $(ECO_PNR)/logs/finish.log \
	  -- $(LAYOUT_RUN) flow/finish.tcl

# Endpoint slacks of both layouts with the flow's extraction, compared. Both
# tables are written in the ECO's folder, so release 1.0's stays untouched.
eco-timing: eco-finish
	@for layout in release:$(PNR_DIR) eco1:$(ECO_PNR); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  $(STAGE) eco_timing_$$name $(ECO_PNR)/endpoints_$$name.key \
	    --inputs $$folder/6_final.odb $$folder/6_final_ss.spef $$folder/6_final_tt.spef $$folder/6_final_ff.spef \
	      scripts/timing_endpoints.tcl flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	    --settings "$(TOOL_VERSIONS)" \
	    --outputs $(ECO_PNR)/reports/endpoints_$$name.tsv \
	    --log $(ECO_PNR)/logs/endpoints_$$name.log \
	    -- env ENDPOINTS_OUT=$(ECO_PNR)/reports/endpoints_$$name.tsv \
	         $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$$folder,$(LAYOUT_RUN)) scripts/timing_endpoints.tcl || exit 1; \
	done
	python3 scripts/eco_timing_compare.py --before $(ECO_PNR)/reports/endpoints_release.tsv \
	  --after $(ECO_PNR)/reports/endpoints_eco1.tsv > $(ECO_PNR)/reports/eco1_timing.rpt
	head -n 16 $(ECO_PNR)/reports/eco1_timing.rpt

eco1: eco-finish eco-synth eco-timing

# ---------------------------------------------------------------------------
# Clock ECO 2: far clock branches moved off an overloaded net, on ECO 1's
# database
# ---------------------------------------------------------------------------

ECO2_DIR   := $(BUILD)/eco2
ECO2_PNR   := $(ECO2_DIR)/pnr
ECO2_FINAL := $(ECO2_PNR)/6_final
ECO2_FINAL_FILES := $(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).gds $(ECO2_FINAL).png \
                    $(ECO2_FINAL)_ss.spef $(ECO2_FINAL)_tt.spef $(ECO2_FINAL)_ff.spef

.PHONY: eco2-route eco2-finish eco2-timing eco2

eco2-route: private PNR_DIR := $(ECO2_PNR)
eco2-route: eco1
	mkdir -p $(ECO2_PNR)
	@$(STAGE) eco2_route $(ECO2_PNR)/route.key \
	  --inputs $(ECO_FINAL).odb flow/eco2_route.tcl $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO2_PNR)/7_2_route.odb $(ECO2_PNR)/5_2_eco.odb \
	  --log $(ECO2_PNR)/logs/route.log \
	  -- env ECO_START=$(ECO_FINAL).odb $(LAYOUT_RUN) flow/eco2_route.tcl
	cat $(ECO2_PNR)/reports/7_eco2_moves.txt

eco2-finish: private PNR_DIR := $(ECO2_PNR)
eco2-finish: eco2-route
	@$(STAGE) eco2_finish $(ECO2_PNR)/finish.key \
	  --inputs $(ECO2_PNR)/5_2_eco.odb flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl \
	    scripts/layout_picture.py scripts/unit_placement.tcl \
	    $(LAYOUT_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO2_FINAL_FILES) \
	  --log $(ECO2_PNR)/logs/finish.log \
	  -- $(LAYOUT_RUN) flow/finish.tcl

# Endpoint slacks against ECO 1's table, and the moved net and its parent at
# every corner, one corner a session
eco2-timing: eco2-finish
	@$(STAGE) eco2_timing $(ECO2_PNR)/endpoints_eco2.key \
	  --inputs $(ECO2_FINAL).odb $(ECO2_FINAL)_ss.spef $(ECO2_FINAL)_tt.spef $(ECO2_FINAL)_ff.spef \
	    scripts/timing_endpoints.tcl flow/corners.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	  --settings "$(TOOL_VERSIONS)" \
	  --outputs $(ECO2_PNR)/reports/endpoints_eco2.tsv \
	  --log $(ECO2_PNR)/logs/endpoints_eco2.log \
	  -- env ENDPOINTS_OUT=$(ECO2_PNR)/reports/endpoints_eco2.tsv \
	       $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$(ECO2_PNR),$(LAYOUT_RUN)) scripts/timing_endpoints.tcl
	python3 scripts/eco_timing_compare.py --labels "ECO 1" "ECO 2" --before $(ECO_PNR)/reports/endpoints_eco1.tsv \
	  --after $(ECO2_PNR)/reports/endpoints_eco2.tsv > $(ECO2_PNR)/reports/eco2_timing.rpt
	head -n 16 $(ECO2_PNR)/reports/eco2_timing.rpt
	@for entry in eco1:clknet_leaf_1_core_clk eco1:clknet_1_0__f_core_clk eco2:clknet_leaf_1_core_clk \
	    eco2:clknet_1_0__f_core_clk eco2:clknet_task_banks_core_clk; do \
	  name=$${entry%%:*}; net=$${entry#*:}; \
	  folder=$$([ $$name = eco1 ] && echo $(ECO_PNR) || echo $(ECO2_PNR)); \
	  for corner in ss tt ff; do \
	    $(STAGE) clock_net_$${name}_$${net}_$$corner $(ECO2_PNR)/clock_net_$${name}_$${net}_$$corner.key \
	      --inputs $$folder/6_final.odb $$folder/6_final_$$corner.spef scripts/clock_net.tcl \
	        scripts/layout_reports.tcl flow/corners.tcl $(SDC_FUNC) \
	      --settings "$(TOOL_VERSIONS) $$corner $$net" \
	      --outputs $(ECO2_PNR)/reports/clock_net_$${name}_$${net}_$$corner.rpt \
	      --log $(ECO2_PNR)/logs/clock_net_$${name}_$${net}_$$corner.log \
	      -- env CLOCK_CORNER=$$corner CLOCK_NET=$$net \
	         CLOCK_NET_REPORT=$(ECO2_PNR)/reports/clock_net_$${name}_$${net}_$$corner.rpt \
	         $(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$$folder,$(LAYOUT_RUN)) scripts/clock_net.tcl || exit 1; \
	  done; \
	done

eco2: eco2-finish eco2-timing

# ---------------------------------------------------------------------------
# The 1 GHz grade: release 1.1's RTL laid out anew at core_clk 1.0 ns
# ---------------------------------------------------------------------------

# The grade runs release 1.0's flow in a folder of its own, from synthesis
# at the grade's period, with the grade's constraints and design file. Its
# tree step also brings each register file's write clock to its read clock.
GRADE_DIR    := $(BUILD)/grade
GRADE_PNR    := $(GRADE_DIR)/pnr
GRADE_FINAL  := $(GRADE_PNR)/6_final
GRADE_DESIGN := design_1ghz.json
GRADE_SDC    := constraints/func_1ghz.sdc
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_1ghz

# Hold margin kept to the end of the flow, and the routing stage's area
# recovery
GRADE_HOLD_MARGIN       ?= 8
GRADE_ROUTE_POST_REPAIR ?= flow/area_recovery.tcl

GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_PNR) \
               CHECK_DIR=$(GRADE_DIR)/checks EQUIV_DIR=$(GRADE_DIR)/equiv SDC_FUNC=$(GRADE_SDC) \
               RTL_FILES="$(ECO_RTL)" CTS_POST_TREE_TCL="flow/regfile_clocks.tcl flow/clock_split.tcl" \
               ROUTE_POST_REPAIR_TCL="$(GRADE_ROUTE_POST_REPAIR)" HOLD_MARGIN=$(GRADE_HOLD_MARGIN) \
               SIGNOFF_CONFIG=signoff/$(TOP)_1ghz.toml SIGNOFF_COMMON=signoff/$(TOP)_1ghz.common.toml EARLY_OUT=$(BUILD)/signoff/early_1ghz \
               OWN=$(GRADE_DIR)/own_checks OWN_DESIGN=$(GRADE_DESIGN) OWN_SKEW_ALLOWANCE="ss 42 ff 26"

.PHONY: eco3-record grade-record ci-grade-bench grade-synth grade-place grade-checks grade-equiv grade-early grade-floorplan-check grade \
        grade-whatif grade-own-checks

grade-synth: eco-sources
	$(GRADE_MAKE) synth

grade-place: eco-sources
	$(GRADE_MAKE) place

grade-checks: eco-sources
	$(GRADE_MAKE) checks

grade-equiv: eco-sources
	$(GRADE_MAKE) equiv

grade-early: eco-sources
	$(GRADE_MAKE) early

grade-floorplan-check: eco-sources
	$(GRADE_MAKE) floorplan-check

grade: eco-sources
	$(GRADE_MAKE) finish

grade-own-checks: grade
	$(GRADE_MAKE) own-checks

# Release 1.2's final layout timed with the grade's constraints, one corner
# a session, before any change: the size of the work
grade-whatif: eco2
	mkdir -p $(GRADE_DIR)/whatif
	@for corner in ss tt ff; do \
	  $(STAGE) whatif_$$corner $(GRADE_DIR)/whatif/$$corner.key \
	    --inputs $(ECO2_FINAL).odb $(ECO2_FINAL)_$$corner.spef scripts/whatif_timing.tcl flow/corners.tcl \
	      $(GRADE_SDC) $(SDC_SHIFT) \
	    --settings "$(TOOL_VERSIONS) $$corner" \
	    --outputs $(GRADE_DIR)/whatif/$$corner.tsv $(GRADE_DIR)/whatif/$$corner.rpt \
	    --log $(GRADE_DIR)/whatif/$$corner.log \
	    -- env WHATIF_CORNER=$$corner WHATIF_OUT=$(GRADE_DIR)/whatif/$$corner \
	         $(subst SDC_FUNC=$(SDC_FUNC),SDC_FUNC=$(GRADE_SDC),$(subst FLOW_BUILD=$(PNR_DIR),FLOW_BUILD=$(ECO2_PNR),$(LAYOUT_RUN))) \
	         scripts/whatif_timing.tcl || exit 1; \
	done
	python3 scripts/whatif_table.py $(GRADE_DIR)/whatif/ss.tsv $(GRADE_DIR)/whatif/tt.tsv $(GRADE_DIR)/whatif/ff.tsv \
	  > $(GRADE_DIR)/whatif/table.txt
	head -n 14 $(GRADE_DIR)/whatif/table.txt

# ---------------------------------------------------------------------------
# Clock ECO 3: early clock branches delayed, on the grade's database
# ---------------------------------------------------------------------------

# The delays are chosen and placed on release 1.3's final layout with its
# own extraction, then the delayed clock nets are routed, the data paths
# repaired, and the grade's finish stage fills, extracts and streams
ECO3_DIR   := $(BUILD)/eco3
ECO3_PNR   := $(ECO3_DIR)/pnr
ECO3_FINAL := $(ECO3_PNR)/6_final
ECO3_FINAL_FILES := $(ECO3_FINAL).odb $(ECO3_FINAL).def $(ECO3_FINAL).v $(ECO3_FINAL).gds $(ECO3_FINAL).png \
                    $(ECO3_FINAL)_ss.spef $(ECO3_FINAL)_tt.spef $(ECO3_FINAL)_ff.spef
ECO3_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_1ghz_eco3

# Mean arrival of the core_clk flops on release 1.3 at SS and FF, which the
# ECO must keep within 10 ps
ECO3_MEAN_REFERENCE := ss 354.8 ff 192.5

.PHONY: eco3-clock eco3-route eco3-finish eco3 eco3-own-checks ci-eco3-bench

eco3-clock: private PNR_DIR := $(ECO3_PNR)
eco3-clock: private SDC_FUNC := $(GRADE_SDC)
eco3-clock: grade
	mkdir -p $(ECO3_PNR)
	@$(STAGE) eco3_clock $(ECO3_PNR)/clock.key \
	  --inputs $(GRADE_FINAL).odb $(GRADE_FINAL)_ss.spef $(GRADE_FINAL)_tt.spef $(GRADE_FINAL)_ff.spef \
	    flow/eco3_clock.tcl $(GRADE_SDC) $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO3_PNR)/7_1_clock.odb \
	  --log $(ECO3_PNR)/logs/clock.log \
	  -- env ECO_START=$(GRADE_FINAL).odb $(LAYOUT_RUN) flow/eco3_clock.tcl
	cat $(ECO3_PNR)/reports/7_eco3.rpt

eco3-route: private PNR_DIR := $(ECO3_PNR)
eco3-route: private SDC_FUNC := $(GRADE_SDC)
eco3-route: eco3-clock
	@$(STAGE) eco3_route $(ECO3_PNR)/route.key \
	  --inputs $(ECO3_PNR)/7_1_clock.odb flow/eco3_route.tcl $(GRADE_SDC) $(BACK_END_COMMON) \
	  --settings "$(LAYOUT_ENV) $(ECO_HOLD_ARGS) $(ECO_RECOVERY_ARGS) $(TOOL_VERSIONS)" \
	  --outputs $(ECO3_PNR)/7_2_clock_route.odb $(ECO3_PNR)/7_3_route.odb $(ECO3_PNR)/5_2_eco.odb \
	  --log $(ECO3_PNR)/logs/route.log \
	  -- env ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_RECOVERY_ARGS='$(ECO_RECOVERY_ARGS)' $(LAYOUT_RUN) flow/eco3_route.tcl
	cat $(ECO3_PNR)/reports/7_eco3_route.rpt

eco3-finish: private PNR_DIR := $(ECO3_PNR)
eco3-finish: private SDC_FUNC := $(GRADE_SDC)
eco3-finish: eco3-route
	@$(STAGE) eco3_finish $(ECO3_PNR)/finish.key \
	  --inputs $(ECO3_PNR)/5_2_eco.odb flow/finish.tcl scripts/merge_gds.py scripts/layout_picture.tcl \
	    scripts/layout_picture.py scripts/unit_placement.tcl \
	    $(LAYOUT_COMMON) $(GRADE_SDC) \
	  --settings "$(LAYOUT_ENV) $(TOOL_VERSIONS)" \
	  --outputs $(ECO3_FINAL_FILES) \
	  --log $(ECO3_PNR)/logs/finish.log \
	  -- $(LAYOUT_RUN) flow/finish.tcl

eco3: eco3-finish

# The grade's own checks on the ECO's layout, with the mean arrival held to
# release 1.3's, and the skew check first seen to fail on release 1.3
eco3-own-checks: eco3 grade
	$(GRADE_MAKE) own-checks OWN=$(ECO3_DIR)/own_checks OWN_PNR=$(ECO3_PNR) OWN_FINAL=$(ECO3_FINAL) \
	  OWN_SKEW_ALLOWANCE="ss 42 ff 26" OWN_MEAN_REFERENCE="$(ECO3_MEAN_REFERENCE)" OWN_SKEW_BAD_CASE=$(GRADE_PNR)

# ---------------------------------------------------------------------------
# Compact derivative: release 1.1's netlist in an outline at 64% utilization
# ---------------------------------------------------------------------------

# The derivative runs release 1.0's flow in a folder of its own, from
# release 1.1's synthesis, with release 1.2's constraints, in its own
# outline. Its port buffers stay at their pins, and its tree step buffers
# each clock port beside its pin and brings each register file's write clock
# to its read clock.
COMPACT_DIR    := $(BUILD)/compact
COMPACT_PNR    ?= $(COMPACT_DIR)/pnr
COMPACT_FINAL  := $(COMPACT_PNR)/6_final
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_compact

# Outline in um (specification, section 16)
COMPACT_DIE ?= 178.74 149.04
COMPACT_UTILIZATION   := 0.64
COMPACT_PLACED_GROWTH := 0.038
COMPACT_ROOT ?= flow/clock_root.tcl
COMPACT_TREE ?= flow/regfile_clocks.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) PNR_DIR=$(COMPACT_PNR) \
                 CHECK_DIR=$(COMPACT_DIR)/checks EQUIV_DIR=$(COMPACT_DIR)/equiv RTL_FILES="$(ECO_RTL)" \
                 DIE_SIZE="$(COMPACT_DIE)" CTS_ROOT_TCL="$(COMPACT_ROOT)" CTS_POST_TREE_TCL="$(COMPACT_TREE)" \
                 PORT_BUFFERS_HELD=1 CTS_ARGS="$(COMPACT_CTS_ARGS)" \
                 SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml SIGNOFF_COMMON=signoff/$(TOP)_compact.common.toml \
                 EARLY_OUT=$(BUILD)/signoff/early_compact \
                 FLOORPLAN_CHECK_ARGS="--die $(COMPACT_DIE) --utilization $(COMPACT_UTILIZATION) --placed-growth $(COMPACT_PLACED_GROWTH)" \
                 OWN=$(COMPACT_DIR)/own_checks OWN_DESIGN=$(ECO_DESIGN) OWN_SKEW_ALLOWANCE="ss 45 ff 28" \
                 OWN_UTILIZATION=$(COMPACT_UTILIZATION) OWN_UTILIZATION_BAD_CASE=0.54

.PHONY: compact-place compact-cts compact-global-route compact-checks compact-equiv compact-early \
        compact-floorplan-check compact compact-own-checks compact-record ci-compact-bench

compact-place: eco-synth
	$(COMPACT_MAKE) place

compact-cts: eco-synth
	$(COMPACT_MAKE) cts

compact-global-route: eco-synth
	$(COMPACT_MAKE) global-route-trial

compact-checks: eco-synth
	$(COMPACT_MAKE) checks

compact-equiv: eco-synth
	$(COMPACT_MAKE) equiv

compact-early: eco-synth
	$(COMPACT_MAKE) early

compact-floorplan-check: eco-synth
	$(COMPACT_MAKE) floorplan-check

compact: eco-synth
	$(COMPACT_MAKE) finish

compact-own-checks: compact
	$(COMPACT_MAKE) own-checks

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-bench: | $(BUILD)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench

ci-eco-bench: eco-sources
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco_bench

ci-eco2-bench: eco-sources
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco2_bench

ci-grade-bench: eco-sources
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1ghz_bench

ci-eco3-bench: eco-sources
	signoff run signoff/$(TOP)_1ghz_eco3.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1ghz_eco3_bench

ci-compact-bench: eco-sources
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench --out $(BUILD)/signoff/ci_compact_bench

ci-place: place
ci-checks: checks
ci-equiv: equiv
ci-early: early
ci-floorplan-check: floorplan-check

ci: | $(BUILD)
	bash scripts/ci_steps.sh ci-bench ci-eco-bench ci-eco2-bench ci-grade-bench ci-eco3-bench synth ci-place ci-checks ci-equiv \
	  ci-early ci-floorplan-check grade-place grade-early ci-compact-bench compact-place compact-checks compact-early \
	  compact-floorplan-check
