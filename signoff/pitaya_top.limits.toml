kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "chr*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_ref_block_cycles"
max = 17

[[goal]]
figure = "die_area_um2"
max = 105000
