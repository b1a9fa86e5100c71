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

The routed top level of the repaired top (layout run `top-repair-i`, the
build of `95aa2c7`): the north row holds table A (banks 0 to 3, R0), the
south row table B (banks 4 to 7, MX), and the band between them the lookup
port and hashes at the west end, the ring station in the middle and the
return chains, merge and engine at the east end. The full picture is
`runs/himachal_fc_routed.png` (`make picture-top`).

## Releases

| release | commit | run record | what it changed |
|---|---|---|---|
| 1.0 | `d134a69` | Release 1.0 | both levels from the RTL to GDS and hand-off views, signed off |
| 1.1 | `90b10c8` | Release 1.1 | one clock trunk for both levels: the top's register trees hang from the trunk's column taps through trim buffers, balanced with the partitions' registers at SS and FF; the ECO and flat timing extract as sign-off does, with the kit's via resistance, and the ECO centres each lookup input between its setup and hold; the top's hand-off views take those parasitics |

A release is named by its commit. Each was built by one `make signoff` and
one `make handoff` from a clean checkout of that commit. The commits after
`90b10c8` first added engineering change 1, the lookup bypass, as patches and
a script on release 1.1's routed database (`eco/`), and then repaired
release 1.1's top in its RTL, constraints, ECO and sign-off configuration
(run record Repair). The repaired top is laid out again from its RTL; no
release has been built from it yet.

## Status

### Repair of release 1.1's top

The top is repaired for a hit lost when a ring INSTALL rewrites its key in
place, a hit returned twice when a BITMAP read meets a learned insert's
move, and a lookup request taken after `rst_n` has fallen (interface, Hit
bitmap, Engine outcomes and Lookup timing). The flat timing tables now fail
on any negative slack, and the top's power and drop count each partition's
own power. Each fault has a testbench run that failed before the repair and
passes after it, on the RTL and at gate level (`rewrite_hit`,
`bitmap_move`, `reset_request`). The top was laid out again from the
repaired RTL; it also holds each bank's opcode in a register of its own,
and its ECO buffers a bare reset input and delays the clock of the last
setup misses (run record Repair, Layouts).

The figures come from the build of commit `95aa2c7` (layout run
`top-repair-i`) and its sign-off runs with the configuration of `d6f3bea`;
`make signoff` has not yet been run from a clean checkout.

- SIGNOFF PASS at both levels on the repaired RTL: `hfc_bank` 29 checks
  (`bank-repair-b`), `himachal_fc` 29 checks (`top-repair-i2`, a whole run
  with `--record`, which wrote its figures to `runs/signoff.csv`). Sign-off
  is the machine's `signoff` command, and only its SIGNOFF PASS counts as
  signed off. The top reads +4.29 ps of setup at func SS and +7.75 ps of
  hold at FF (release 1.1: +7.31 and +11.34 ps), 194.26 mW and 1.17% of
  static drop with the partitions' 155.18 mW counted, bench 15 of 15 and
  gate-level 22 of 22 runs, mutants 27 of 30 and 18 of 20. An earlier whole
  run of the same layout (`top-repair-i1`) failed only `levels`, since the
  partition's run predated the top's RTL changes, and `record`.
- Flat timing of both levels in both modes at SS and FF meets through the
  mended gate: worst setup +4.26 ps (func SS), worst hold +7.33 ps at FF
  (release 1.1: +6.3 and +12.2 ps). The per-bank table is
  `runs/himachal_fc_bank_slack.rst`.
- Own checks pass: scan shift through all 128 chains, the four-state reset
  run, cells (SLVT 0%), pins, chains and the top's clock report.
- Open: engineering change 1 does not build on the repaired top. Its
  script finds the CONTROL nets by their cells, and it stops at the read
  path of bit 2, which synthesis now writes differently. Its sign-off,
  flat timing and views were not run on the repaired top; the figures of
  engineering change 1 below are those on release 1.1's top.
