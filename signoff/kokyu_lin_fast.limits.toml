kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0

# CLOCKS
# The 4.8 GS/s grade: clk_adc at 1.2 GHz, the sample clock divided by four.

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk_adc", "clk_apb"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# SOUTH EDGE

[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["dith_*"]
modes = ["func"]
output_ns = [0.0, 0.32]

# NORTH EDGE

[[timing.port]]
name = ["dout_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# WEST EDGE

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_*", "scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# OUTLINE
# The grade drops into the place of the 4.5 GS/s macro: its outline, 127.008 x 159.840 um.

[[goal]]
figure = "die_area_um2"
max = 20301.0
