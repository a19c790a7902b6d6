# ---------------------------------------------------------------
# load_hook.tcl  Wire values and derates for every stage
# ---------------------------------------------------------------
# ORFS sources this right after each stage's SDC. That SDC is written
# back by the timer, which drops set_timing_derate, so the derates are
# read again here from the committed constraints.

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PBUF_ROOT)/constraints/ocv.sdc
