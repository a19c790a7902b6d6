# ---------------------------------------------------------------
# pbuf_spare.toml  Sign-off configuration of release 1.5 (spares)
# ---------------------------------------------------------------

include = ["signoff/pbuf_spare.limits.toml", "flow/power_sources.toml", "spare/frozen.toml"]
design  = "spare/design.json"

# The spare stage's build folder; -D flow=FOLDER judges another run
[vars]
flow = "build/spare/flow"

# Release 1.4's RTL as synthesized, which ECO 2's patch was proved equal to
[files]
synth = "build/eco2/synth/pbuf.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------
# Macros, with the project's own behavioural models
# ---------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------
# Scan, added in the layout flow
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# ---------------------------------------------------------------
# Crossings between clk and qclk
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cpl_queue.read_gray", "u_cpl_queue.write_gray", "u_desc_queue.read_gray", "u_desc_queue.write_gray"]
reason = "Gray-coded queue pointers, each bit through a two-stage synchronizer of the reading clock"

[[crossing]]
scheme = "reset"
from   = ["qrst_n"]
to     = ["u_cpl_queue.u_write_peer_reset.first_stage", "u_cpl_queue.u_write_peer_reset.second_stage", "u_desc_queue.u_read_peer_reset.first_stage", "u_desc_queue.u_read_peer_reset.second_stage"]
reason = "a queue reset also clears the core side of both queues, asserted at once and released through a clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_cpl_queue.u_read_peer_reset.first_stage", "u_cpl_queue.u_read_peer_reset.second_stage", "u_desc_queue.u_write_peer_reset.first_stage", "u_desc_queue.u_write_peer_reset.second_stage"]
reason = "a core reset also clears the queue side of both queues, asserted at once and released through a qclk reset synchronizer"

# ---------------------------------------------------------------
# Inputs that the specification leaves unread
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rlast"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as HOSTERR, so only bresp bit 1 decides; read bursts are counted in beats from arlen, so rlast is not checked"

# ---------------------------------------------------------------
# Hand-off views, committed and rebuilt by make signoff-spare
# ---------------------------------------------------------------
[[rebuilt]]
committed = "views/spare/pbuf_*_*.lib"
built     = "$flow/views/pbuf_*_*.lib"

[[rebuilt]]
committed = "views/spare/pbuf.lef"
built     = "$flow/views/pbuf.lef"

[[rebuilt]]
committed = "views/spare/pbuf_func.sdc"
built     = "$flow/views/pbuf_func.sdc"

[[rebuilt]]
committed = "views/spare/pbuf_shift.sdc"
built     = "$flow/views/pbuf_shift.sdc"

# The manifest holds the checksums of the GDS, netlists and SPEF, which
# are not committed, so that these are compared too
[[rebuilt]]
committed = "views/spare/MANIFEST.txt"
built     = "$flow/views/MANIFEST.txt"

# The spare list, which the chip's later ECOs start from
[[rebuilt]]
committed = "views/spare/spares.txt"
built     = "$flow/views/spares.txt"

# The frozen table lists the fill cells that the spares took, so it is
# compared with the one that the final stage writes
[[rebuilt]]
committed = "spare/frozen.toml"
built     = "$flow/frozen.toml"

# ---------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------
# The power virus of the requirements is the full-rate window of the
# workload run, in which every bank pair is busy each cycle; set-up,
# warm-up, the long round-trip phase and the drain are left out.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ---------------------------------------------------------------
# Targets of the spare stage, from the specification
# ---------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 2083

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 211 tie nets, and as many of the nets around them
[[goal]]
figure = "nets_rerouted"
max    = 422

# ---------------------------------------------------------------
# Faults of the acknowledgement bound
# ---------------------------------------------------------------
# The patches change the patched RTL in build/spare/src, which make
# spare-src writes, and each must fail the run whose check it aims at.
[[fault]]
patch = "tests/faults/spare_release_1_1_rule.patch"
fails = "bench:run/test=fairness,seed=6"

[[fault]]
patch = "tests/faults/spare_speed_grade_rule.patch"
fails = "bench:run/test=fairness,seed=6"
