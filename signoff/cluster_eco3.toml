include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml"]
design = "designs/cluster_eco3.json"

[files]
synth = "build/cluster_eco3/synth/netlist.v"
def = "build/cluster_eco3/11_reset.def"
gds = "build/cluster_eco3/11_reset.gds"

# FROZEN LAYOUT
# The reset ECO starts from the spare level's routed database of this grade, spare cells and all.
[frozen]
start = "build/cluster_eco2/10_spare.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reset_ctrl.requests_settled*"]
reason = "the new register that holds off APB accesses for two cycles after the reset's release is the clock tree's only new sink"

# ECO GOALS
# Estimates of the edit: 20 gates at the tile output registers, 2 for tiles_ready, the settle
# register with 4 gates, 1 on request_write and 68 at the APB answer registers, with up to 25
# repair buffers, no start cell removed, moved or resized; about 190 nets gain or lose a pin,
# and the router moves about as many neighbours again.
[[goal]]
figure = "cells_added"
max = 120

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
# Scan ports (held to the cycle alone in functional mode, where setup to them is false), and the
# functional ports while the chains shift; the specification's limits give the rest.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["step_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# HARDENED TILE
# The abstract is release 1.2's, which the spare stage's equals byte for byte; the timing views
# are written from the spare stage, a corner a session, since its rerouted nets move some arcs.
[[macro]]
name = "fc_tile"
lef = "build/tile/abstract/fc_tile.lef"
gds = "build/tile_eco2/10_spare.gds"
lib = { slow = "build/tile_eco2/views/fc_tile_slow.lib", typical = "build/tile_eco2/views/fc_tile_typical.lib", fast = "build/tile_eco2/views/fc_tile_fast.lib" }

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
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request toggle into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.acknowledge"]
reason = "APB acknowledge back into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "access held in the pclk domain while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data", "u_regfile.response_error"]
reason = "answer held in the clk domain while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets of each clock, seen only by their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "resets stay released while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs reach only scan flops' SI pins, which ignore them while scan_en is held at 0"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]"]
reason = "no register has a writable bit 31"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts at its setup phase, which APB3 always follows with the access phase, and ends with apb_pready"

