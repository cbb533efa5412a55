# Top level: four tr_reader partitions, the parameter table, AXI4-Lite and the pass-through
include = ["signoff/tr_top.limits.toml", "signoff/tr_top.power.toml"]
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
lef = "build/tr_reader/abstract/tr_reader.lef"
gds = "build/tr_reader/final.gds"
lib = { slow = "build/tr_reader/abstract/tr_reader_slow.lib", typical = "build/tr_reader/abstract/tr_reader_typical.lib", fast = "build/tr_reader/abstract/tr_reader_fast.lib" }
report = "build/signoff/tr_reader/report.json"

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

# Build fault: a reference to the withdrawn SRAM shape must stop the build.
[[fault]]
patch = "tests/faults/withdrawn_shape.patch"
command = "make check-withdrawn"
says = "names the withdrawn"

# Bench fault: a configuration request withdrawn before the core acknowledges it
# must fail the bench on the handshake assertion inside the RTL.
[[fault]]
patch = "tests/faults/request_dropped.patch"
fails = "bench"

# Bench fault: a replay count that wraps past 255 must fail the bench.
[[fault]]
patch = "tests/faults/count_wraps.patch"
fails = "bench"

# Bench fault: ST_ALL with its two nibbles swapped must fail the bench.
[[fault]]
patch = "tests/faults/st_all_swapped.patch"
fails = "bench"

# The registers are 32-bit words at word addresses, so the byte offset within a
# word is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word address; address bits 1 and 0 select a byte, which the slave does not decode"

# The feed points that the power grid script writes, committed so that the
# configuration reads without a build; this keeps the copy equal to the built one.
[[rebuilt]]
committed = "signoff/tr_top.power.toml"
built = "build/tr_top/power_sources.toml"

# Each partition counts with the power of its own whole run on the workload, sign-off's
# default for a hardened block, so the top's power and drop follow the partition's
# layout and need no typed figure.
