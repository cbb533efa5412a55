# Top level: four tr_reader partitions, the parameter table, AXI4-Lite and the pass-through
include = "signoff/tr_top.limits.toml"
design = "designs/tr_top.json"

# clk_cfg is clk_core divided by two outside the block, with aligned rising edges.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/tr_top/synth.v"
def = "build/tr_top/final.def"
gds = "build/tr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_top_shift.sdc"]

# Parameter table banks, and the replay banks inside each partition
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The hardened partition, as its own layout writes it
[[macro]]
name = "tr_reader"
lef = "build/tr_reader/views/tr_reader.lef"
gds = "build/tr_reader/final.gds"
lib = { slow = "build/tr_reader/views/tr_reader_slow.lib", typical = "build/tr_reader/views/tr_reader_typical.lib", fast = "build/tr_reader/views/tr_reader_fast.lib" }

# Ports that the specification's limits leave out: clock and reset drivers, the scan
# ports, and every port in shift, where the logic outside keeps its functional delays.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bm_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains of the top after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized once in the top by a two-flop reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous configuration reset pin, synchronized once in the top by a two-flop reset_sync on clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_buf_n"]
modes = ["func"]
reason = "asynchronous reset pin of the pass-through's clk_buf domain, synchronized once by a two-flop reset_sync on clk_buf"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_buf_n"]
modes = ["shift"]
reason = "in shift each synchronizer's first stage takes its scan input, and the reset pins are held inactive by the tester"

# Build fault: a reference to the withdrawn SRAM shape must stop the build.
[[fault]]
patch = "tests/faults/withdrawn_shape.patch"
command = "make check-withdrawn"
says = "names the withdrawn"
