include = "signoff/himachal_fc_eco1.limits.toml"
design = "designs/himachal_fc_eco1.json"

# the equivalence of the resynthesized RTL with the frozen layout decides two
# hash bits, whose XOR trees synthesis grouped anew, only past 50,000
# conflicts
patience = 8

[vars]
bank_views = "build/hfc_bank/final"

# the patched RTL resynthesized, and the edited layout of the repaired top
[files]
synth = "build/himachal_fc_eco1/synth.v"
def = "build/himachal_fc_eco1/final.def"
gds = "build/himachal_fc_eco1/final/himachal_fc.gds"

# the routed, filled repaired top. Two classes are not kept: logic,
# because gating the merged hit and learn request changes the next state of
# every register that they feed (the learn queue among them),
# which only a list of each register could except; and base_layers, because
# the change places six cells where fillers stood. The netlist class keeps
# every other cell and connection, and placement keeps every start cell in
# its place.
[frozen]
start = "build/himachal_fc/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
# written by scripts/frozen_exceptions.py from the change's
# record and the DEFs; make check-eco1-exceptions compares it. The
# 38 fillers removed under the new cells are in the record but not
# here: the check counts no filler as a removed cell, and fails a name
# that matches nothing.
except = [
  # cells added (6)
  "u_config.bypass$_SDFFE_PP0P_",
  "bypass_inverter",
  "bypass_load",
  "bypass_hit_gate",
  "bypass_learn_gate",
  "bypass_read_gate",
  # cells whose inputs moved to the gated nets, and the scan input that the new flop now drives (9)
  "_057766_",
  "_069117_",
  "_075215_",
  "_075228_",
  "_075230_",
  "_075231_",
  "_076357_",
  "rebuffer9569",
  "u_engine.u_kick.hash_key[59]$_DFFE_PP_",
  # nets of the edit (17)
  "_009571_",
  "_009572_",
  "_015702_",
  "_023229_",
  "_033903_",
  "_045193_",
  "_045194_",
  "bypass",
  "bypass_n",
  "bypass_next",
  "clknet_leaf_76_clock_branch3_0",
  "gated_hit_n",
  "gated_learn_n",
  "net7552",
  "net8195",
  "net8613",
  "read_data_2_n",
  # nets that the router rerouted while it repaired the new wires' first violations (144)
  "_001232_",
  "_001251_",
  "_002127_",
  "_002259_",
  "_002488_",
  "_002507_",
  "_002780_",
  "_002902_",
  "_002931_",
  "_003029_",
  "_005463_",
  "_008174_",
  "_009035_",
  "_009573_",
  "_011967_",
  "_014149_",
  "_014648_",
  "_015441_",
  "_015958_",
  "_016035_",
  "_016076_",
  "_018173_",
  "_027689_",
  "_029778_",
  "_029886_",
  "_030622_",
  "_031613_",
  "_034008_",
  "_041549_",
  "_042699_",
  "_043816_",
  "_045451_",
  "_047179_",
  "_047380_",
  "_048662_",
  "_049335_",
  "_049786_",
  "_050152_",
  "_050158_",
  "_050820_",
  "_050827_",
  "_050837_",
  "_050865_",
  "net10679",
  "net10832",
  "net11260",
  "net11354",
  "net11489",
  "net11525",
  "net11534",
  "net11574",
  "net11585",
  "net11604",
  "net11610",
  "net11817",
  "net13936",
  "net13954",
  "net13957",
  "net15663",
  "net27209",
  "net27383",
  "net27395",
  "net27438",
  "net27606",
  "net27729",
  "net27746",
  "net27747",
  "net27824",
  "net27825",
  "net27890",
  "net27902",
  "net27922",
  "net27932",
  "net27980",
  "net28017",
  "net28313",
  "net28323",
  "net28362",
  "net28363",
  "net28369",
  "net29339",
  "net29963",
  "net30203",
  "net30204",
  "net30558",
  "net30950",
  "net30966",
  "net31389",
  "net31433",
  "net31434",
  "net31455",
  "net31476",
  "net318",
  "net3197",
  "net329",
  "net3456",
  "net3975",
  "net4024",
  "net4073",
  "net424",
  "net4240",
  "net431",
  "net4437",
  "net4682",
  "net5042",
  "net512",
  "net5236",
  "net529",
  "net551",
  "net5630",
  "net567",
  "net7095",
  "net7112",
  "net7376",
  "net7377",
  "net7553",
  "net7827",
  "net7830",
  "net7854",
  "net7889",
  "net7950",
  "net8190",
  "net8735",
  "net900",
  "net903",
  "net9067",
  "net9081",
  "net9089",
  "net9094",
  "net9104",
  "net922",
  "net9448",
  "net9467",
  "net9595",
  "net9690",
  "net979",
  "u_return_xbar.link_a[1258]",
  "u_return_xbar.link_a[1271]",
  "u_return_xbar.link_a[1275]",
  "u_return_xbar.link_a[1428]",
  "u_return_xbar.link_a[1496]",
  "u_return_xbar.link_a[1591]",
  "u_return_xbar.link_a[743]",
  "u_return_xbar.link_b[1293]",
]
reason = "the cells and nets of engineering change 1, and the nets that the router rerouted while it repaired the new wires, each group named in the list's comments"


