include = "signoff/hsb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hsb.v"
def = "build/pnr/final.def"
gds = "build/pnr/hsb.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
