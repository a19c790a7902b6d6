# ---------------------------------------------------------------
# pbuf_eco4.toml  Sign-off configuration of ECO 4 on the tapeout base
# ---------------------------------------------------------------

include = ["signoff/pbuf_eco4.limits.toml", "flow/power_sources.toml", "eco4/frozen.toml"]
design  = "eco4/design.json"

# The spare stage's build folder; -D flow=FOLDER judges another run
[vars]
flow = "build/eco4_spare/flow"

# The level's own synthesis, from the flow that the spare stage started on
[files]
synth = "build/eco4/flow/synth/pbuf.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "func", PBUF_RESET_EXCEPTIONS = "synchronizers" }

[[mode]]
name = "shift"
sdc  = ["constraints/pbuf.sdc"]
vars = { SIGNOFF_MODE = "shift", PBUF_RESET_EXCEPTIONS = "synchronizers" }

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

# The raw reset clears each side's reset synchronizer of the other
# domain's pin, and that side's registers see it only through the two
# clocked stages behind it
[[crossing]]
scheme = "reset"
from   = ["qrst_n"]
to     = ["u_cpl_queue.u_write_peer_reset.first_stage", "u_cpl_queue.u_write_peer_reset.second_stage", "u_desc_queue.u_read_peer_reset.first_stage", "u_desc_queue.u_read_peer_reset.second_stage"]
reason = "a queue reset also clears the core side of both queues through a clk reset synchronizer, whose output reaches the core side's registers through two more clk stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_cpl_queue.u_read_peer_reset.first_stage", "u_cpl_queue.u_read_peer_reset.second_stage", "u_desc_queue.u_write_peer_reset.first_stage", "u_desc_queue.u_write_peer_reset.second_stage"]
reason = "a core reset also clears the queue side of both queues through a qclk reset synchronizer, whose output reaches the queue side's registers through two more qclk stages and, at once, only the qdesc_ready port"

# ---------------------------------------------------------------
# Inputs that the specification leaves unread
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "m_axi_rlast"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as HOSTERR, so only bresp bit 1 decides; read bursts are counted in beats from arlen, so rlast is not checked"

# ---------------------------------------------------------------
# Hand-off views, committed and rebuilt by make signoff-eco4
# ---------------------------------------------------------------
[[rebuilt]]
committed = "views/eco4/pbuf_*_*.lib"
built     = "$flow/views/pbuf_*_*.lib"

[[rebuilt]]
committed = "views/eco4/pbuf.lef"
built     = "$flow/views/pbuf.lef"

[[rebuilt]]
committed = "views/eco4/pbuf_func.sdc"
built     = "$flow/views/pbuf_func.sdc"

[[rebuilt]]
committed = "views/eco4/pbuf_shift.sdc"
built     = "$flow/views/pbuf_shift.sdc"

# The manifest holds the checksums of the GDS, netlists and SPEF, which
# are not committed, so that these are compared too
[[rebuilt]]
committed = "views/eco4/MANIFEST.txt"
built     = "$flow/views/MANIFEST.txt"

# The spare list, which the chip's later ECOs start from
[[rebuilt]]
committed = "views/eco4/spares.txt"
built     = "$flow/views/spares.txt"

# The frozen table lists the fill cells that the spares took, so it is
# compared with the one that the spare stage writes
[[rebuilt]]
committed = "eco4/frozen.toml"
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
max    = 2109

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 214 tie nets, and as many of the nets around them
[[goal]]
figure = "nets_rerouted"
max    = 428

# ---------------------------------------------------------------
# Faults of the ECO 4 and ECO 3 mends and of the base release
# ---------------------------------------------------------------
# The patches change the patched RTL of the level, which its make
# target for the sources writes, and each must fail the run that holds
# the case of its mend or rule.
# A 4 KB packet and the 31 short ones behind it
[[fault]]
patch = "tests/faults/eco4_stored_depth.patch"
fails = "bench:run/test=length,seed=4"

# The indices of a 34-record queue
[[fault]]
patch = "tests/faults/eco4_index_wrap.patch"
fails = "bench:run/test=length,seed=4"

# Short packets behind a 2 KB one (ECO 3)
[[fault]]
patch = "tests/faults/eco4_four_records.patch"
fails = "bench:run/test=length,seed=4"

# The reset crossings (ECO 3)
[[fault]]
patch = "tests/faults/eco4_async_flush.patch"
fails = "bench:run/test=reset_core,seed=7"

# Release 1.5: the acknowledgement rule of ECO 2
[[fault]]
patch = "tests/faults/eco4_spare_release_1_1_rule.patch"
fails = "bench:run/test=fairness,seed=6"

[[fault]]
patch = "tests/faults/eco4_spare_speed_grade_rule.patch"
fails = "bench:run/test=fairness,seed=6"
