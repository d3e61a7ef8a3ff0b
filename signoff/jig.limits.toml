# Waiuku-JIG dual-channel jitter synthesizer: the specification's limits.
# Corners are the kit's defaults: ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold).
kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the planned 38,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 carries top-level power

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# CLOCKS
# Word clock, 82.5 MHz; setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

# Configuration clock, the word clock divided by two, and its copy forwarded at the west edge.
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_o"]
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.727]

# Scan shift, 25 MHz on the word clock pin.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_o"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# PORT BUDGETS, functional mode
# Where the requirements give both a time and a share of the period, the tighter one stands.
[[timing.port]]
name = ["seq_*"]                   # pattern sequencer, west edge: 5.5 ns (45%)
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["axi_*"]                   # AXI4-Lite, west edge: 12 ns (50% of the configuration clock)
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["dl_*"]                    # delay-line drivers, east edge: 4.8 ns (40%)
modes = ["func"]
output_pct = [0.0, 40.0]

# GOALS
# Two codes per channel every word clock, with no stall: 4 codes per word clock in all.
[[goal]]
figure = "bench_codes_per_clock"
min = 4.0

# Frame strobe to first restarted code, in word clocks.
[[goal]]
figure = "bench_restart_latency_cycles"
max = 10

# Outline fixed at RTL freeze: die 2,210.76 x 1,381.76 um (1.6:1, 48% starting utilization).
[[goal]]
figure = "die_area_um2"
min = 3054739
max = 3054740

# Power at tt on the workload, the specification's 5 mW model of each SRAM included: at most 57 mW
# from release 1.1 (61.2 mW at release 1.0).
[[goal]]
figure = "power_mw"
max = 57.0