- Not run on the repaired top: `make handoff` and `make view-context`;
  the hand-off views in a release are still release 1.1's.

### Engineering change 1, on release 1.1's top

Engineering change 1 adds the lookup bypass (`CONTROL` bit 2; interface,
Lookup bypass) to release 1.1 by a script on its routed, filled top
(`eco/bypass.tcl`): one scan flop, its load cell and inverter, and gates on
the merged hit, the merged learn request and bit 2 of the read data, placed
in the fill they replace (plan, Engineering change 1: lookup bypass; run
record Engineering change 1). The RTL and testbench changes are patches in
`eco/` that make applies to a copy. Its sign-off figures below come from
run `top-eco1-clean-a` (commit `d300b6c`), and its flat timing and own
checks from runs on the release 1.1 build of `90b10c8` with the change's
scripts at the commits named. The release 1.2 run, one `make signoff` and
one `make handoff` from a clean checkout, is still to be made. The changed
top's views, timed against flat timing on that clone (`top-views-eco1a`),
give release 1.1's view margins.

- The change's whole sign-off, run `top-eco1-clean-a` on a clean clone of
  `d300b6c` that rebuilt release 1.1 and the change from an empty build
  folder (run record Engineering change 1, Whole sign-off from a clean
  clone): 27 checks passed, equiv and the slack goals open (below), and
  `levels` failed only because that run did not sign off the partition
  first, as `make signoff` does. Frozen 21 of 21 items: 6 cells added, none
  removed, moved or resized, 60 nets rerouted as the change record lists,
  44 of them by the router beside the new wires. Bench and gate-level runs
  (24 of 24) give release 1.1's workload figures; mutants 27 of 30 and 20
  of 20 control; DRC, LVS, static drop (0.98%), electrical and clocks pass.
- `runs/signoff.csv`, which the record check compares, holds the figures
  of the clean clone's rebuilt levels and change with signoff 1.6d (runs
  `bank-record-1.2a`, `top-record-1.2a`, `top-eco1-clean-a`). That version
  counts no power inside a hardened partition, so the top reads 38.40 mW
  before the change and 38.40 mW after it, where release 1.1's sign-off read
  193.6 mW with the partitions counted.
- Open, a fault of the sign-off command (`signoff/pending`, `tool:`): equiv
  leaves two hash registers undecided at its fixed bound of 50,000
  conflicts. The project's register-by-register equivalence of the changed
  netlist with the resynthesized patched RTL (`make equivalence-eco1`)
  proves all 9,804 registers and stands in.
- Open (`signoff/pending`): the change's slack goals. Sign-off reads the
  lookup inputs at +6.92 ps of setup at SS and +10.65 ps of hold at FF,
  against release 1.1's +7.31 and +11.34 ps on the same untouched paths,
  because the port budgets' reference register moved. Flat timing of both
  levels reads +6.27 ps of setup and +12.31 ps of hold at FF (release 1.1:
  +6.27 and +12.22 ps).
- Own checks on the changed top pass: chain 98 has 310 flops and no longer
  inverts, all 128 chains shift on both clocks, the reset run, cells, pins,
  chains, the clock report and the flat clock balance. The new cells' worst
  paths meet with +16.0 ps of setup at SS and +42.1 ps of hold at FF.

### Release 1.1

Release 1.1 is commit `90b10c8` (run record Release 1.1). It changes the
top's clock distribution: one trunk now carries `clk` to the partitions'
clock pins and, through a trim buffer on each column tap, to the top's
register trees (plan, Clock tree; run record Clock trunk). Its ECO also
centres each lookup input's hold buffers between its setup and its hold.

