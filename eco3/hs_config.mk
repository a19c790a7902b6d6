# ---------------------------------------------------------------
# hs_config.mk  Flow settings of pbuf_hs_eco3
# ---------------------------------------------------------------
# The settings of pbuf_hs, whose pins are already those of release
# 1.1's hand-off LEF.

include $(PBUF_ROOT)/hs/config.mk

# Reset exceptions narrowed to the synchronizers (constraints/pbuf.sdc)
export PBUF_RESET_EXCEPTIONS = synchronizers

# Tree buffers held in place while the repair's hold buffers are
# legalized (flow/clock_join.tcl)
export PBUF_TREE_FIRM = 1

# The routed tree left four macro clock pins 45 ps ahead of the
# registers' mean, joined at 20 to 40 ps early, and one gated group
# 40 ps behind it, whose gate sat 90 um from its registers: 85 ps of
# skew against the 80 ps limit. The macros are aimed 5 to 20 ps early,
# and the builder may copy a gate to a group of its registers.
export PBUF_JOIN_EARLY_PS = 5 20
export PBUF_TREE_COPY_GATES = 1

# Grid: the M2 to M5 via stacks beside the banks' halos, after the row
# cuts (flow/pdn_vias.tcl)
export POST_PDN_TCL = $(PBUF_ROOT)/flow/pdn_vias.tcl
