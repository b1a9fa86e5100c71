include = "signoff/himachal_fc.limits.toml"
design = "designs/himachal_fc.json"

[vars]
bank_views = "build/hfc_bank/final"

[files]
synth = "build/himachal_fc/synth.v"
def = "build/himachal_fc/place.def"

[[mode]]
name = "func"
sdc = ["constraints/himachal_fc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/himachal_fc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the placed partition's abstract view
[[macro]]
name = "hfc_bank"
lef = "$bank_views/hfc_bank.lef"
gds = "$bank_views/hfc_bank.gds"
lib = { slow = "$bank_views/hfc_bank_SS.lib", typical = "$bank_views/hfc_bank_TT.lib", fast = "$bank_views/hfc_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, asserted at once and released by the reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets stay inactive while the chains shift, and the tester releases them only between patterns"

# the mutant model loses the asynchronous assertion of a flop whose reset
# passes through its mutant select, so the second stage fell a cycle late
# and the core-reset runs failed with no mutant on
[[mutants.keep]]
module = "hfc_reset_sync"
reason = "its asynchronous assertion is its function, which the mutant model does not simulate"
