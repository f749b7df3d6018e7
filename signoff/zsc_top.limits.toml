kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "sin_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sout_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeram7_64x256 = 4.0

# Round over 2^10 rows: about 16,000 cycles with two lane multipliers, and
# cycles per pair scale inversely with their number; LANE_MULTS = 1.
[[goal]]
figure = "bench_round_cycles"
max = 32000
