# FRC-W, the wide-macro derivative: each bank in one fakeram7_256x256 and one
# fakeram7_256x32, 8 macros. Every limit is the specification's at 1.0 GHz, as in
# frc.limits.toml, with the macro power for IR and the outline bound of the new macros.
kind = "block"
kit = "asap7"

# twice the planned 48,000 placed cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Static IR assumes 24 mW per 256x256 and 3 mW per 256x32 macro, all active: the
# specification's 6 mW per 256x64 at the same power per bit, so a bank's 27 mW is
# unchanged but sits in one data macro. Sign-off adds these figures to each macro's
# own Liberty power, about 2.9 mW on the workload for either macro (clock pin
# 2.69 mW at 1 GHz, leakage 0.13 mW, data pins the rest), so the additions are the
# remainder, rounded up.
[power]
macro_mw.fakeram7_256x256 = 21.2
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

# Outline at the specification's starting utilization of 52% and 1.6:1. The
# occupied area at the floorplan, 12,576 um2 of macros by their LEF sizes and 4,600
# to 4,650 um2 of synthesized cells, gives a core of about 230 x 144 um and, with the
# 1.08 um core margin and row snapping, a die of 33,800 to 34,000 um2. The bound
# leaves about 1% beyond that; the starting utilization itself stays at 52%.
[[goal]]
figure = "die_area_um2"
max = 34300
