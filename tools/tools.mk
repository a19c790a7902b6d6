# ---------------------------------------------------------------
# tools.mk  Tool commands and options for the top Makefile
# ---------------------------------------------------------------
# The rest of the project names only the variables below.

THREADS ?= 8

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
SYNTH_EXE    = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synth_run,OUT_DIR,TOP,FILES,SDC)
synth_run = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(2) \
            SYNTH_FILES="$(3)" SYNTH_SDC=$(abspath $(4)) \
            $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1)

# ---------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------
PNR_EXE = /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -threads $(THREADS) -exit

# The tree builder's option that lets it copy a clock gate to a far group
# of its registers, for a level that sets PBUF_TREE_COPY_GATES = 1
PNR_COPY_GATES_OPTION = -clone_clock_gates

# The ORFS stages run on the same program.
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PBUF_TREE_COPY_GATES_OPTION=$(PNR_COPY_GATES_OPTION)

# ---------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------
SIM_EXE   = poppy
EQUIV_EXE = eqcheck

# $(call sim_netlist,FILE_LIST,TOP): a gate-level run without timing
sim_netlist = $(SIM_EXE) sim -f $(1) --top $(2) -nospecify

# ---------------------------------------------------------------
# Versions
# ---------------------------------------------------------------
tool_versions = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version
