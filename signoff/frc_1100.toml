# The 1.1 GHz grade: the same layout as signoff/frc.toml, judged with clk at 0.909 ns
include = "signoff/frc_1100.limits.toml"
design = "design_1100.json"
# The gate-level workload of about 70,000 cells takes longer to compile than the default time-outs allow.
patience = 4

# layout folder; trials pass their own with -D results=...
[vars]
results = "build/frc"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/frc.sdc"]
vars = { FRC_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/frc.sdc"]
vars = { FRC_CLK_PERIOD = "909" }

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
# Sign-off takes twelve runs at most in the design file, so the egress turn runs stand here too
# and make signoff runs the whole bench again (make bench, make w256-bench).
files = ["tb/frc_tb.sv"]
plusargs = ["+test=reset +seed=2", "+test=long_frame", "+test=held_half", "+test=egress_turn", "+test=stall_turn",
            "+test=credit_turn", "+test=early_turn", "+test=follow_on", "+test=follow_credits",
            "+test=early_follow", "+test=lost_turn"]

# rst_n's release against clk (FRC interface, Resets): a release at least 100 ps before an
# edge is taken at that edge, and one at least 100 ps after an edge is not, so the input delay
# runs from 100 ps to the period less 100 ps from the mean clock arrival.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 0.809]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
