# ---------------------------------------------------------------
# sim.mk  Simulator commands of the bench runs
# ---------------------------------------------------------------

# {files} is a file list and {seed} a number, filled in by the caller
four_state_command = $(SIM_EXE) sim -f {files} --top pbuf_tb --seed {seed}

# Single bench runs outside sign-off, on a few threads
SIM_THREADS   ?= 2
bench_command  = $(four_state_command) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
