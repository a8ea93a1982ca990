# Nightjar-FC cluster (top level), 1.6 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                       # twice the spine's estimate of 25,000

[timing]
max_delay_ns = 0.625                # crossings and asynchronous inputs, one main clock period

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0                    # APB at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["rx_*", "tx_*"]             # flit links, the router abuts the cluster
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
against = "mean"

[[timing.port]]
name = ["step_*"]                   # handshake, retimed by the chip beside the north edge
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
against = "mean"

[[timing.port]]
name = ["apb_*"]                    # APB3, against pclk
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = ["*"]                        # drive and load of every port, clocks too
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.5                   # the top grid's share of 3% per rail in this grade

[[goal]]
figure = "bench_triplets_per_cycle" # sustained crystalline-silicon run, four tiles of two lanes
min = 1.7

[[goal]]
figure = "die_area_um2"             # the outline of the 1.4 GHz grade
max = 206000
