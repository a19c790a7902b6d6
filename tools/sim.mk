# ---------------------------------------------------------------
# sim.mk  Simulator commands of the bench runs
# ---------------------------------------------------------------

# {files} is a file list and {seed} a number, filled in by the caller
four_state_command = $(SIM_EXE) sim -f {files} --top pbuf_tb --seed {seed}

# Single bench runs outside sign-off, on a few threads
SIM_THREADS   ?= 2
bench_command  = $(four_state_command) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The bench of core resets in the high phase of clk, filled in alike
reset_edge_command = $(SIM_EXE) sim -f {files} --top pbuf_tb_reset_edge --seed {seed}
