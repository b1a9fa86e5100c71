# Himachal-FC

Himachal-FC is the cuckoo-hash flow cache of one switch pipe, built in ASAP7
at 1.125 GHz. It takes one lookup per cycle on its west edge, keyed on the
104-bit IPv4 5-tuple, and returns the action pinned to the flow exactly 11
cycles later on its east edge. A miss returns the request's default action
and, if the learn flag is set, inserts the flow. Two tables of 1,024
four-slot buckets (8,192 flows) sit in 32 SRAMs inside eight hardened bank
partitions (`hfc_bank`) around a top-level crossbar (`himachal_fc`). A
displacement engine at the east end inserts learned flows, kicks residents
along two-level breadth-first paths, and serves installs, deletes and
hit-bitmap reads from a 16-bit register ring.

![Placed top level: eight partitions in two rows around the band](runs/himachal_fc_placed_small.png)

The top level after placement: the north row holds table A (banks 0 to 3,
R0), the south row table B (banks 4 to 7, MX), and the band between them the
lookup port and hashes at the west end, the ring station in the middle and
the return chains, merge and engine at the east end.

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench at both levels. The partition is routed, with GDS and
abstract views, and its whole sign-off run passed every check but the
testbench's mutant score, which has passed since. The top is routed on the
partition's routed views with no router violation, but misses setup by
97.8 ps at the slow corner, and flat timing across both levels shows the same
miss on the bucket chains from the west bank column and on the request paths
of the end columns. Open items are listed in `signoff/pending`; the RTL is
not frozen yet.

| target (specification) | limit | measured | run (runs/) | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload`, `signoff --only bench` | 74e961a |
| lookup rate | 100% | 100% | bench `workload` | 74e961a |
| insert interval at 90% occupancy | at most 64 cycles | 28.8 cycles | bench `workload` | 74e961a |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` | 74e961a |
| workload length | under 50,000 cycles | 43,628 | bench `workload` | 74e961a |
| testbench mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | CI `mutants-bank` | 74e961a |
| testbench mutants, top | 85% of 30, 70% of 20 | 22 of 30 (open), 14 of 20 | CI `mutants-top` | 74e961a |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `bank-signoff-3`, hfc_bank_routing.rst | a64a4b2 |
| partition hold slack, FF | at least 0 | +12.7 ps | `bank-signoff-3` | a64a4b2 |
| partition utilization | 54% | 55.9% | `bank-signoff-3` | a64a4b2 |
| partition static drop | at most 1.0% | 0.43% with each SRAM at 2.0 mW (estimate) | `bank-ir-4`, hfc_bank_routing.rst | 48d056c |
| partition coverage | 90% of lines and branches | 97.4% and 98.3% | `bank-signoff-3` | a64a4b2 |
| top coverage | 90% of lines and branches | passed | `signoff --only coverage` | f74b133 |
| top crossings | every crossing listed with its scheme | passed | `signoff --only crossings` | 0af076f |
| partition size | about 20,000 cells | 20,067 synthesized, 23,926 routed | `bank-signoff-3` | a64a4b2 |
| SLVT share | at most 35% | 0% in the partition | `check-bank-cells` | a64a4b2 |
| partition skew and insertion, SS | | 12.1 ps, 222 ps | `check-bank-clock` | a64a4b2 |
| top setup slack, routed and extracted, SS | at least 0 | -97.8 ps | `top-eco-6`, himachal_fc_routing.rst | 6f24a5f |
| flat setup slack of both levels, func SS | at least 0 | -96.8 ps; per-bank table in himachal_fc_bank_slack.rst | `top-flat-6` | 6f24a5f |
| top router violations | 0 | 0 | `top-eco-6` | 6f24a5f |
| top port registers from their mean, SS | within 30 ps | 13.3 ps | `check-top-clock` | 6f24a5f |
| top size | about 17,000 cells (plan, corrected to 49,000) | 48,982 synthesized | `top-synth-4` | a64a4b2 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high | 546.05 x 363.96 um | `top-place-5` | a64a4b2 |
| scan chain length | at most 400 flops | 371 (partition), 310 (top) | `sim-bank-scan`, `top-place-5` | a64a4b2 |

Figures that rest on the SRAM's typical-only abstract model (SRAM timing,
power and drop) are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/cases/` | directed case data that the testbench includes |
| `model/` | Murphi models of the engine's move protocol and the bank pipeline |
| `constraints/` | SDC of each level and mode (`func`, `shift`), in ps and fF |
| `flow/` | layout scripts of each stage and level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `scripts/` | scan swap and stitching, and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | the plan (specification, floorplan and clocking), the interface, the review table and the protocol models |
| `runs/` | the run table, records of the runs that decided something, and layout pictures |

## Building

Required tools: the installed sign-off command `signoff`, and the tools that
`tools/README.rst` lists, with OpenROAD, Yosys, Verilator and KLayout. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and is never committed.

| command | result |
|---|---|
| `make place-bank`, `make place-top` | both levels through placement |
| `make signoff-bank` | the partition from a clean checkout to GDS, views and its whole sign-off |
| `make ci-flow equivalence-bank early check-floorplan` | the partition through global placement, its equivalence proof, early sign-off of both levels, and the floorplan check |
| `make tb-sim` | every testbench run in Verilator |
| `make model` | both protocol models (needs Debian's `rumur`; not part of CI) |
| `bash .ci/run` | the continuous-integration test command |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage` and the mutant check at both levels, the partition's flow
through global placement with its equivalence proof, `signoff run --early`
on both levels and the floorplan check, and ends with a line of passed and
failed steps.
