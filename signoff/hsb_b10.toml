include = "signoff/hsb_b10.limits.toml"
design = "design_b10.json"
patience = 3

[files]
synth = "build/b10/synth/hsb.v"
def = "build/b10/pnr/final.def"
gds = "build/b10/pnr/hsb.gds"

# the core clock at 120 MHz, with the setup uncertainty of 3% of its period
[[mode]]
name = "func"
sdc = ["constraints/hsb_func.sdc"]
vars = { PERIOD = "8.333", CORE_SETUP_UNCERTAINTY = "0.25" }

[[mode]]
name = "shift"
sdc = ["constraints/hsb_shift.sdc"]

# the workload's power at 120 MHz
[power]
workload = "test=workload,seed=1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The workload run again, with checks bound into the SRAM macros and the clock gates. The design's
# own bench may not reach inside the design, so these checks stand in an extra bench, which counts for
# coverage and mutants but not at a release.
[[extra_bench]]
top = "hsb_tb"
files = ["tb/hsb_model.sv", "tb/hsb_tb.sv", "tb/hsb_cell_checks.sv"]
timescale = "1ns/1ps"
defines = ["HSB_BANKS=10", "HSB_SCAN_CHAINS=32"]
plusargs = ["+test=workload +seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# port budgets that the specification leaves to the project
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "llr*_ready"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "dec*_cmd_ready"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "dec*_out_ready"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stages"]
modes = ["func"]
reason = "the register-port reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.access_busy", "u_regs.access_done"]
reason = "the request level into the core and the busy and done levels back each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_addr", "u_reg_port.core_wdata", "u_reg_port.core_write"]
reason = "the access payload stands still while the request level is up, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data stands still while done is up, and the register side loads it only after the synchronized done"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch between the register-clock flops at the head of a chain and the core-clock flops after them"

# the kit's extra DRC rules run on one core and take over an hour on this die; a release leaves them out too
[decks]
extra_rules = false

# the outline is held as a goal until the derivative's RTL freeze adds it to the limits
[[goal]]
figure = "die_area_um2"
max = 4104400

