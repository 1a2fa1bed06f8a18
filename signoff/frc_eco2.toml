# Release 2.2 at the 1.0 GHz grade: the parity alarm clear on release 2.1's layout, metal and vias only
include = "signoff/frc.limits.toml"
design = "eco/frc_eco2.json"
# The gate-level workload of about 70,000 cells takes longer to compile than the default time-outs allow.
patience = 4

# the ECO layout, and release 2.1's layout as make rebuilds it
[vars]
results = "build/frc_eco2"
release = "build/frc"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/frc.sdc"]
vars = { FRC_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/frc.sdc"]
vars = { FRC_CLK_PERIOD = "1000" }

# memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.gray"]
reason = "Gray-coded time-base counter from the ref_clk domain, one bit changes per ref_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan and the first global placement"

[[extra_bench]]
top = "frc_tb"
# The design file runs the counters test in place of the second reset seed, which runs here.
files = ["build/frc_eco2/src/tb/frc_tb.sv"]
plusargs = ["+test=reset +seed=2", "+test=long_frame", "+test=held_half"]

# The layers named here are held unchanged: the new wires stay on M1 to M3 and the vias between
# them, so M4 to M9 with the clock trunk, the M6 and M7 buses and the supply grid keep release
# 2.1's masks.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 clears the parity alarm by a write, on release 2.1's spare cells with new wires on M1 to M3 alone"