- SIGNOFF PASS at both levels: `hfc_bank` 29 checks passed, `himachal_fc` 30 checks passed. Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off.
- The top's registers and the partitions' registers are balanced: flat
  timing puts their mean clock arrivals 0.6 ps apart at SS and 3.0 ps at FF
  (release 1.0: 31.6 and 5.8 ps). The port registers lie within 8.0 ps of
  their mean. Every port and bank path shares the trunk down to
  `trunk_middle` at least.
- Margins at least release 1.0's: the top's sign-off reads +7.3 ps of setup at func SS
  and +11.3 ps of hold at FF (release 1.0: +6.8 and +10.3 ps). Flat timing of both
  levels, in both modes at SS and FF, reads +6.3 ps of setup (a bank request
  path) and +12.2 ps of hold at FF (lookup inputs), against release 1.0's
  published +4.2 and +5.4 ps. Flat timing now extracts with the kit's via
  resistance, as sign-off does; the release 1.0 layout reads -13.2 ps of
  setup and +9.2 ps of hold at FF that way.
- Every own check passes: scan shift through all chains, the four-state
  reset runs, cells, pins, chains, both levels' clock reports and the flat
  clock balance.
- Open: the clock network's power rose by 0.3 mW (6.42 against 6.11 mW at
  the top), where the plan hoped for a saving.
- Open: timed through its Liberty view with the delivered budgets, the
  top's outputs lack the common-path credit that a session seeing the
  registers gives, and with the delivered budgets it reads the core outputs
  short of setup at SS and of hold at FF (`lookup_ready`), where the
  netlist with its SPEF meets. Its reset and scan-input timing cannot be taken from
  that view. The integration notes say how a chip times those parts, and
  the run record Top views against flat timing gives every port group.
- DRC is judged on a sample of windows and LVS traces metal to the cells'
  pins without extracting devices (run record DRC draws); equivalence is
  compared with `scan_en` at 0, and 20 of the top's compare points rest on
  random cycles.
- Figures that rest on the SRAM's typical-only abstract model (SRAM timing,
  power and static drop) are estimates.

The figures below come from the release run unless a row names another run.