[[mode]]
name = "func"
sdc = ["constraints/himachal_fc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/himachal_fc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the routed partition's views
[[macro]]
name = "hfc_bank"
lef = "$bank_views/hfc_bank.lef"
gds = "$bank_views/hfc_bank.gds"
lib = { slow = "$bank_views/hfc_bank_SS.lib", typical = "$bank_views/hfc_bank_TT.lib", fast = "$bank_views/hfc_bank_FF.lib" }
# the partition's whole run, which the levels check reads
report = "build/signoff-bank/report.json"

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

# each rail's bumps on a 100 um grid centred on the die, VSS offset by half a
# pitch in y, each bump's 16 um pad fed at points along the M9 straps of its
# rail that it covers (plan, Power grid)
[power]
# each partition counts with its own sign-off's power, 19.398 mW in run
# bank-repair-b, since this version counts a hardened block by its Liberty
# view alone, which holds none
macro_mw.hfc_bank = 19.398
# written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 19.9, 25.58], ["M9", 19.9, 28.78], ["M9", 19.9, 31.98], ["M9", 19.9, 35.18],
  ["M9", 19.9, 38.38], ["M9", 25.3, 25.58], ["M9", 25.3, 28.78], ["M9", 25.3, 31.98],
  ["M9", 25.3, 35.18], ["M9", 25.3, 38.38], ["M9", 19.9, 125.58], ["M9", 19.9, 128.78],
  ["M9", 19.9, 131.98], ["M9", 19.9, 135.18], ["M9", 19.9, 138.38], ["M9", 25.3, 125.58],
  ["M9", 25.3, 128.78], ["M9", 25.3, 131.98], ["M9", 25.3, 135.18], ["M9", 25.3, 138.38],
  ["M9", 19.9, 225.58], ["M9", 19.9, 228.78], ["M9", 19.9, 231.98], ["M9", 19.9, 235.18],
  ["M9", 19.9, 238.38], ["M9", 25.3, 225.58], ["M9", 25.3, 228.78], ["M9", 25.3, 231.98],
  ["M9", 25.3, 235.18], ["M9", 25.3, 238.38], ["M9", 19.9, 325.58], ["M9", 19.9, 328.78],
  ["M9", 19.9, 331.98], ["M9", 19.9, 335.18], ["M9", 19.9, 338.38], ["M9", 25.3, 325.58],
  ["M9", 25.3, 328.78], ["M9", 25.3, 331.98], ["M9", 25.3, 335.18], ["M9", 25.3, 338.38],
  ["M9", 117.1, 25.58], ["M9", 117.1, 28.78], ["M9", 117.1, 31.98], ["M9", 117.1, 35.18],
  ["M9", 117.1, 38.38], ["M9", 122.5, 25.58], ["M9", 122.5, 28.78], ["M9", 122.5, 31.98],
  ["M9", 122.5, 35.18], ["M9", 122.5, 38.38], ["M9", 127.9, 25.58], ["M9", 127.9, 28.78],
  ["M9", 127.9, 31.98], ["M9", 127.9, 35.18], ["M9", 127.9, 38.38], ["M9", 117.1, 125.58],
  ["M9", 117.1, 128.78], ["M9", 117.1, 131.98], ["M9", 117.1, 135.18], ["M9", 117.1, 138.38],
  ["M9", 122.5, 125.58], ["M9", 122.5, 128.78], ["M9", 122.5, 131.98], ["M9", 122.5, 135.18],
  ["M9", 122.5, 138.38], ["M9", 127.9, 125.58], ["M9", 127.9, 128.78], ["M9", 127.9, 131.98],
  ["M9", 127.9, 135.18], ["M9", 127.9, 138.38], ["M9", 117.1, 225.58], ["M9", 117.1, 228.78],
  ["M9", 117.1, 231.98], ["M9", 117.1, 235.18], ["M9", 117.1, 238.38], ["M9", 122.5, 225.58],
  ["M9", 122.5, 228.78], ["M9", 122.5, 231.98], ["M9", 122.5, 235.18], ["M9", 122.5, 238.38],
  ["M9", 127.9, 225.58], ["M9", 127.9, 228.78], ["M9", 127.9, 231.98], ["M9", 127.9, 235.18],
  ["M9", 127.9, 238.38], ["M9", 117.1, 325.58], ["M9", 117.1, 328.78], ["M9", 117.1, 331.98],
  ["M9", 117.1, 335.18], ["M9", 117.1, 338.38], ["M9", 122.5, 325.58], ["M9", 122.5, 328.78],
  ["M9", 122.5, 331.98], ["M9", 122.5, 335.18], ["M9", 122.5, 338.38], ["M9", 127.9, 325.58],
  ["M9", 127.9, 328.78], ["M9", 127.9, 331.98], ["M9", 127.9, 335.18], ["M9", 127.9, 338.38],
  ["M9", 219.7, 25.58], ["M9", 219.7, 28.78], ["M9", 219.7, 31.98], ["M9", 219.7, 35.18],
  ["M9", 219.7, 38.38], ["M9", 225.1, 25.58], ["M9", 225.1, 28.78], ["M9", 225.1, 31.98],
  ["M9", 225.1, 35.18], ["M9", 225.1, 38.38], ["M9", 219.7, 125.58], ["M9", 219.7, 128.78],
  ["M9", 219.7, 131.98], ["M9", 219.7, 135.18], ["M9", 219.7, 138.38], ["M9", 225.1, 125.58],
  ["M9", 225.1, 128.78], ["M9", 225.1, 131.98], ["M9", 225.1, 135.18], ["M9", 225.1, 138.38],
  ["M9", 219.7, 225.58], ["M9", 219.7, 228.78], ["M9", 219.7, 231.98], ["M9", 219.7, 235.18],
  ["M9", 219.7, 238.38], ["M9", 225.1, 225.58], ["M9", 225.1, 228.78], ["M9", 225.1, 231.98],
  ["M9", 225.1, 235.18], ["M9", 225.1, 238.38], ["M9", 219.7, 325.58], ["M9", 219.7, 328.78],
  ["M9", 219.7, 331.98], ["M9", 219.7, 335.18], ["M9", 219.7, 338.38], ["M9", 225.1, 325.58],
  ["M9", 225.1, 328.78], ["M9", 225.1, 331.98], ["M9", 225.1, 335.18], ["M9", 225.1, 338.38],
  ["M9", 316.9, 25.58], ["M9", 316.9, 28.78], ["M9", 316.9, 31.98], ["M9", 316.9, 35.18],
  ["M9", 316.9, 38.38], ["M9", 322.3, 25.58], ["M9", 322.3, 28.78], ["M9", 322.3, 31.98],
  ["M9", 322.3, 35.18], ["M9", 322.3, 38.38], ["M9", 327.7, 25.58], ["M9", 327.7, 28.78],
  ["M9", 327.7, 31.98], ["M9", 327.7, 35.18], ["M9", 327.7, 38.38], ["M9", 316.9, 125.58],
  ["M9", 316.9, 128.78], ["M9", 316.9, 131.98], ["M9", 316.9, 135.18], ["M9", 316.9, 138.38],
  ["M9", 322.3, 125.58], ["M9", 322.3, 128.78], ["M9", 322.3, 131.98], ["M9", 322.3, 135.18],
  ["M9", 322.3, 138.38], ["M9", 327.7, 125.58], ["M9", 327.7, 128.78], ["M9", 327.7, 131.98],
  ["M9", 327.7, 135.18], ["M9", 327.7, 138.38], ["M9", 316.9, 225.58], ["M9", 316.9, 228.78],
  ["M9", 316.9, 231.98], ["M9", 316.9, 235.18], ["M9", 316.9, 238.38], ["M9", 322.3, 225.58],
  ["M9", 322.3, 228.78], ["M9", 322.3, 231.98], ["M9", 322.3, 235.18], ["M9", 322.3, 238.38],
  ["M9", 327.7, 225.58], ["M9", 327.7, 228.78], ["M9", 327.7, 231.98], ["M9", 327.7, 235.18],
  ["M9", 327.7, 238.38], ["M9", 316.9, 325.58], ["M9", 316.9, 328.78], ["M9", 316.9, 331.98],
  ["M9", 316.9, 335.18], ["M9", 316.9, 338.38], ["M9", 322.3, 325.58], ["M9", 322.3, 328.78],
  ["M9", 322.3, 331.98], ["M9", 322.3, 335.18], ["M9", 322.3, 338.38], ["M9", 327.7, 325.58],
  ["M9", 327.7, 328.78], ["M9", 327.7, 331.98], ["M9", 327.7, 335.18], ["M9", 327.7, 338.38],
  ["M9", 419.5, 25.58], ["M9", 419.5, 28.78], ["M9", 419.5, 31.98], ["M9", 419.5, 35.18],
  ["M9", 419.5, 38.38], ["M9", 424.9, 25.58], ["M9", 424.9, 28.78], ["M9", 424.9, 31.98],
  ["M9", 424.9, 35.18], ["M9", 424.9, 38.38], ["M9", 419.5, 125.58], ["M9", 419.5, 128.78],
  ["M9", 419.5, 131.98], ["M9", 419.5, 135.18], ["M9", 419.5, 138.38], ["M9", 424.9, 125.58],
  ["M9", 424.9, 128.78], ["M9", 424.9, 131.98], ["M9", 424.9, 135.18], ["M9", 424.9, 138.38],
  ["M9", 419.5, 225.58], ["M9", 419.5, 228.78], ["M9", 419.5, 231.98], ["M9", 419.5, 235.18],
  ["M9", 419.5, 238.38], ["M9", 424.9, 225.58], ["M9", 424.9, 228.78], ["M9", 424.9, 231.98],
  ["M9", 424.9, 235.18], ["M9", 424.9, 238.38], ["M9", 419.5, 325.58], ["M9", 419.5, 328.78],
  ["M9", 419.5, 331.98], ["M9", 419.5, 335.18], ["M9", 419.5, 338.38], ["M9", 424.9, 325.58],
  ["M9", 424.9, 328.78], ["M9", 424.9, 331.98], ["M9", 424.9, 335.18], ["M9", 424.9, 338.38],
  ["M9", 516.7, 25.58], ["M9", 516.7, 28.78], ["M9", 516.7, 31.98], ["M9", 516.7, 35.18],
  ["M9", 516.7, 38.38], ["M9", 522.1, 25.58], ["M9", 522.1, 28.78], ["M9", 522.1, 31.98],
  ["M9", 522.1, 35.18], ["M9", 522.1, 38.38], ["M9", 527.5, 25.58], ["M9", 527.5, 28.78],
  ["M9", 527.5, 31.98], ["M9", 527.5, 35.18], ["M9", 527.5, 38.38], ["M9", 516.7, 125.58],
  ["M9", 516.7, 128.78], ["M9", 516.7, 131.98], ["M9", 516.7, 135.18], ["M9", 516.7, 138.38],
  ["M9", 522.1, 125.58], ["M9", 522.1, 128.78], ["M9", 522.1, 131.98], ["M9", 522.1, 135.18],
  ["M9", 522.1, 138.38], ["M9", 527.5, 125.58], ["M9", 527.5, 128.78], ["M9", 527.5, 131.98],
  ["M9", 527.5, 135.18], ["M9", 527.5, 138.38], ["M9", 516.7, 225.58], ["M9", 516.7, 228.78],
  ["M9", 516.7, 231.98], ["M9", 516.7, 235.18], ["M9", 516.7, 238.38], ["M9", 522.1, 225.58],
  ["M9", 522.1, 228.78], ["M9", 522.1, 231.98], ["M9", 522.1, 235.18], ["M9", 522.1, 238.38],
  ["M9", 527.5, 225.58], ["M9", 527.5, 228.78], ["M9", 527.5, 231.98], ["M9", 527.5, 235.18],
  ["M9", 527.5, 238.38], ["M9", 516.7, 325.58], ["M9", 516.7, 328.78], ["M9", 516.7, 331.98],
  ["M9", 516.7, 335.18], ["M9", 516.7, 338.38], ["M9", 522.1, 325.58], ["M9", 522.1, 328.78],
  ["M9", 522.1, 331.98], ["M9", 522.1, 335.18], ["M9", 522.1, 338.38], ["M9", 527.5, 325.58],
  ["M9", 527.5, 328.78], ["M9", 527.5, 331.98], ["M9", 527.5, 335.18], ["M9", 527.5, 338.38],
]
sources.VSS = [
  ["M9", 17.2, 75.58], ["M9", 17.2, 78.78], ["M9", 17.2, 81.98], ["M9", 17.2, 85.18],
  ["M9", 17.2, 88.38], ["M9", 22.6, 75.58], ["M9", 22.6, 78.78], ["M9", 22.6, 81.98],
  ["M9", 22.6, 85.18], ["M9", 22.6, 88.38], ["M9", 28.0, 75.58], ["M9", 28.0, 78.78],
  ["M9", 28.0, 81.98], ["M9", 28.0, 85.18], ["M9", 28.0, 88.38], ["M9", 17.2, 175.58],
  ["M9", 17.2, 178.78], ["M9", 17.2, 181.98], ["M9", 17.2, 185.18], ["M9", 17.2, 188.38],
  ["M9", 22.6, 175.58], ["M9", 22.6, 178.78], ["M9", 22.6, 181.98], ["M9", 22.6, 185.18],
  ["M9", 22.6, 188.38], ["M9", 28.0, 175.58], ["M9", 28.0, 178.78], ["M9", 28.0, 181.98],
  ["M9", 28.0, 185.18], ["M9", 28.0, 188.38], ["M9", 17.2, 275.58], ["M9", 17.2, 278.78],
  ["M9", 17.2, 281.98], ["M9", 17.2, 285.18], ["M9", 17.2, 288.38], ["M9", 22.6, 275.58],
  ["M9", 22.6, 278.78], ["M9", 22.6, 281.98], ["M9", 22.6, 285.18], ["M9", 22.6, 288.38],
  ["M9", 28.0, 275.58], ["M9", 28.0, 278.78], ["M9", 28.0, 281.98], ["M9", 28.0, 285.18],
  ["M9", 28.0, 288.38], ["M9", 119.8, 75.58], ["M9", 119.8, 78.78], ["M9", 119.8, 81.98],
  ["M9", 119.8, 85.18], ["M9", 119.8, 88.38], ["M9", 125.2, 75.58], ["M9", 125.2, 78.78],
  ["M9", 125.2, 81.98], ["M9", 125.2, 85.18], ["M9", 125.2, 88.38], ["M9", 119.8, 175.58],
  ["M9", 119.8, 178.78], ["M9", 119.8, 181.98], ["M9", 119.8, 185.18], ["M9", 119.8, 188.38],
  ["M9", 125.2, 175.58], ["M9", 125.2, 178.78], ["M9", 125.2, 181.98], ["M9", 125.2, 185.18],
  ["M9", 125.2, 188.38], ["M9", 119.8, 275.58], ["M9", 119.8, 278.78], ["M9", 119.8, 281.98],
  ["M9", 119.8, 285.18], ["M9", 119.8, 288.38], ["M9", 125.2, 275.58], ["M9", 125.2, 278.78],
  ["M9", 125.2, 281.98], ["M9", 125.2, 285.18], ["M9", 125.2, 288.38], ["M9", 217.0, 75.58],
  ["M9", 217.0, 78.78], ["M9", 217.0, 81.98], ["M9", 217.0, 85.18], ["M9", 217.0, 88.38],
  ["M9", 222.4, 75.58], ["M9", 222.4, 78.78], ["M9", 222.4, 81.98], ["M9", 222.4, 85.18],
  ["M9", 222.4, 88.38], ["M9", 227.8, 75.58], ["M9", 227.8, 78.78], ["M9", 227.8, 81.98],
  ["M9", 227.8, 85.18], ["M9", 227.8, 88.38], ["M9", 217.0, 175.58], ["M9", 217.0, 178.78],
  ["M9", 217.0, 181.98], ["M9", 217.0, 185.18], ["M9", 217.0, 188.38], ["M9", 222.4, 175.58],
  ["M9", 222.4, 178.78], ["M9", 222.4, 181.98], ["M9", 222.4, 185.18], ["M9", 222.4, 188.38],
  ["M9", 227.8, 175.58], ["M9", 227.8, 178.78], ["M9", 227.8, 181.98], ["M9", 227.8, 185.18],
  ["M9", 227.8, 188.38], ["M9", 217.0, 275.58], ["M9", 217.0, 278.78], ["M9", 217.0, 281.98],
  ["M9", 217.0, 285.18], ["M9", 217.0, 288.38], ["M9", 222.4, 275.58], ["M9", 222.4, 278.78],
  ["M9", 222.4, 281.98], ["M9", 222.4, 285.18], ["M9", 222.4, 288.38], ["M9", 227.8, 275.58],
  ["M9", 227.8, 278.78], ["M9", 227.8, 281.98], ["M9", 227.8, 285.18], ["M9", 227.8, 288.38],
  ["M9", 319.6, 75.58], ["M9", 319.6, 78.78], ["M9", 319.6, 81.98], ["M9", 319.6, 85.18],
  ["M9", 319.6, 88.38], ["M9", 325.0, 75.58], ["M9", 325.0, 78.78], ["M9", 325.0, 81.98],
  ["M9", 325.0, 85.18], ["M9", 325.0, 88.38], ["M9", 319.6, 175.58], ["M9", 319.6, 178.78],
  ["M9", 319.6, 181.98], ["M9", 319.6, 185.18], ["M9", 319.6, 188.38], ["M9", 325.0, 175.58],
  ["M9", 325.0, 178.78], ["M9", 325.0, 181.98], ["M9", 325.0, 185.18], ["M9", 325.0, 188.38],
  ["M9", 319.6, 275.58], ["M9", 319.6, 278.78], ["M9", 319.6, 281.98], ["M9", 319.6, 285.18],
  ["M9", 319.6, 288.38], ["M9", 325.0, 275.58], ["M9", 325.0, 278.78], ["M9", 325.0, 281.98],
  ["M9", 325.0, 285.18], ["M9", 325.0, 288.38], ["M9", 416.8, 75.58], ["M9", 416.8, 78.78],
  ["M9", 416.8, 81.98], ["M9", 416.8, 85.18], ["M9", 416.8, 88.38], ["M9", 422.2, 75.58],
  ["M9", 422.2, 78.78], ["M9", 422.2, 81.98], ["M9", 422.2, 85.18], ["M9", 422.2, 88.38],
  ["M9", 427.6, 75.58], ["M9", 427.6, 78.78], ["M9", 427.6, 81.98], ["M9", 427.6, 85.18],
  ["M9", 427.6, 88.38], ["M9", 416.8, 175.58], ["M9", 416.8, 178.78], ["M9", 416.8, 181.98],
  ["M9", 416.8, 185.18], ["M9", 416.8, 188.38], ["M9", 422.2, 175.58], ["M9", 422.2, 178.78],
  ["M9", 422.2, 181.98], ["M9", 422.2, 185.18], ["M9", 422.2, 188.38], ["M9", 427.6, 175.58],
  ["M9", 427.6, 178.78], ["M9", 427.6, 181.98], ["M9", 427.6, 185.18], ["M9", 427.6, 188.38],
  ["M9", 416.8, 275.58], ["M9", 416.8, 278.78], ["M9", 416.8, 281.98], ["M9", 416.8, 285.18],
  ["M9", 416.8, 288.38], ["M9", 422.2, 275.58], ["M9", 422.2, 278.78], ["M9", 422.2, 281.98],
  ["M9", 422.2, 285.18], ["M9", 422.2, 288.38], ["M9", 427.6, 275.58], ["M9", 427.6, 278.78],
  ["M9", 427.6, 281.98], ["M9", 427.6, 285.18], ["M9", 427.6, 288.38], ["M9", 519.4, 75.58],
  ["M9", 519.4, 78.78], ["M9", 519.4, 81.98], ["M9", 519.4, 85.18], ["M9", 519.4, 88.38],
  ["M9", 524.8, 75.58], ["M9", 524.8, 78.78], ["M9", 524.8, 81.98], ["M9", 524.8, 85.18],
  ["M9", 524.8, 88.38], ["M9", 530.2, 75.58], ["M9", 530.2, 78.78], ["M9", 530.2, 81.98],
  ["M9", 530.2, 85.18], ["M9", 530.2, 88.38], ["M9", 519.4, 175.58], ["M9", 519.4, 178.78],
  ["M9", 519.4, 181.98], ["M9", 519.4, 185.18], ["M9", 519.4, 188.38], ["M9", 524.8, 175.58],
  ["M9", 524.8, 178.78], ["M9", 524.8, 181.98], ["M9", 524.8, 185.18], ["M9", 524.8, 188.38],
  ["M9", 530.2, 175.58], ["M9", 530.2, 178.78], ["M9", 530.2, 181.98], ["M9", 530.2, 185.18],
  ["M9", 530.2, 188.38], ["M9", 519.4, 275.58], ["M9", 519.4, 278.78], ["M9", 519.4, 281.98],
  ["M9", 519.4, 285.18], ["M9", 519.4, 288.38], ["M9", 524.8, 275.58], ["M9", 524.8, 278.78],
  ["M9", 524.8, 281.98], ["M9", 524.8, 285.18], ["M9", 524.8, 288.38], ["M9", 530.2, 275.58],
  ["M9", 530.2, 278.78], ["M9", 530.2, 281.98], ["M9", 530.2, 285.18], ["M9", 530.2, 288.38],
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

# the change's own targets: six cells added in the fill, no start cell moved
# or removed, the nets of the change record rerouted, and slack held at
# the repaired top's sign-off figures (setup +4.29 ps at func SS, hold
# +7.75 ps at FF)
[[goal]]
figure = "cells_added"
min = 6
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 161

[[goal]]
figure = "setup_slack_ns"
min = 0.00429

[[goal]]
figure = "hold_slack_ns"
min = 0.007749
