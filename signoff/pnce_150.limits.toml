# Cascais-PNCE estimator, speed grade 150: the targets of the specification
# with the core clock at 150 MHz. Every other limit is the standard grade's.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.664                 # 150 MHz (speed grade 150)
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0                  # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0                  # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS
[[timing.port]]
name = ["s_tone_*", "m_out_*", "bist_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "symbol_cycle_margin"    # cycles per symbol against 10,500/lanes + 300
value = "10500 / bench_lanes + 300 - bench_cycles_per_symbol"
min = 0

# OUTLINE
# Fixed at RTL freeze from the floorplan at 54% starting utilization:
# die 1798.08 x 1127.70 um (core 1777.92 x 1107.54 um with a 10.08 um margin).
[[goal]]
figure = "die_area_um2"
min = 1997000
max = 2058000

[[goal]]
figure = "die_aspect"             # about 1.6:1, long side east-west
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
