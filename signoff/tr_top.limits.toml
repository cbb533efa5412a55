kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.3793
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_buf"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_buf"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "lane_gsps"
value = "bench_reader_gsps / bench_lanes"
min = 1.45

# Outline at 63% starting utilization of release 1.4's netlists, counted flat
# (33,273.9 um2 of cells and macros, specification section Floorplan): 62.5% to 63.5%.
[[goal]]
figure = "die_area_um2"
min = 52400
max = 53238

# Power of the whole block on the bench workload, each partition at its own
# run's figure: at most 195.0 mW (release 1.0 drew 297 mW).
[[goal]]
figure = "power_mw"
max = 195.0
