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
the return chains, merge and engine at the east end. The routed top of the
release run is in `runs/himachal_fc_routed.png` (`make picture-top`).

## Status

The design is **not signed off**. The RTL is frozen (see the plan, section
RTL freeze) and passes its testbench at both levels. Both levels are routed
with GDS, and `make signoff` rebuilt both from a clean checkout of `684ad04`
and ran the whole sign-off on each (the release run, `bank-release-8` and
`top-release-8` in `runs/table.csv`).

- The partition signs off: SIGNOFF PASS, 27 checks passed.
- The top meets timing in both modes at every corner (setup +0.6 ps at SS,
  hold +11.9 ps at FF), with routing, DRC, LVS, crossings, clocks and
  coverage passing. It fails the static drop at its bumps (VDD 3.94%, VSS
  5.30%, limit 2.0%), has 9 pins over the slew limit (worst 372 ps against
  320 ps), and its testbench catches 24 of 30 mutants (85% needed).
- Flat timing of both levels, which is the project's own check, misses
  setup by 37.3 ps on the lookup inputs and by 18.7 ps on bank 0's request
  paths, where sign-off on the partition's timing views meets them.
- Each sign-off miss stands in `signoff/pending` with its figure.

A testbench probe found that a ring reset asserted while a response is due
still lets the ring station send that response's frame (the header one ring
cycle after `ring_rst_n` falls, the data a cycle later), where the
interface says a ring reset clears the station. No bench check holds this
yet, and the RTL is unchanged.

| target (specification) | limit | measured | run (runs/) | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload`, `signoff --only bench` | 74e961a |
| lookup rate | 100% | 100% | bench `workload` | 74e961a |
| insert interval at 90% occupancy | at most 64 cycles | 28.8 cycles | bench `workload` | 74e961a |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` | 74e961a |
| workload length | under 50,000 cycles | 43,628 | bench `workload` | 74e961a |
| testbench mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `bank-release-8` | 744f76b |
| testbench mutants, top | 85% of 30, 70% of 20 | 24 of 30 (open), 19 of 20 | `top-release-8` | 684ad04 |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS | `bank-release-8` | 744f76b |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `bank-release-8`, hfc_bank_routing.rst | 744f76b |
| partition hold slack, FF | at least 0 | +12.7 ps | `bank-release-8` | 744f76b |
| partition utilization | 54% | 55.9% | `check-bank-cells` in `bank-release-8` | 744f76b |
| partition static drop | at most 1.0% | 0.43% with each SRAM at 2.0 mW (estimate) | `bank-release-8`, hfc_bank_routing.rst | 744f76b |
| partition coverage | 90% of lines and branches | 100% of 151 lines and 100% of 58 branches | `bank-release-8` | 744f76b |
| top coverage | 90% of lines and branches | passed | `top-release-8` | 684ad04 |
| top crossings | every crossing listed with its scheme | passed | `top-release-8` | 684ad04 |
| partition size | about 20,000 cells | 20,067 synthesized, 23,926 routed | `bank-release-8` | 744f76b |
| SLVT share | at most 35% | 0% in the partition and in the top | `check-bank-cells`, `check-top-cells` | 684ad04 |
| partition skew and insertion, SS | | 12.1 ps, 222 ps | `check-bank-clock` in `bank-release-8` | 744f76b |
| top setup slack, routed and extracted, SS | at least 0 | +0.6 ps (sign-off), +0.1 ps (layout tool) | `top-release-8`, himachal_fc_routing.rst | 684ad04 |
| top hold slack | at least 0 | +11.9 ps (FF) | `top-release-8` | 684ad04 |
| flat setup slack of both levels, func SS | at least 0 | -37.3 ps on the lookup inputs, -18.7 ps on bank 0's request paths (open); per-bank table in himachal_fc_bank_slack.rst | `top-flat-8` | 684ad04 |
| flat hold slack of both levels, FF | at least 0 | +1.4 ps | `top-flat-8` | 684ad04 |
| top slew | at most 320 ps | 372 ps at 9 pins (open) | `top-release-8` | 684ad04 |
| top static drop, bumps on a 100 um grid per rail | at most 2.0% | VDD 3.94%, VSS 5.30% (open) | `top-release-8` | 684ad04 |
| top router violations | 0 | 0 | `top-release-8` | 684ad04 |
| top port registers from their mean, SS | within 30 ps | 12.6 ps | `check-top-clock` | 684ad04 |
| top skew and insertion, SS | | 25.4 ps, 504 ps | `check-top-clock` | 684ad04 |
| top size | about 17,000 cells (plan, corrected to 49,000) | 48,982 synthesized | `top-synth-4` | a64a4b2 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high | 546.05 x 363.96 um (198,740 um2), fixed | `top-place-5` | a64a4b2 |
| scan chain length | at most 400 flops | 371 (partition), 310 (top) | `sim-bank-scan`, `check-chains` | 684ad04 |
| scan shift through every chain | every chain | 128 chains, both clocks | `sim-top-scan` | 684ad04 |
| reset from unknown flops | no control output unknown | passed at both levels | `sim-bank-reset`, `sim-top-reset` | 684ad04 |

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
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, flat timing and the own checks |
| `make signoff-bank` | the partition from a clean checkout to GDS, views and its whole sign-off |
| `make top-checks` | the top's own checks: scan shift and reset runs of both netlists, cells, pins and chains |
| `make ci-flow equivalence-bank early check-floorplan` | the partition through global placement, its equivalence proof, early sign-off of both levels, and the floorplan check |
| `make tb-sim` | every testbench run in Verilator |
| `make model` | both protocol models (needs Debian's `rumur`; not part of CI) |
| `bash .ci/run` | the continuous-integration test command |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage` and the mutant check at both levels, the partition's flow
through global placement with its equivalence proof, `signoff run --early`
on both levels and the floorplan check, and ends with a line of passed and
failed steps.
