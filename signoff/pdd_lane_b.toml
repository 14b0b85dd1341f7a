include = "signoff/pdd_lane.limits.toml"
name = "pdd_lane_b"
design = "designs/pdd_lane.json"

[vars]
build = "build"

# Stepping B is an ECO on stepping A's routed lane, so its netlist is proved against A's synthesis
[files]
synth = "$build/pdd_lane/synth.v"
odb = "$build/pdd_lane_b/final.odb"
gds = "$build/pdd_lane_b/final.gds"

[[mode]]
name = "func"
sdc = ["flow/pdd_lane/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pdd_lane/shift_b.sdc"]

# Hold uncertainty of stepping B
[[timing.clock]]
name = "core_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.032]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The lane is tested where it stands, in the top's bench, which also needs the top's memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Lane ports: 40% of the period from pin to register or register to pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after global placement, and synthesis leaves each scan input on its own flop's output"

# Record bits that the specification fixes at 0
[[allow]]
what = "constant_output"
names = ["aln_data[8]", "aln_data[9]", "aln_data[10]", "aln_data[11]", "aln_data[12]", "post_data[31]", "post_data[63]"]
reason = "an alignment entry carries its state and node in bits 7:0 and 15:13, and a posterior record's bits 31 and 63 are spare (specification, lane ports); each is a tie cell"

[[allow]]
what = "unread_input"
names = ["env_data[60]", "env_data[61]", "env_data[62]", "env_data[63]"]
reason = "no envelope word uses bits 63:60 (specification, lane ports)"

# Stepping A's routed lane, frozen
# The ECO may add, resize and re-Vt cells, so placement and the netlist are not kept whole. No layer is listed, since
# every layer of the lane's grid also carries signal wires or the vias onto cell pins, which the ECO's new routes change.
[frozen]
start = "$build/pdd_lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Moved cells, at most 3% of stepping A's placed standard cells
[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3
