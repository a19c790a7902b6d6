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

# Output buffers
# The repair after the clock tree rebuilt the cone that held
# m_axi_wvalid's buffer and left an AND2 driving the port, which
# sign-off's port-buffer check failed (Run 27). Each output's buffer is
# set dont_touch before the clock tree (flow/keep_output_buffers.tcl,
# which then builds the tree as flow/clock_tree.tcl does).
export PRE_CTS_TCL = $(PBUF_ROOT)/flow/keep_output_buffers.tcl
