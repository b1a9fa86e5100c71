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

The routed top level of release 1.2 (layout run `top-repair-i`, rebuilt
byte for byte by the release run): the north row holds table A (banks 0 to
3, R0), the south row table B (banks 4 to 7, MX), and the band between them
the lookup port and hashes at the west end, the ring station in the middle
and the return chains, merge and engine at the east end. The full picture
is `runs/himachal_fc_routed.png` (`make picture-top`).

## Releases

| release | commit | run record | what it changed |
|---|---|---|---|
| 1.0 | `d134a69` | Release 1.0 | both levels from the RTL to GDS and hand-off views, signed off |
| 1.1 | `90b10c8` | Release 1.1 | one clock trunk for both levels: the top's register trees hang from the trunk's column taps through trim buffers, balanced with the partitions' registers at SS and FF; the ECO and flat timing extract as sign-off does, with the kit's via resistance, and the ECO centres each lookup input between its setup and hold; the top's hand-off views take those parasitics |
| 1.2 | `53172e8` | Repair; Engineering change 1 | the top repaired in its RTL (a hit lost around a ring rewrite, a hit returned twice around a move, a lookup taken during a core reset) and in its sign-off (the flat timing gate, the partitions' power), and laid out again from its RTL; engineering change 1, the lookup bypass, delivered as an ECO on the repaired top |

A release is named by its commit. Each was built by one `make signoff` and
one `make handoff` from a clean checkout. For release 1.2 the clean clone
was taken at `af28fe8` and advanced to `53172e8` while the top was being
signed off, before the change's stage began. The commits between them
change only the pending list, the recorded figures of the change and the
hand-off manifest, which no stage of the partition or the top reads, and
`make handoff` ran at `53172e8`. The partition's RTL is release 1.1's,
and its sign-off figures equal release 1.1's.

## Status

### Release 1.2

The figures come from the release run on the clean clone (runs
`bank-release-1.2`, `top-release-1.2`, `top-eco1-release-1.2`,
`top-flat-1.2`, `top-eco1-flat-1.2`, `top-views-1.2` and
`top-eco1-views-1.2`), whose layouts are byte for byte those of the working
runs `top-repair-i` and `top-eco1-repair-b` (run record Repair).

- SIGNOFF PASS at every level: `hfc_bank` 29 checks, `himachal_fc` 30
  checks, and the changed top `himachal_fc_eco1` 31 checks.
  Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS
  counts as signed off.
- The repaired top reads +4.29 ps of setup at func SS and +7.75 ps of hold
  at FF (release 1.1: +7.31 and +11.34 ps), 194.26 mW with the partitions'
  155.18 mW counted, and 1.17% of static drop. Each of the three RTL
  faults has a testbench run that failed before the repair and passes
  after it, on the RTL and at gate level (`rewrite_hit`, `bitmap_move`,
  `reset_request`). The flat timing tables now fail on any negative figure
  (`make flat-timing-fails`), and the top's power and drop count the
  partitions' power.
- Engineering change 1 adds the lookup bypass (`CONTROL` bit 2; interface,
  Lookup bypass) to the repaired top by a script on its routed, filled
  database (`eco/bypass.tcl`): six cells in place of 38 fillers, 9 cells
  rewired, 161 nets rerouted as its record lists, none moved or removed.
  The RTL and testbench changes are patches in `eco/` that make applies to
  a copy. Its sign-off reads +4.30 ps of setup and +8.06 ps of hold,
  equiv proves all 9,820 registers, and the new cells' paths meet with
  +41.0 ps of setup at SS and +45.1 ps of hold at FF in flat timing.
- Flat timing of both levels in both modes at SS and FF meets: +4.26 ps of
  setup at func SS and +7.33 ps of hold at FF on the repaired top, +4.27
  and +7.23 ps with the change (release 1.1: +6.3 and +12.2 ps). The
  per-bank tables are `runs/himachal_fc_bank_slack.rst` and
  `runs/himachal_fc_eco1_bank_slack.rst`.
- Own checks pass on both tops: scan shift through all 128 chains on both
  clocks, the four-state reset runs, cells (SLVT 0%), pins, chains, the
  clock reports and the flat clock balance.
- Open (`signoff/pending`): timed through its Liberty view with the
  delivered budgets, the top's core outputs read -5.37 ps of hold at FF
  (the changed top's -5.02 ps), where the netlist with its SPEF meets;
  setup through the view now meets (+1.69 ps at SS, release 1.1: -15.1
  ps). The view carries no common-path credit. The integration notes say
  how a chip times those parts.
- Weaknesses of the tests: no run reaches the kick path's record of r1's
  old-slot hits, `bitmap_move` reads only the old word with one-level
  moves, and `reset_request` assumes no cell delay at the port.
- The margins are smaller than release 1.1's (above). The flow's
  global route and ECO outcomes swing with small netlist changes, and
  congestion at the west edge of the east fence (up to 136% near x = 410 um)
  appears in the layouts that failed (run record Repair, Layouts).
- DRC is judged on a sample of windows (407 of 2,035 at the top) and LVS
  traces metal to the cells' pins without extracting devices; equivalence
  is compared with `scan_en` at 0, and 21 of the top's 31,715 compare
  points of RTL against netlist rest on random cycles.
- Figures that rest on the SRAM's typical-only abstract model (SRAM timing,
  power and static drop) are estimates.

### Release 1.1

Release 1.1 is commit `90b10c8` (run record Release 1.1). It changed the
top's clock distribution to one trunk for both levels, and its ECO centred
each lookup input's hold buffers. It gave SIGNOFF PASS at both levels, with
+7.31 ps of setup and +11.34 ps of hold at the top. Its power of 193.6 mW
counted the partitions; later runs of signoff 1.6d counted none until the
repair set `power.macro_mw`.

### Targets and results

The figures below come from release 1.2's run unless a row names another
run.

| target (specification) | limit | measured | run (runs/) | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload` in `top-release-1.2` | 53172e8 |
| lookup rate | 100% | 100% | bench `workload` in `top-release-1.2` | 53172e8 |
| insert interval at 90% occupancy | at most 64 cycles | 28.8 cycles | bench `workload` in `top-release-1.2` | 53172e8 |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` in `top-release-1.2` | 53172e8 |
| workload length | under 50,000 cycles | 43,628 | bench `workload` in `top-release-1.2` | 53172e8 |
| bench figures of the routed netlist | the goals above | latency 11, rate 100%, insert interval 28.8 to 45.1 cycles, occupancy 90.0 to 90.1%, 42,980 to 44,438 cycles over four start states, the same as the synthesized netlist | gate-level runs in `top-release-1.2` | 53172e8 |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `bank-release-1.2` | 53172e8 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-release-1.2` | 53172e8 |
| changed top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `top-eco1-release-1.2` | 53172e8 |
| testbench mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `bank-release-1.2` | 53172e8 |
| testbench mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `top-release-1.2` | 53172e8 |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `bank-release-1.2` | 53172e8 |
| partition hold slack | at least 0 | +12.7 ps (FF) | `bank-release-1.2` | 53172e8 |
| top setup slack, routed and extracted, func SS | at least 0 | +4.29 ps (`u_engine.dropped[6]` to `u_engine.g_port[1].u_port.eng_entry[96]`); +95.2 ps at TT, +138.1 ps at FF, +526.3 ps in shift mode at SS | `top-release-1.2` | 53172e8 |
| top hold slack | at least 0 | +7.75 ps (FF, `lookup_key[6]`); +19.8 ps at TT, +37.7 ps at SS | `top-release-1.2` | 53172e8 |
| flat setup slack of both levels, both modes | at least 0 | +4.26 ps (func SS); bank request paths +4.84 ps (bank 6), return paths +11.9 ps (bank 0) | `top-flat-1.2` | 53172e8 |
| flat hold slack of both levels, both modes | at least 0 | +7.33 ps at FF, +37.2 ps at SS | `top-flat-1.2` | 53172e8 |
| partition utilization | 54% | 55.9% | `check-bank-cells` in `bank-release-1.2` | 53172e8 |
| partition static drop | at most 1.0% | 0.43% with each SRAM at 2.0 mW (estimate) | `bank-release-1.2` | 53172e8 |
| top static drop, bumps on a 100 um grid per rail | at most 2.0% | 1.17% (8.17 mV) on VDD, 1.15% on VSS, with the partitions' power and each SRAM at 2.0 mW (estimate) | `top-release-1.2` | 53172e8 |
| power, workload at TT | | 19.40 mW per partition, 194.26 mW in all, 6.50 mW of it in the top's clock network (estimate) | `bank-release-1.2`, `top-release-1.2` | 53172e8 |
| partition coverage | 90% of lines and branches | 100% of 151 lines and 100% of 58 branches | `bank-release-1.2` | 53172e8 |
| top coverage | 90% of lines and branches | 98.1% of lines, 97.8% of branches | `top-release-1.2` | 53172e8 |
| top crossings | every crossing listed with its scheme | passed | `top-release-1.2` | 53172e8 |
| equivalence, synthesized to routed netlist | proved | all registers at both levels, compared with `scan_en` at 0 only | `bank-release-1.2`, `top-release-1.2` | 53172e8 |
| equivalence, RTL to routed netlist | proved | passed at both levels; at the top 21 of 31,715 compare points (the hash outputs) rest on 20,000 random cycles, not a proof | `bank-release-1.2`, `top-release-1.2` | 53172e8 |
| top slew and capacitance | at most 320 ps, Liberty's limits | no pin over (worst 307 ps) | `top-release-1.2` | 53172e8 |
| DRC, LVS, router violations | 0, clean, 0 | 0 router violations; DRC 0 markers in the judged rules on the sampled windows (407 of 2,035 at the top, 17 stock rules not judged); LVS traced metal and vias to the cells' pins with no device extracted | `bank-release-1.2`, `top-release-1.2` | 53172e8 |
| partition size | about 20,000 cells | 20,067 synthesized, 20,054 logic cells routed | `bank-release-1.2` | 53172e8 |
| top size | about 49,000 cells (plan, corrected) | 51,882 synthesized, 51,701 logic cells routed; cell area 9,900 um2 | `top-release-1.2` | 53172e8 |
| SLVT share | at most 35% | 0% in the partition and in the top | `check-bank-cells`, `check-top-cells` | 53172e8 |
| top port registers from their mean | within 30 ps (plan); sign-off's port skew within 44.4 ps | 12.3, 6.9 and 8.7 ps at SS, TT and FF; sign-off 7.3 ps | `check-top-clock`, `top-release-1.2` | 53172e8 |
| top skew and insertion | | 44.2 ps and 558.3 ps at SS, 28.1 ps and 308.5 ps at FF | `check-top-clock` | 53172e8 |
| top balance with the partitions' registers | within 10 ps at SS and FF (plan) | +1.4 ps at SS, -1.8 ps at FF in flat timing | `make flat-clock` in `top-flat-1.2` | 53172e8 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high, 198,741 um2 | 546.05 x 363.96 um (198,740 um2), fixed | `top-release-1.2` | 53172e8 |
| scan chain length | at most 400 flops | 371 | `sim-bank-scan`, `check-chains` | 53172e8 |
| scan shift through every chain | every chain | 12 chains of the partition, 128 chains of the top on both clocks | `sim-bank-scan`, `sim-top-scan` | 53172e8 |
| reset from unknown flops | no control output unknown | passed at both levels | `sim-bank-reset`, `sim-top-reset` | 53172e8 |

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
| `eco/` | engineering change 1: the RTL and testbench patches, the script that edits the routed top, and its make rules and own checks |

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
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, flat timing, the flat clock balance and the own checks, then engineering change 1 on that top with its whole sign-off and own checks |
| `make signoff-bank` | the partition from a clean checkout to GDS, views and its whole sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff`, and of the changed top in `build/handoff/himachal_fc_eco1` with its scan table, with a checksum list; fails where the rebuilt pin order or port budgets differ from `handoff/`, or where the top's delivered SDCs lack a boundary constraint that the integration notes list beside the views |
| `make view-context` | after `make handoff`: the worst slack of each of the top's port groups, both modes at SS, TT and FF, flat, on the top's netlist and through its Liberty view, in `build/view_context/view_context.tsv` |
| `make flat-timing` | flat timing of both levels, both modes at SS and FF, and the per-bank slack table |
| `make flat-clock` | flat timing of both levels' clock at SS and FF: the top's registers within 10 ps of the partitions' registers, the port registers within 30 ps of their mean, the reference register of the port budgets with the clock node that it shares with the port registers, and the common-path credit on the worst port and bank paths |
| `make check-top-clock` | the top's clock report at SS, TT and FF, with every port register within 30 ps of their mean |
| `make top-checks` | the top's own checks: scan shift and reset runs of both netlists, cells, pins and chains |
| `make signoff-eco1` | engineering change 1 on the top's routed database: the patched copy, its synthesis, the edit, fill, GDS and the change's whole sign-off |
| `make eco1-checks`, `make flat-timing-eco1`, `make flat-clock-eco1`, `make equivalence-eco1`, `make check-eco1-exceptions` | the change's own checks: the top's checks on the changed layout, flat timing with the new cells' paths, the flat clock balance, the equivalence of the changed netlist with the resynthesized patched RTL, and the frozen exceptions held to the change record |
| `make ci-flow equivalence-bank early check-floorplan` | the partition through global placement, its equivalence proof, early sign-off of both levels, and the floorplan check |
| `make tb-sim` | every testbench run in Verilator |
| `make model` | both protocol models (needs Debian's `rumur`; not part of CI) |
| `bash .ci/run` | the continuous-integration test command |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage` at both levels and on the change's patched
copy (`himachal_fc_eco1`), the mutant check of the partition and of the
patched top (the top's own mutant run is left to its whole sign-off), the
partition's flow through global placement with its equivalence proof, `signoff run --early`
on both levels and the floorplan check, and ends with a line of passed and
failed steps. On a clean clone of `11ebb4c` with an empty home folder its 11
steps passed in 20 minutes, beside the release run on the same machine.
