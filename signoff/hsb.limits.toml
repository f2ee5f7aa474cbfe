# Alanyra-HSB, the specification's limits for the block hsb (115 MHz base).
# The 120 MHz revision includes this file too, and holds its shorter period in its own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 69000                      # planned size, from the first synthesis at eight banks (estimate about 31,000)

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]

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

# outline at RTL freeze: die 2,313.12 x 1,553.58 um, 56% starting utilization at about 3:2
[[goal]]
figure = "die_area_um2"
max = 3593700
