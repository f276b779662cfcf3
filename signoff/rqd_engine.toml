# ---------------------------------------------------------------------------
# rqd_engine.toml   Sign-off configuration of the engine partition
# ---------------------------------------------------------------------------

include = "signoff/rqd_engine.limits.toml"
design = "designs/rqd_engine.json"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc = ["constraints/rqd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqd_engine_shift.sdc"]

# ===========================================================================
# Files
# ===========================================================================

# The layout folder can be pointed at a copy of the build (-D layout=DIR),
# so that a long run is not disturbed by a rebuild.
[vars]
layout = "build/rqd_engine"

[files]
synth = "$layout/synth/rqd_engine.v"
def = "$layout/rqd_engine_final.def"
gds = "$layout/rqd_engine_final.gds"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# ===========================================================================
# Benches
# ===========================================================================

# The partition's own bench drives one engine at its ports: the control
# port's words that the cluster's bridge never reads (DROP_TAG, an unlisted
# word) and BUSY_CYCLES while a symbol's second beat is held back, which the
# cluster's dispatcher never does. It counts for coverage and mutants.
[[extra_bench]]
top = "rqd_engine_tb"
files = ["tb/rqd_engine_tb.sv"]
plusargs = ["+test=ports"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what = "constant_output"
names = ["dout_esi[7]", "dout_esi[8]", "dout_esi[9]", "dout_esi[10]", "dout_esi[11]", "dout_esi[12]",
         "dout_esi[13]", "dout_esi[14]", "dout_esi[15]"]
reason = "only source symbols are emitted, whose ESI is below K (at most 101), so the upper nine bits of the 16-bit port are zero"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock gates take their test enable from scan_en and every reset inside is synchronous, so nothing in the partition reads scan_mode; the port completes the scan interface that the top wires"

# ===========================================================================
# Port budgets
# ===========================================================================

# The partition's own budgets: half a period on each side of every port.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6095]
output_ns = [0.0, 0.6095]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
