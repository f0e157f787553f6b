# ===========================================================================
# tools.mk -- command lines of the team's tools
# ===========================================================================

THREADS      := 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1; poppy --version 2>&1)

# ---------------------------------------------------------------------------
# Slow corner libraries, RVT first, SRAMs last
# ---------------------------------------------------------------------------

SS_LIBS := $(foreach vt,RVT LVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(LIB_DIR)/fakeram_256x64.lib \
           $(LIB_DIR)/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# --no-guess stops the run on an SDC line that matches nothing or fails
SYNTH_TOOL_INPUTS := tools/synth.tcl
SYNTH_RUN = env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
              SYNTH_OUT=$(SYNTH_DIR) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
              PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
            gatesyn --no-guess --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The tree builder's bounds on skew and slew, its switch that keeps one
# root gate per unit, its share of a buffer's capacitance limit that a tree
# buffer may drive, and its longest way between two cells of the tree are
# its own options. At a slew aim of 60 ps the task manager's leaves read
# 84 ps at TT once extracted, where the builder had estimated 61.5 ps. At
# 50 ps alone, tree nets of 170 to 220 um of wire to ten or more leaf
# buffers read up to 66 ps at their farthest loads, 65 to 85 um away; half
# the capacitance limit and 60 um between cells of the tree keep every tree
# pin under 55 ps.
CTS_ARGS := -max_skew 30 -max_slew 50 -no_gate_clones -sink_buffer_max_cap_derate 0.5 -distance_between_buffers 60

# The 1 GHz grade's tree keeps no bound on the way between cells: with one
# at 50 um its skew at SS rose from 26 to 39 ps against 42, and hold repair
# took 30 um2 more, over the utilization band
GRADE_CTS_ARGS := -max_skew 30 -max_slew 50 -no_gate_clones -sink_buffer_max_cap_derate 0.5

LAYOUT_ENV = $(strip FLOW_BUILD=$(PNR_DIR) NETLIST=$(SYNTH_DIR)/ferret_iser.v SDC_FUNC=$(SDC_FUNC) \
             SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
             CTS_ARGS='$(CTS_ARGS)' $(if $(CTS_POST_TREE_TCL),CTS_POST_TREE_TCL='$(CTS_POST_TREE_TCL)') \
             $(if $(ROUTE_POST_REPAIR_TCL),ROUTE_POST_REPAIR_TCL='$(ROUTE_POST_REPAIR_TCL)') \
             $(if $(HOLD_MARGIN),HOLD_MARGIN=$(HOLD_MARGIN)) $(if $(DIE_SIZE),DIE_SIZE='$(DIE_SIZE)') $(if $(CTS_ROOT_TCL),CTS_ROOT_TCL='$(CTS_ROOT_TCL)') \
             $(if $(PORT_BUFFERS_HELD),PORT_BUFFERS_HELD=$(PORT_BUFFERS_HELD)))
LAYOUT_RUN = env $(LAYOUT_ENV) laypnr -threads $(THREADS) -exit

# Messages of a read_sdc that names nothing
LAYOUT_LOG_FAULTS := STA-0366|STA-0349|STA-0350|STA-0351|STA-0471|does nothing|not found

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

# Each run appends its plusargs
SIM_RUN = poppy sim --threads $(THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 \
            $(addprefix -I ,$(BENCH_INC)) $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The reference leaves out scan_out, which only the stitched netlist drives
EQUIV_REFERENCE_RUN = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
                        --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/reference.v $(RTL_FILES)
EQUIV_RTL_JOB       := tools/equiv_rtl.yaml.in
EQUIV_LAYOUT_JOB    := tools/equiv_layout.yaml.in
comma := ,
space := $(subst ,, )
EQUIV_LIBERTY        = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS),'$(lib)')))
EQUIV_RUN            = eqcheck --config job.yaml

# ---------------------------------------------------------------------------
# Netlist simulation for the project's own checks
# ---------------------------------------------------------------------------

# The scripts fill {top}, {saif}, {scope} and {from_ps} and append the files
# and plusargs.
GATE_SIM_RUN      = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top {top}
GATE_SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {from_ps}
