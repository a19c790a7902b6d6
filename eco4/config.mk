# ---------------------------------------------------------------
# config.mk  Flow settings of pbuf_eco4
# ---------------------------------------------------------------
# The settings of pbuf_eco3, on release 1.6's outline, macros, grid,
# bumps and pins.

include $(PBUF_ROOT)/eco3/config.mk

# Clock tree
# The two records that the mend adds took entry clock gates of the
# smallest size, 60 um from the furthest of their 50 registers, and
# those registers reached 364.8 ps of insertion at the slow corner, over
# the 350 ps limit. As on pbuf_t32_eco3 and pbuf_hs_eco3, the builder may
# copy a gate to a far group of its registers.
export PBUF_TREE_COPY_GATES = 1
