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
abstract views, and its whole sign-off run passes every check but the
mutant score of the testbench. The top is placed on its designed floorplan
with the partition's placed view; its clock tree, routing and sign-off have
not been run. Open items are listed in `signoff/pending`.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload`, `signoff --only bench` | 869b075 |
| lookup rate | 100% | 100% | bench `workload` | 869b075 |
| insert interval at 90% occupancy | at most 64 cycles | 24.8 cycles | bench `workload` | 869b075 |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` | 869b075 |
| workload length | under 50,000 cycles | 41,329 | bench `workload` | 869b075 |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `signoff-bank-3`, runs/hfc_bank_routing.rst | a64a4b2 |
| partition hold slack, FF | at least 0 | +12.7 ps | `signoff-bank-3` | a64a4b2 |
| partition utilization | 54% | 55.9% | `signoff-bank-3` | a64a4b2 |
| partition static drop | at most 1.0% | 0.43% (SRAMs at their Liberty power, estimate) | `signoff-bank-3` | a64a4b2 |
| partition size | about 20,000 cells | 20,067 synthesized, 23,926 routed | `signoff-bank-3` | a64a4b2 |
| SLVT share | at most 35% | 0% (partition) | `check-bank-cells` | a64a4b2 |
| partition skew and insertion, SS | | 12.1 ps, 222 ps | `check-bank-clock` | a64a4b2 |
| top setup slack at placement, SS with OCV, ideal clocks | within 5% of the period | +36.1 ps | `top-place-5`, runs/top_placement_fences.rst | a64a4b2 |
| top size | about 17,000 cells (plan) | 48,982 synthesized | `top-synth-4` | a64a4b2 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high | 546.05 x 363.96 um | `top-place-5` | a64a4b2 |
| scan chain length | at most 400 flops | 371 (partition), 310 (top) | `sim-bank-scan`, `top-place-5` | a64a4b2 |
| top sign-off, flat timing, per-bank slack table | | not run | | |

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
| `make ci-flow eqcheck-bank early check-floorplan` | the partition through global placement, its equivalence proof, early sign-off of both levels, and the floorplan check |
| `make tb-sim` | every testbench run in Verilator |
| `make model` | both protocol models (needs Debian's `rumur`; not part of CI) |
| `bash .ci/run` | the continuous-integration test command |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench` and the mutant check at both levels, the partition's flow
through global placement with its equivalence proof, `signoff run --early`
on both levels and the floorplan check, and ends with a line of passed and
failed steps.
