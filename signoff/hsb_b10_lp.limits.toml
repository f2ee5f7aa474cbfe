# Alanyra-HSB, the specification's limits for hsb_b10_lp, the low-power revision of the ten-bank derivative.
# Ten 512x64 SRAM banks (81,920 soft bits). Clocks, modes, port names and budgets are those of hsb;
# the address ports widen with the capacity.
kind = "block"
kit = "ihp-sg13g2"
cells = 80000                      # planned size: 79,261 cells at a trial synthesis of ten banks

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 25.0                   # 40 MHz, asynchronous to the core
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# port budgets
[[timing.port]]
name = "llr*"
modes = ["func"]
input_pct = [0, 40]                # LLR ingress

[[timing.port]]
name = "dec*_cmd_*"
modes = ["func"]
input_pct = [0, 45]                # decoder command

[[timing.port]]
name = "dec*_out_*"
modes = ["func"]
output_pct = [0, 50]               # decoder data

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]             # register port, on clk_reg
output_ns = [0.0, 10.0]

# throughput and latency, from the bench
[[goal]]
figure = "bench_sustained_rate_permille"
min = 800                          # each stream at least 0.8 words per cycle, all four busy

[[goal]]
figure = "bench_read_latency_cycles"
max = 8                            # decoder command to first word, without contention

# the outline of the ten-bank derivative as released: a die of 2,549.76 x 1,712.34 um
[[goal]]
figure = "die_area_um2"
max = 4366100

# power on the whole workload in the functional mode at the typical corner, as for the released
# derivative (133.3 mW over 32,373.423 ns), and a tenth below it
[power]
workload = "test=workload,seed=1"
mode = "func"
corner = "typ_1p20V_25C"

# the whole workload is 32,373.4 ns on the released derivative; the window of half a percent either
# way keeps the same workload while a mended arbiter or address rule moves its end by a few cycles
[[goal]]
figure = "workload_ns"
min = 32210.0
max = 32535.0

[[goal]]
figure = "power_mw"
max = 120.0
