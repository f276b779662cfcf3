# ---------------------------------------------------------------------------
# fraser_rqd.toml   Sign-off configuration of the cluster top level
# ---------------------------------------------------------------------------

# The bump feed points are a committed copy of what the power grid step
# writes, since this file is read before any layout is built.
include = ["signoff/fraser_rqd.limits.toml", "signoff/fraser_rqd.power.toml"]
design = "design.json"

# The top's DRC deck runs on 765 windows of the die, about 1.5 hours at
# six jobs, so every tool gets three times its usual time.
patience = 3

# Each partition draws its own sign-off power (runs/signoff.csv) through the
# top's grid; without it the top's drop counts only its own cells.
[power]
macro_mw = { rqd_engine = 73.7 }

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc = ["constraints/fraser_rqd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fraser_rqd_shift.sdc"]

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/fraser_rqd/synth/fraser_rqd.v"
def = "build/fraser_rqd/fraser_rqd_final.def"
gds = "build/fraser_rqd/fraser_rqd_final.gds"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# The hardened engine partition. Its RTL stays among the design's files;
# its abstract, one timing view a corner and its GDS come from its own flow.
[[macro]]
name = "rqd_engine"
lef = "build/rqd_engine/views/rqd_engine.lef"
gds = "build/rqd_engine/rqd_engine_final.gds"
lib = { slow = "build/rqd_engine/views/rqd_engine_slow.lib", typical = "build/rqd_engine/views/rqd_engine_typical.lib", fast = "build/rqd_engine/views/rqd_engine_fast.lib" }

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ and SEQ transfers alike, so only HTRANS[1], which marks a transfer, is read"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the top's own flip-flops are stitched after global placement"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_fabric_reset_at_core.reset_stage*"]
modes = ["func"]
reason = "bus reset brought into the core domain through its own reset synchronizer, so that either reset empties the control crossing"

[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
modes = ["func"]
reason = "the bus system releases the bus reset on a clk_fabric edge, and the fabric registers use it directly as a synchronous reset so that they leave reset on the same edge as the bus master"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_stage2*"]
to = ["u_core_reset_at_fabric.reset_stage*"]
modes = ["func"]
reason = "synchronized core reset brought into the fabric domain through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray*", "u_response_fifo.write_gray*"]
reason = "Gray write pointers of the control crossing FIFOs, read by the other domain through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray*", "u_response_fifo.read_gray*"]
reason = "Gray read pointers of the control crossing FIFOs, read by the other domain through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage*", "u_response_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer, which passes them after they are written"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_q*"]
reason = "CTRL enable, a quasi-static level brought into the core domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.irq_request*"]
reason = "interrupt request levels from the core domain, brought into the fabric domain through two-stage synchronizers"

[[crossing]]
scheme = "static"
from = ["u_engine_*.dout_esi"]
to = ["u_collector.*"]
reason = "ESI bits 7 to 15 are tied low inside the partition, since a recovered source symbol's ESI is below K, at most 101; its timing view marks them constant"

# ===========================================================================
# Port budgets
# ===========================================================================

# Scan ports in functional mode: half a core period each way, as at the
# partitions' ports.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6095]
output_ns = [0.0, 0.6095]
