include = "signoff/moe_tile.limits.toml"
design = "designs/moe_tile.json"

[files]
synth = "build/moe_tile/1_synth.v"
def = "build/moe_tile_eco/6_final.def"
gds = "build/moe_tile_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moe_tile.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/moe_tile_shift.sdc"]

[[timing.port]]
name = ["west_*", "north_sum*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["east_*", "south_sum*"]
modes = ["func", "shift"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan_en switches in this mode. Its budget counts from the clock edge at the pin, 0.5 to 6 ns, and
# sign-off reads it against the mean clock arrival, 0.14 ns later at SS, so the entry keeps 0.5 ns
# of that for the insertion.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.5, 5.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The recovery changes the master of a cell and nothing else, which logic allows as a size and netlist
# does not, so logic stands for the netlist here.
[frozen]
start = "build/moe_tile/6_final.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "the threshold-voltage recovery swaps LVT cells for RVT cells of the same footprint and pins on the closed database, so every connection, place and wire stays"

# The closed database holds 11,639 RVT cells (scripts/vt_mix.py, which make signoff checks against this
# number), and every resized cell is an LVT cell made RVT.
[[goal]]
figure = "rvt_share_pct"
value = "(11639 + cells_resized) * 100.0 / placed_cells"
min = 35.0

# The recovery's own target: leakage at the workload a quarter under the closed tile's 4.15 uW at TT.
[[goal]]
figure = "leakage_power_mw"
max = 0.00311
