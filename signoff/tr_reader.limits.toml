kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "lane_gsps"
value = "bench_reader_gsps / bench_lanes"
min = 1.45

# Power on the bench workload, eight SRAMs included: at most 46.0 mW
# (release 1.0 drew 67.4 mW, of which 31.2 mW on the SRAMs' clock pins).
[[goal]]
figure = "power_mw"
max = 46.0
