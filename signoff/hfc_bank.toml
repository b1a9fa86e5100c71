include = "signoff/hfc_bank.limits.toml"
design = "designs/hfc_bank.json"

[vars]
results = "build/hfc_bank"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final/hfc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/hfc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfc_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

# Partition budgets, one for every port in all eight placements. Each port is
# registered next to its pin, and the top has 600 ps outside on either side,
# which leaves about 263 ps inside with the setup uncertainty.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# each SRAM's gated Liberty power in the workload is 1.293 mW (5.172 mW for
# the four of bank 0), so 0.707 mW is added to bring each to 2.0 mW
[power]
macro_mw.fakeram_256x128 = 0.707
