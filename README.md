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

![Routed top level: eight partitions in two rows around the band](runs/himachal_fc_routed_small.png)

The routed top level of release 1.0: the north row holds table A (banks 0 to
3, R0), the south row table B (banks 4 to 7, MX), and the band between them
the lookup port and hashes at the west end, the ring station in the middle
and the return chains, merge and engine at the east end. The full picture is
`runs/himachal_fc_routed.png` (`make picture-top`).

## Status

Release 1.0 is commit `d134a69`, tagged `v1.0`. One `make signoff` and one
`make handoff` from a clean checkout of that commit built both levels from
the RTL to GDS and to their hand-off views (run record Release 1.0).

- Both levels are signed off: SIGNOFF PASS at `hfc_bank` (29 checks passed)
  and at `himachal_fc` (30 checks passed), by the machine's `signoff`
  command. Only its SIGNOFF PASS counts as signed off.
- Flat timing of both levels, in both modes at SS and FF, meets: worst setup
  +4.2 ps, worst hold +5.4 ps. Every bank's request and return paths meet
  (the per-bank table that `make flat-timing` writes).
- Every own check passes: scan shift through all chains, the four-state
  reset runs, cells, pins, chains and both levels' clock reports.
- Open: the top's registers and the partitions' registers are not balanced
  as the plan asks. Flat timing puts their mean clock arrivals 31.6 ps apart
  at SS (5.8 ps at FF). The ports and the bank paths meet all the same. The
  item, its cause and the attempts are in `signoff/pending` and the run
  record Top closure.
- Open: timed through its Liberty view with the delivered budgets, the top
  reads -36.4 ps of setup on `result_error` at func SS, and its reset and
  scan-input timing cannot be taken from that view. The integration notes
  say how a chip times those parts, and the run record Top views against
  flat timing gives every port group.
- Figures that rest on the SRAM's typical-only abstract model (SRAM timing,
  power and static drop) are estimates.

The figures below come from the release run unless a row names another run.
The commits after `d134a69` change records, documents, the pending list and
the picture target, and merge the two levels' view scripts into one
(`flow/common/views.tcl`). Run on the release layouts, the merged script
writes the views byte for byte as the release did, and the SPEF but for its
date line (run record Shared layout scripts of both levels).