| target (specification) | limit | measured | run (runs/) | commit |
|---|---|---|---|---|
| lookup latency, every bank | 11 cycles | 11 | bench `workload` in `top-release-1.1` | 90b10c8 |
| lookup rate | 100% | 100% | bench `workload` in `top-release-1.1` | 90b10c8 |
| insert interval at 90% occupancy | at most 64 cycles | 28.8 cycles | bench `workload` in `top-release-1.1` | 90b10c8 |
| occupancy reached through learned misses | at least 90% | 90% | bench `workload` in `top-release-1.1` | 90b10c8 |
| workload length | under 50,000 cycles | 43,628 | bench `workload` in `top-release-1.1` | 90b10c8 |
| bench figures of the routed netlist | the goals above | latency 11, rate 100%, insert interval 28.8 to 45.1 cycles, occupancy 90.0 to 90.1%, 42,980 to 44,438 cycles over four start states, the same as the synthesized netlist | gate-level runs in `top-release-1.1` (run record Release 1.1) | 90b10c8 |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `bank-release-1.1` | 90b10c8 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-release-1.1` | 90b10c8 |
| testbench mutants, partition | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `bank-release-1.1` | 90b10c8 |
| testbench mutants, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `top-release-1.1` | 90b10c8 |
| partition setup slack, SS with OCV | at least 0 | +45.9 ps (routed, extracted) | `bank-release-1.1` | 90b10c8 |
| partition hold slack | at least 0 | +12.7 ps (FF) | `bank-release-1.1` | 90b10c8 |
| top setup slack, routed and extracted, func SS | at least 0; release 1.0 gave +6.8 ps | +7.3 ps (`lookup_key[66]`); +98.3 ps at TT, +142.7 ps at FF, +508.8 ps in shift mode at SS | `top-release-1.1` | 90b10c8 |
| top hold slack | at least 0 | +11.3 ps (FF, `lookup_key[23]`); +23.3 ps at TT, +37.8 ps at SS | `top-release-1.1` | 90b10c8 |
| flat setup slack of both levels, both modes | at least 0; release 1.0 gave +4.2 ps, and -13.2 ps with via resistance | +6.3 ps (bank 4 request path, func SS); lookup inputs +7.5 ps, return paths +13.8 ps | `top-flat-1.1` | 90b10c8 |
| flat hold slack of both levels, both modes | at least 0; release 1.0 gave +5.4 ps at FF, and +9.2 ps with via resistance | +12.2 ps at FF (lookup inputs), +26.7 ps at SS | `top-flat-1.1` | 90b10c8 |
| partition utilization | 54% | 55.9% | `check-bank-cells` in `bank-release-1.1` | 90b10c8 |
| partition static drop | at most 1.0% | 0.43% with each SRAM at 2.0 mW (estimate) | `bank-release-1.1` | 90b10c8 |
| top static drop, bumps on a 100 um grid per rail | at most 2.0% | 1.18% (8.2 mV) on the worse rail, each SRAM at 2.0 mW (estimate) | `top-release-1.1` | 90b10c8 |
| power, workload at TT | | 19.40 mW per partition, 193.6 mW in all, 6.42 mW of it in the top's clock network (estimate) | `bank-release-1.1`, `top-release-1.1` | 90b10c8 |
| partition coverage | 90% of lines and branches | 100% of 151 lines and 100% of 58 branches | `bank-release-1.1` | 90b10c8 |
| top coverage | 90% of lines and branches | 97.9% of lines, 97.7% of branches | `top-release-1.1` | 90b10c8 |
| top crossings | every crossing listed with its scheme | passed | `top-release-1.1` | 90b10c8 |
| equivalence, RTL to routed netlist | proved | passed at both levels, compared with `scan_en` at 0 only; at the top 20 of 31,667 compare points (the hash outputs) rest on 20,000 random cycles, not a proof | `bank-release-1.1`, `top-release-1.1` | 90b10c8 |
| top slew and capacitance | at most 320 ps, Liberty's limits | no pin over | `top-release-1.1` | 90b10c8 |
| DRC, LVS, router violations | 0, clean, 0 | 0 router violations; DRC 0 markers in the judged rules on the sampled windows (37 of 182 in the partition, 407 of 2,035 at the top, 12 and 17 stock rules not judged); LVS traced metal and vias to the cells' pins with no device extracted | `bank-release-1.1`, `top-release-1.1`, run record DRC draws | 90b10c8 |
| partition size | about 20,000 cells | 20,067 synthesized, 20,054 logic cells routed | `bank-release-1.1` | 90b10c8 |
| top size | about 49,000 cells (plan, corrected) | 51,195 synthesized, 51,018 logic cells routed; cell area 9,675 um2 (release 1.0: 10,228) | `top-release-1.1` | 90b10c8 |
| SLVT share | at most 35% | 0% in the partition and in the top | `check-bank-cells`, `check-top-cells` | 90b10c8 |
| partition skew and insertion | | 12.1 ps and 221.8 ps at SS, 11.8 ps and 122.0 ps at FF | `check-bank-clock` | 90b10c8 |
| top port registers from their mean | within 30 ps (plan); sign-off's port skew within 44.4 ps | 8.0, 3.6 and 3.6 ps at SS, TT and FF; sign-off 4.8 ps | `check-top-clock`, `top-release-1.1` | 90b10c8 |
| top skew and insertion | | 20.3 ps and 552.2 ps at SS, 12.6 ps and 303.9 ps at FF (release 1.0: 59.6 and 562.0, 47.4 and 327.5) | `check-top-clock` | 90b10c8 |
| top balance with the partitions' registers | within 10 ps at SS and FF (plan) | +0.6 ps at SS, -3.0 ps at FF in flat timing (release 1.0: -31.6 and -5.8) | `make flat-clock` in `top-flat-1.1` | 90b10c8 |
| top clock network power, TT | | 6.42 mW for the top's clock buffers and their nets in the sign-off's power check; 6.42 mW for 427 clock cells and 29.0 mW for both levels' clock group by `scripts/clock_power.tcl` on the trunk layout (release 1.0: 6.11 mW, 408 cells, 28.7 mW) | `top-release-1.1`; run record Clock trunk, Clock power | 90b10c8 |
| channels between partitions | at most 12 um | 8.64 um | `top-place-5` | a64a4b2 |
| die | 1.5 wide to 1 high, 198,741 um2 | 546.05 x 363.96 um (198,740 um2), fixed | `top-release-1.1` | 90b10c8 |
| scan chain length | at most 400 flops | 371 | `sim-bank-scan`, `check-chains` | 90b10c8 |
| scan shift through every chain | every chain | 12 chains of the partition, 128 chains of the top on both clocks | `sim-bank-scan`, `sim-top-scan` | 90b10c8 |
| reset from unknown flops | no control output unknown | passed at both levels | `sim-bank-reset`, `sim-top-reset` | 90b10c8 |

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
| `make signoff` | both levels of release 1.1 from a clean checkout to GDS, each level's whole sign-off, flat timing, the flat clock balance and the own checks, then engineering change 1 on that top with its whole sign-off and own checks |
| `make signoff-bank` | the partition from a clean checkout to GDS, views and its whole sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff`, and of the changed top in `build/handoff/himachal_fc_eco1` with its scan table, with a checksum list; fails where the rebuilt pin order or port budgets differ from `handoff/`, or where the top's delivered SDCs lack a boundary constraint that the integration notes list beside the views |
| `make view-context` | after `make handoff`: the worst slack of each of the top's port groups, both modes at SS, TT and FF, flat, on the top's netlist and through its Liberty view, in `build/view_context/view_context.tsv` |
| `make flat-timing` | flat timing of both levels, both modes at SS and FF, and the per-bank slack table |
| `make flat-clock` | flat timing of both levels' clock at SS and FF: the top's registers within 10 ps of the partitions' registers, the port registers within 30 ps of their mean, the reference register of the port budgets with the clock node that it shares with the port registers, and the common-path credit on the worst port and bank paths |
| `make check-top-clock` | the top's clock report at SS, TT and FF, with every port register within 30 ps of their mean |
| `make top-checks` | the top's own checks: scan shift and reset runs of both netlists, cells, pins and chains |
| `make signoff-eco1` | engineering change 1 on release 1.1's routed top: the patched copy, its synthesis, the edit, fill, GDS and the change's whole sign-off |
| `make eco1-checks`, `make flat-timing-eco1`, `make flat-clock-eco1`, `make equivalence-eco1`, `make check-eco1-exceptions` | the change's own checks: the top's checks on the changed layout, flat timing with the new cells' paths, the flat clock balance, the equivalence of the changed netlist with the resynthesized patched RTL, and the frozen exceptions held to the change record |
| `make ci-flow equivalence-bank early check-floorplan` | the partition through global placement, its equivalence proof, early sign-off of both levels, and the floorplan check |
| `make tb-sim` | every testbench run in Verilator |
| `make model` | both protocol models (needs Debian's `rumur`; not part of CI) |
| `bash .ci/run` | the continuous-integration test command |

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage` at both levels of release 1.1 and on the
change's patched copy (`himachal_fc_eco1`), the mutant check of the
partition and of the patched top (the frozen top's RTL and testbench are
locked, so its own mutant run is left to its whole sign-off), the partition's flow
through global placement with its equivalence proof, `signoff run --early`
on both levels and the floorplan check, and ends with a line of passed and
failed steps. On a clean clone of `d300b6c` with an empty home folder its 11
steps passed in 15 minutes, on a machine that was building layouts beside it;
the patched top's mutant run took 8 of them.
