# ---------------------------------------------------------------
# t32_config.mk  Flow settings of pbuf_t32_eco3
# ---------------------------------------------------------------
# The settings of pbuf_t32, with every signal pin placed and fixed as
# release 1.2's hand-off LEF has it, so that the level replaces release
# 1.2 in the chip's floorplan unchanged.

include $(PBUF_ROOT)/t32/config.mk

# Reset exceptions narrowed to the synchronizers (constraints/pbuf.sdc)
export PBUF_RESET_EXCEPTIONS = synchronizers

# Pins
export PRE_IO_PLACEMENT_TCL = $(PBUF_ROOT)/flow/pins_frozen.tcl
export PBUF_FROZEN_PINS_LEF = $(PBUF_ROOT)/views/t32/pbuf.lef

# Clock tree
# Joined straight to tree buffers 90 um north of the bank row, the
# macro clock pins loaded one branch to 334 ps of slew, which took eight
# leaves and their registers to 450 ps of insertion. As for pbuf_hs,
# each macro clock pin joins through a buffer of its own beside the tree
# buffer (flow/clock_join.tcl), and the tree's buffers are held in place
# while the repair's hold buffers are legalized.
export PBUF_JOIN_BUFFER = BUFx12f_ASAP7_75t_SL
export PBUF_TREE_FIRM   = 1

# The gate of one beat-queue entry sat by the bank row, 150 um from its
# 272 registers by the link pins, and its branch reached 355 ps against
# the 350 ps limit. The builder may copy a gate to a group of its
# registers.
export PBUF_TREE_COPY_GATES = 1