| target (specification) | limit | measured | run (runs/) | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload` in `top-release-1.0` | d134a69 |
| lookup rate | 100% | 100% | bench `workload` in `top-release-1.0` | d134a69 |
| insert interval at 90% occupancy | at most 64 cycles | 28.8 cycles | bench `workload` in `top-release-1.0` | d134a69 |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` in `top-release-1.0` | d134a69 |
| workload length | under 50,000 cycles | 43,628 | bench `workload` in `top-release-1.0` | d134a69 |
| bench figures of the routed netlist | the goals above | latency 11, rate 100%, insert interval 28.8 to 45.1 cycles, occupancy 90.0 to 90.1%, 42,980 to 44,438 cycles over four start states, the same as the synthesized netlist | gate-level runs in `top-release-1.0` (run record Release 1.0) | d134a69 |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `bank-release-1.0` | d134a69 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-release-1.0` | d134a69 |
| testbench mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `bank-release-1.0` | d134a69 |
| testbench mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `top-release-1.0` | d134a69 |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `bank-release-1.0` | d134a69 |
| partition hold slack | at least 0 | +12.7 ps (FF) | `bank-release-1.0` | d134a69 |
| top setup slack, routed and extracted, func SS | at least 0 | +6.8 ps; +89.5 ps at TT, +129.1 ps at FF, +508.6 ps in shift mode at SS | `top-release-1.0` | d134a69 |
| top hold slack | at least 0 | +7.6 ps (TT); +8.9 ps at SS, +10.3 ps at FF | `top-release-1.0` | d134a69 |
| flat setup slack of both levels, both modes | at least 0 | +4.2 ps (`result_error`, func SS) | `top-flat-1.0` | d134a69 |
| flat hold slack of both levels, both modes | at least 0 | +9.6 ps at SS, +5.4 ps at FF | `top-flat-1.0` | d134a69 |
| partition utilization | 54% | 55.9% | `check-bank-cells` in `bank-release-1.0` | d134a69 |
| partition static drop | at most 1.0% | 0.43% with each SRAM at 2.0 mW (estimate) | `bank-release-1.0` | d134a69 |
| top static drop, bumps on a 100 um grid per rail | at most 2.0% | VDD 1.17% (8.2 mV), VSS 1.11% (7.8 mV), each SRAM at 2.0 mW (estimate) | `top-release-1.0` | d134a69 |
| power, workload at TT | | 19.40 mW per partition, 194.2 mW in all (estimate) | `bank-release-1.0`, `top-release-1.0` | d134a69 |
| partition coverage | 90% of lines and branches | 100% of 151 lines and 100% of 58 branches | `bank-release-1.0` | d134a69 |
| top coverage | 90% of lines and branches | 97.9% of lines, 97.7% of branches | `top-release-1.0` | d134a69 |
| top crossings | every crossing listed with its scheme | passed | `top-release-1.0` | d134a69 |
| equivalence, RTL to routed netlist | proved | passed at both levels | `bank-release-1.0`, `top-release-1.0` | d134a69 |
| top slew and capacitance | at most 320 ps, Liberty's limits | no pin over | `top-release-1.0` | d134a69 |
| DRC, LVS, router violations | 0, clean, 0 | 0, clean, 0 at both levels | `bank-release-1.0`, `top-release-1.0` | d134a69 |
| partition size | about 20,000 cells | 20,067 synthesized, 20,054 logic cells routed | `bank-release-1.0` | d134a69 |
| top size | about 49,000 cells (plan, corrected) | 51,195 synthesized, 51,018 logic cells routed | `top-release-1.0` | d134a69 |
| SLVT share | at most 35% | 0% in the partition and in the top | `check-bank-cells`, `check-top-cells` | d134a69 |
| partition skew and insertion | | 12.1 ps and 221.8 ps at SS, 11.8 ps and 122.0 ps at FF | `check-bank-clock` | d134a69 |
| top port registers from their mean | within 30 ps (plan); sign-off's port skew within 44.4 ps | 21.1, 24.6 and 25.5 ps at SS, TT and FF; sign-off 16.3, 21.1 and 22.9 ps | `check-top-clock`, `top-release-1.0` | d134a69 |
| top skew and insertion | | 59.6 ps and 562.0 ps at SS, 47.4 ps and 327.5 ps at FF | `check-top-clock` | d134a69 |
| top balance with the partitions' registers | the same arrival (plan) | 31.6 ps apart at SS, 5.8 ps at FF in flat timing (open) | `top-flat-1.0` | d134a69 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high, 198,741 um2 | 546.05 x 363.96 um (198,740 um2), fixed | `top-release-1.0` | d134a69 |
| scan chain length | at most 400 flops | 371 | `sim-bank-scan`, `check-chains` | d134a69 |
| scan shift through every chain | every chain | 12 chains of the partition, 128 chains of the top on both clocks | `sim-bank-scan`, `sim-top-scan` | d134a69 |
| reset from unknown flops | no control output unknown | passed at both levels | `sim-bank-reset`, `sim-top-reset` | d134a69 |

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
| `handoff/` | the partition's pin order and port budgets, generated from the routed partition and checked by `make handoff` |

## Building

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off, and the tools that `tools/README.rst` lists (synthesis,
layout, simulation and equivalence, with their versions and the step each
runs), with OpenROAD, Yosys, Verilator and KLayout. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and is never committed.

| command | result |
|---|---|
| `make place-bank`, `make place-top` | both levels through placement |
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, flat timing and the own checks |
| `make signoff-bank` | the partition from a clean checkout to GDS, views and its whole sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a checksum list; fails where the rebuilt pin order or port budgets differ from `handoff/`, or where the top's delivered SDCs lack a boundary constraint that the integration notes list beside the views |
| `make view-context` | after `make handoff`: the worst slack of each of the top's port groups, both modes at SS, TT and FF, flat, on the top's netlist and through its Liberty view, in `build/view_context/view_context.tsv` |
| `make flat-timing` | flat timing of both levels, both modes at SS and FF, and the per-bank slack table |
| `make check-top-clock` | the top's clock report at SS, TT and FF, with every port register within 30 ps of their mean |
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
