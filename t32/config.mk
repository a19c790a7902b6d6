# ---------------------------------------------------------------
# config.mk  Flow settings of the derivative pbuf_t32
# ---------------------------------------------------------------
# The settings of pbuf, with the derivative's own outline. Everything
# else, macros, grid, pins, clock tree and repair, stays as pbuf has it,
# and the scripts find their objects by query relative to the core.

include $(PBUF_ROOT)/flow/config.mk

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
# With T32_SIZING=1 the floorplan sizes the core from the netlist at
# 46% utilization, a core 1.41 times as wide as it is high (aspect
# 0.708) and a 2 um margin, as pbuf's outline was derived. The figures
# below are what that gave for the first netlist at 32 trackers (design
# area 25,582 um2 after the scan swap, effective utilization 46.1%).
ifeq ($(T32_SIZING),1)
unexport DIE_AREA CORE_AREA
DIE_AREA  :=
CORE_AREA :=
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 0.708
export CORE_MARGIN       = 2
else
export DIE_AREA  = 0 0 284.222 202.397
export CORE_AREA = 2.052 2.160 282.204 200.340
endif
export PBUF_FROZEN_DIE  = $(DIE_AREA)
export PBUF_FROZEN_CORE = $(CORE_AREA)

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# With pbuf's buffers and slew aim the first pass reached 364.9 ps of
# insertion at SS, over the 350 ps limit. Without the BUFx4 and BUFx8
# leaves, and aiming at 50 ps of slew at the registers, the tree has
# fewer and stronger levels.
export PBUF_TREE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PBUF_TREE_SLEW_PS = 50
