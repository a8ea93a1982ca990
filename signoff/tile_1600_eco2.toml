include = "signoff/tile_1600.limits.toml"
design = "designs/tile_1600.json"

[files]
synth = "build/tile_1600/synth/netlist.v"
def = "build/tile_1600_eco2/10_spare.def"
gds = "build/tile_1600_eco2/10_spare.gds"


# FROZEN LAYOUT
# The spare cell ECO starts from release 1.2's routed database of this level.
[frozen]
start = "build/tile_1600/7_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells are new and tied off: their flops and clock gate, off the clock tree and every scan chain with their clock pins tied low, count as added sinks and registers"

# ECO GOALS
# Estimates made from the island plan before the first edit (floorplan notes, Spare cells):
# up to 32 islands of 32 cells, their tie nets and as many neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 1050

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# PORT BUDGETS
# Every port is registered on both sides of the boundary; the integration notes derive these figures.
[[timing.port]]
name = ["rst_n", "wr_*", "fo_valid", "fo_slot*", "ctl_start", "cfg_*"]
modes = ["func"]
input_ns = [-0.025, 0.250]

[[timing.port]]
name = ["fo_rvalid"]
modes = ["func"]
output_ns = [-0.015, 0.320]

[[timing.port]]
name = ["fo_rdata*", "ctl_busy", "ctl_overflow", "ctl_triplets*"]
modes = ["func"]
output_ns = [-0.015, 0.240]

[[timing.port]]
name = ["rst_n", "wr_*", "fo_valid", "fo_slot*", "ctl_start", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = ["fo_rvalid", "fo_rdata*", "ctl_busy", "ctl_overflow", "ctl_triplets*"]
modes = ["shift"]
output_ns = [0.0, 0.110]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# MEMORIES
# The kit's models OR their writes and give the register file the wrong ports, so ours stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tile_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held by case analysis in each mode and changes only between shift and capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
