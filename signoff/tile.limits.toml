# Nightjar-FC tile (hardened partition): the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                      # twice the tile's estimate of 70,000

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                   # 1.4 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                   # the tile's share of 3% per rail

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze, from the 63% start utilization
max = 44100
