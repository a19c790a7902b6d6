# ---------------------------------------------------------------
# config.mk  Flow settings of pbuf_eco3
# ---------------------------------------------------------------
# The settings of pbuf, on the outline, macros, grid and bumps of
# releases 1.0 to 1.5, with every signal pin placed and fixed as release
# 1.5's hand-off LEF has it, so that the level replaces release 1.5 in
# the chip's floorplan unchanged.

include $(PBUF_ROOT)/flow/config.mk

# Reset exceptions narrowed to the synchronizers (constraints/pbuf.sdc)
export PBUF_RESET_EXCEPTIONS = synchronizers

# Pins
export PRE_IO_PLACEMENT_TCL = $(PBUF_ROOT)/flow/pins_frozen.tcl
export PBUF_FROZEN_PINS_LEF = $(PBUF_ROOT)/views/spare/pbuf.lef

# Clock tree
# The mend's 1,400 more flip-flops deepen the tree, and with pbuf's
# buffers the table's and the descriptor queue's macro clock pins, which
# join tree leaves, reached 357 to 364 ps at the slow corner, over the
# 350 ps limit. As for pbuf_t32 and pbuf_hs, each macro clock pin gets a
# buffer of its own beside the tree buffer that it joins, and the tree is
# built from BUFx12f, BUFx16f and BUFx24 alone at 50 ps of slew.
export PBUF_JOIN_BUFFER  = BUFx12f_ASAP7_75t_SL
export PBUF_TREE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PBUF_TREE_SLEW_PS = 50
