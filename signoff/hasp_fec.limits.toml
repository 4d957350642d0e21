kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_llr_tdata", "s_llr_tvalid", "s_llr_tlast"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["m_bits_tdata", "m_bits_tvalid", "m_bits_tlast"]
modes = ["func"]
output_ns = [0.0, 0.320]

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_check_updates_per_lane_cycle"
min = 0.9

[[goal]]
figure = "bench_state_steps_per_lane_cycle"
min = 3.6

[[goal]]
figure = "die_area_um2"
max = 338603
