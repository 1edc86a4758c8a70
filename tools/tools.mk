# THREADS
# Every run is pinned to this many threads, so that a rerun gives the same result.
THREADS := 4

# SYNTHESIS
SYNTH_CMD = env THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
# the line of the synthesis log that gives the slack of its own estimate
SYNTH_SUMMARY = grep -h "FLOW-040"

# LAYOUT
PNR_CMD = env THREADS=$(THREADS) laypnr -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# EQUIVALENCE
EQUIV_CMD = env THREADS=$(THREADS) tclsh tools/eqcheck.tcl
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_SUMMARY = grep -h "^equivalence:"

# SIMULATION
# Runs are four-state and start from X. A netlist runs on the kit's cell models
# with their specify blocks off.
SIM_CMD = poppy sim --threads $(THREADS) --build-threads $(THREADS) --seed 1
SIM_RTL = $(SIM_CMD) --top $(1) $(2)
SIM_GATES = $(SIM_CMD) -nospecify --top $(1) $(2)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# SEED REGRESSION
# The seed regression builds the bench in Verilator, as the sign-off does, because the
# simulator's own build draws another random stream from the same seed, and a seed
# that failed in the sign-off's bench then tests something else. The C++ is built
# without optimization: at -O1 one generated file took over ten minutes alone, more
# than the slower runs cost.
SEEDS_BUILD = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench -o bench --top-module hsr_tb \
    --Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 && \
    $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(SEEDS_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(1)/build.log 2>&1
SEEDS_VERSION := $(shell verilator --version 2>/dev/null)

# OPEN TOOLS
# Pictures and the floorplan check read DEF in OpenROAD.
VIEW_CMD = env THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
VIEW_VERSION := $(shell openroad -version 2>/dev/null)

# The parasitics that routed stages judge, the bank's views and flat timing read are
# extracted in OpenROAD, with the sign-off's extraction engine: laypnr's own extraction
# read release 3.3's top up to 13 ps better on flat paths than the sign-off's did. The
# layout scripts call this command; laypnr's extraction serves only its repair rounds.
EXTRACT_CMD = env THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)
export EXTRACT_CMD
EXTRACT_VERSION := $(VIEW_VERSION)

# The GDS merge and the congestion picture run in KLayout.
KLAYOUT_CMD = klayout -zz -r
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION) $(SIM_VERSION) $(VIEW_VERSION)
