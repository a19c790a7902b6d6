# ---------------------------------------------------------------
# hs_config.mk  Flow settings of pbuf_hs_eco4
# ---------------------------------------------------------------
# The settings of pbuf_hs_eco3, on release 1.8's outline, macros, bumps
# and pins.

include $(PBUF_ROOT)/eco3/hs_config.mk

# Grid
# The 163 via stacks that flow/pdn_vias.tcl adds beside the first VSS
# strap of the pair 2 channel were open at M4, since their M3 to M4 vias
# stand 0.16 um east of the strap's M4 to M5 vias. The clock buffers
# that this level's tree put at that channel's west end drew their
# current over the rails from the next strap, and the first layout's VSS
# drop peaked there at 3.32% against 2.4% under the release bars ("pbuf
# layout runs", Run 28). Each such stack now gets an M4 wire between its
# two landings.
export PBUF_PDN_VIAS_JOIN = 1
