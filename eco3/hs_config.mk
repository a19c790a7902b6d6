# ---------------------------------------------------------------
# hs_config.mk  Flow settings of pbuf_hs_eco3
# ---------------------------------------------------------------
# The settings of pbuf_hs, whose pins are already those of release
# 1.1's hand-off LEF.

include $(PBUF_ROOT)/hs/config.mk

# Reset exceptions narrowed to the synchronizers (constraints/pbuf.sdc)
export PBUF_RESET_EXCEPTIONS = synchronizers
