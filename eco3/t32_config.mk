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
