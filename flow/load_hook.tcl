# ---------------------------------------------------------------
# load_hook.tcl  Wire values, derates and repair settings
# ---------------------------------------------------------------
# ORFS sources this right after each stage's SDC. That SDC is written
# back by the timer, which drops set_timing_derate, so the derates are
# read again here from the committed constraints.

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5, where the trees run, in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(PBUF_ROOT)/constraints/ocv.sdc

# Every port keeps its buffer through the repairs, which would otherwise
# take out input buffers that gain no time.
set_opt_config -keep_port_buffers 1
