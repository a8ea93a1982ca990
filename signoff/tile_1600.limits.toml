# Nightjar-FC tile (hardened partition), 1.6 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                      # twice the tile's estimate of 70,000

[timing]
max_delay_ns = 0.625

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625                   # 1.6 GHz at SS, 0.63 V, 100 C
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
ir_drop_pct = 0.5                   # the tile's share of 3% per rail in this grade

[power]
macro_mw.fakeram_256x128 = 5.72     # 5 mW at 1.4 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 3.43      # 3 mW at 1.4 GHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 3.43

[[goal]]
figure = "die_area_um2"             # the outline of the 1.4 GHz grade
max = 44100
