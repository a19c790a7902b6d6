# ---------------------------------------------------------------
# sim.mk  Four-state simulator command for the project's checks
# ---------------------------------------------------------------

# {files} is a file list and {seed} a number, filled in by the caller
four_state_command = $(SIM_EXE) sim -f {files} --top pbuf_tb --seed {seed}

# The bench of core resets in the high phase of clk, filled in alike
reset_edge_command = $(SIM_EXE) sim -f {files} --top pbuf_tb_reset_edge --seed {seed}
