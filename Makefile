# ===========================================================================
# Makefile -- FERRET-ISER build from RTL to placed block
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

.PHONY: all synth floorplan place checks equiv early floorplan-check bench model signoff ci \
        ci-bench ci-place ci-checks ci-equiv ci-early ci-floorplan-check

all: place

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
	  --inputs $(PLACED).def scripts/layout_picture.tcl \
	  --outputs $(PLACED).png \
	  --log $(PNR_DIR)/logs/picture.log \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(PLACED).def \
	       LAYOUT_PNG=$(PLACED).png openroad -no_init -exit scripts/layout_picture.tcl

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
	python3 scripts/check_sources.py signoff/$(TOP).toml $(PNR_DIR)/power_sources.toml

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

early: place
	signoff run signoff/$(TOP).toml --early $(PLACED).def --out $(BUILD)/signoff/early

# The check is first seen to fail on its own bad cases
floorplan-check: place
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/test_check_floorplan.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py $(PLACED).def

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

signoff: place
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-bench: | $(BUILD)
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/ci_bench

ci-place: place
ci-checks: checks
ci-equiv: equiv
ci-early: early
ci-floorplan-check: floorplan-check

ci: | $(BUILD)
	bash scripts/ci_steps.sh ci-bench synth ci-place ci-checks ci-equiv ci-early ci-floorplan-check
