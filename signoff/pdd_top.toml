include = ["signoff/pdd_top.limits.toml", "signoff/pdd_top_lane_$lane.toml"]
name = "pdd_top"
design = "designs/pdd_top.json"

[vars]
# Early runs before the lane is placed take -D lane=rtl
lane = "views"

[files]
synth = "build/pdd_top/synth.v"
odb = "build/pdd_top/final.odb"
gds = "build/pdd_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/pdd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pdd_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan ports take the stream budgets, and every port the same driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through two flops before the top's reset register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_en is high in shift mode, so every flop takes its scan input and rst_n is never sampled"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement, and synthesis leaves each scan input on its own flop's output"
