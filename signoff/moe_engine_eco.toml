include = ["signoff/moe_engine.limits.toml", "signoff/moe_engine.bumps.toml"]
design = "designs/moe_engine.json"
patience = 4

[files]
synth = "build/moe_engine/1_synth.v"
def = "build/moe_engine_eco/6_final.def"
gds = "build/moe_engine_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moe_engine.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/moe_engine_shift.sdc"]

[[macro]]
name = "moe_tile"
lef = "build/moe_tile_eco/views/moe_tile.lef"
gds = "build/moe_tile_eco/6_final.gds"
lib = { slow = "build/moe_tile_eco/views/moe_tile_SS.lib", typical = "build/moe_tile_eco/views/moe_tile_TT.lib", fast = "build/moe_tile_eco/views/moe_tile_FF.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the locked stream and APB budgets hold in the shift mode too
[[timing.port]]
name = ["asg_*", "act_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["wgt_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan inputs are static in this mode, and the clk chains run from them straight into the tiles, as the RTL
# connects them.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en switches in this mode. Its budget counts from the clock edge at the pins, 1 to 4 ns, and
# sign-off reads it against the mean clock arrival, about 0.45 ns later at SS, so the entry keeps
# 0.6 ns of that for the insertion.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [1.0, 3.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mutants.keep]]
module = "moe_tile"
reason = "the hardened tile has its own mutant run at its own level; here it is simulated as written"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ack", "u_config_sync.req"]
reason = "request and acknowledge of the four-phase setup crossing, each through a two-flop moe_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_rst_sync.meta"]
reason = "asynchronous core reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_presetn_sync.meta"]
reason = "asynchronous APB reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.report_done", "u_config_sync.report_gen", "u_config_sync.report_valid", "u_config_sync.report_loaded", "u_config_sync.report_took"]
reason = "status word held while the request is high, taken with the synchronized request as enable"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot"]
to = ["u_config_sync.cfg_assignments", "u_config_sync.cfg_gen", "u_config_sync.cfg_scale", "u_config_sync.cfg_slices", "u_config_sync.cfg_valid", "u_config_sync.cfg_loaded", "u_config_sync.took"]
reason = "setup snapshot held until the next handshake, taken with the synchronized acknowledge as enable"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so paddr[1:0] is ignored (Interface of moe_engine, section Registers)"

# The recovery changes the master of a cell and nothing else, which logic allows as a size and netlist
# does not, so logic stands for the netlist here. The grid on M7 to M9 stays too.
[frozen]
start = "build/moe_engine/6_final.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the threshold-voltage recovery swaps LVT cells for RVT cells of the same footprint and pins on the closed database, so every connection, place and wire stays"

# The closed database holds 57,328 RVT cells (scripts/vt_mix.py, which make signoff checks against this
# number), and every resized cell is an LVT cell made RVT.
[[goal]]
figure = "rvt_share_pct"
value = "(57328 + cells_resized) * 100.0 / placed_cells"
min = 35.0
