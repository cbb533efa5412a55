# Partition tr_reader, placed four times in the top
include = "signoff/tr_reader.limits.toml"
design = "designs/tr_reader.json"

[files]
synth = "build/tr_reader/synth.v"
def = "build/tr_reader/final.def"
gds = "build/tr_reader/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tr_reader_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_reader_shift.sdc"]

# Replay buffer banks
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# Port budgets of the partition, from its own pins: the delay outside is the functional
# period less the budget, in both modes.
[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fe_*"
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dl_*"
input_ns = [0.0, 0.37965]
output_ns = [0.0, 0.37965]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.37965]
load_ff = 4.0

[[timing.port]]
name = "prm_*"
input_ns = [0.0, 0.38965]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.38965]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "st_*"
input_ns = [0.0, 0.38965]
output_ns = [0.0, 0.38965]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Bench fault: the replay banks' clock gates held open must fail the bench on the
# SRAM wrapper's assertion that every edge comes with ce.
[[fault]]
patch = "tests/faults/sram_clock_free.patch"
fails = "bench"
