include = "signoff/himachal_fc.limits.toml"
design = "designs/himachal_fc.json"

[vars]
bank_views = "build/hfc_bank/final"

[files]
synth = "build/himachal_fc/synth.v"
def = "build/himachal_fc/final.def"
gds = "build/himachal_fc/final/himachal_fc.gds"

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

# bumps in a checkerboard of 50 um, so that each rail has its own 100 um
# grid, each fed at three points along the M9 strap under its pad
[power]
sources.VDD = [
  ["M9", 29.2, 18], ["M9", 29.2, 25], ["M9", 29.2, 32], ["M9", 29.2, 118],
  ["M9", 29.2, 125], ["M9", 29.2, 132], ["M9", 29.2, 218], ["M9", 29.2, 225],
  ["M9", 29.2, 232], ["M9", 29.2, 318], ["M9", 29.2, 325], ["M9", 29.2, 332],
  ["M9", 115.6, 18], ["M9", 115.6, 25], ["M9", 115.6, 32], ["M9", 115.6, 118],
  ["M9", 115.6, 125], ["M9", 115.6, 132], ["M9", 115.6, 218], ["M9", 115.6, 225],
  ["M9", 115.6, 232], ["M9", 115.6, 318], ["M9", 115.6, 325], ["M9", 115.6, 332],
  ["M9", 223.6, 18], ["M9", 223.6, 25], ["M9", 223.6, 32], ["M9", 223.6, 118],
  ["M9", 223.6, 125], ["M9", 223.6, 132], ["M9", 223.6, 218], ["M9", 223.6, 225],
  ["M9", 223.6, 232], ["M9", 223.6, 318], ["M9", 223.6, 325], ["M9", 223.6, 332],
  ["M9", 331.6, 18], ["M9", 331.6, 25], ["M9", 331.6, 32], ["M9", 331.6, 118],
  ["M9", 331.6, 125], ["M9", 331.6, 132], ["M9", 331.6, 218], ["M9", 331.6, 225],
  ["M9", 331.6, 232], ["M9", 331.6, 318], ["M9", 331.6, 325], ["M9", 331.6, 332],
  ["M9", 418.0, 18], ["M9", 418.0, 25], ["M9", 418.0, 32], ["M9", 418.0, 118],
  ["M9", 418.0, 125], ["M9", 418.0, 132], ["M9", 418.0, 218], ["M9", 418.0, 225],
  ["M9", 418.0, 232], ["M9", 418.0, 318], ["M9", 418.0, 325], ["M9", 418.0, 332],
  ["M9", 526.0, 18], ["M9", 526.0, 25], ["M9", 526.0, 32], ["M9", 526.0, 118],
  ["M9", 526.0, 125], ["M9", 526.0, 132], ["M9", 526.0, 218], ["M9", 526.0, 225],
  ["M9", 526.0, 232], ["M9", 526.0, 318], ["M9", 526.0, 325], ["M9", 526.0, 332],
]
sources.VSS = [
  ["M9", 69.8, 68], ["M9", 69.8, 75], ["M9", 69.8, 82], ["M9", 69.8, 168],
  ["M9", 69.8, 175], ["M9", 69.8, 182], ["M9", 69.8, 268], ["M9", 69.8, 275],
  ["M9", 69.8, 282], ["M9", 177.8, 68], ["M9", 177.8, 75], ["M9", 177.8, 82],
  ["M9", 177.8, 168], ["M9", 177.8, 175], ["M9", 177.8, 182], ["M9", 177.8, 268],
  ["M9", 177.8, 275], ["M9", 177.8, 282], ["M9", 264.2, 68], ["M9", 264.2, 75],
  ["M9", 264.2, 82], ["M9", 264.2, 168], ["M9", 264.2, 175], ["M9", 264.2, 182],
  ["M9", 264.2, 268], ["M9", 264.2, 275], ["M9", 264.2, 282], ["M9", 372.2, 68],
  ["M9", 372.2, 75], ["M9", 372.2, 82], ["M9", 372.2, 168], ["M9", 372.2, 175],
  ["M9", 372.2, 182], ["M9", 372.2, 268], ["M9", 372.2, 275], ["M9", 372.2, 282],
  ["M9", 480.2, 68], ["M9", 480.2, 75], ["M9", 480.2, 82], ["M9", 480.2, 168],
  ["M9", 480.2, 175], ["M9", 480.2, 182], ["M9", 480.2, 268], ["M9", 480.2, 275],
  ["M9", 480.2, 282],
]

# bridge between the ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.bridge_acknowledge", "u_bridge_ring.bridge_request", "u_ready_control.core_ready"]
reason = "the handshake's request and acknowledge and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.bridge_response"]
to = ["u_bridge_ring.reply_data"]
reason = "the response is held from before the acknowledge rises until the request falls, and is loaded when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.command_opcode", "u_ring_station.command_key", "u_ring_station.command_argument", "u_ring_station.command_action"]
to = ["u_bridge_core.opcode", "u_bridge_core.key", "u_bridge_core.argument", "u_bridge_core.action"]
reason = "the command is held from before the request rises until the acknowledge is seen, and is captured when the synchronized request rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional mode, so no flop takes its scan input"
