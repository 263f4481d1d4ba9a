kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "enq*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "credit_ret*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_slice_decision_rate_mps"
min = 400

[[goal]]
figure = "bench_enq_to_decision_cycles"
max = 15

# Die from the partitions' outlines at RTL freeze, the spine and the channels: 341.712 x 170.64 um, within 1%
[[goal]]
figure = "die_area_um2"
min = 57726.6
max = 58892.8
