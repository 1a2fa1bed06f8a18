# FRC block, the 1.1 GHz grade: targets of the specification with the core clock at 1.1 GHz
# (0.909 ns). Every other limit is the specification's, as for the 1.0 GHz grade in frc.limits.toml.
kind = "block"
kit = "asap7"

# twice the planned 48,000 placed cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060
# crossings are bounded by one core period
max_delay_ns = 0.909

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingress, west edge
[[timing.port]]
name = "s_axis_credit_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# egress, east edge
[[timing.port]]
name = "m_axis_credit_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "parity_error"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR assumes 6 mW per 256x64 and 3 mW per 256x32 macro, all active, at
# 1.0 GHz; at 1.1 GHz the dynamic part scales with the clock, so the assumption
# here is 6.6 and 3.3 mW. Sign-off adds these figures to each macro's own Liberty
# power, which is about 3.2 mW at a free-running 1.1 GHz clock (clock pin 2.96 mW,
# leakage 0.13 mW, data pins the rest), so the additions are the remainder,
# rounded up, and never below the 1.0 GHz grade's.
[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x32 = 0.3

# sustained rate, from the workload run's FIGURE lines
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 1000

# cut-through into an empty ring
[[goal]]
figure = "bench_cut_through_cycles"
max = 10

# The outline is the 1.0 GHz grade's bound, the chip's slot for the block: at the
# specification's starting utilization of 52% and 1.6:1 it leaves the 1.1 GHz grade's
# synthesized cells about 5% above the 1.0 GHz grade's (about 4,580 um2, with 12,640 um2
# of macros), so its speed comes from the design, not from area.
[[goal]]
figure = "die_area_um2"
max = 34400
