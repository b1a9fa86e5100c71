Release 1.0
===========

Release 1.0 is commit ``d134a69``. It was built by one
``make -j2 signoff`` and then one ``make handoff`` in a fresh clone of that
commit, with an empty build folder (08:33 to 10:17 UTC, 1 h 44 min). Both
commands ended with status 0. The partition's run is ``bank-release-1.0``,
the top's ``top-release-1.0``, and flat timing of both levels
``top-flat-1.0``.

Two earlier starts of the release were stopped. The first was stopped by
hand 4 minutes in, to take a change to the ECO's hold-buffer trim (commit
``792059c``). The second stopped at the top's clock tree stage: the parallel
build reached it before the partition's clock report, which gives the
insertion delay that the top is balanced to, had been written. Commit
``d134a69`` makes those reports a file target that the top's stage settings
wait for, and the third start is the release.

Sign-off
--------

::

  SIGNOFF PASS hfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS himachal_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable, as the command reports: the configurations freeze nothing,
list no rebuilt view and no planted fault, and the kit has no antenna
rules. ``levels`` does not apply to the partition, which holds no hardened
block.

A pass of the layout and equivalence checks covers less than the whole
layout. DRC runs the flow's deck on a sample of 10 um windows, and counts but
does not judge the rules that stock blocks also break. LVS holds each cell
to its library's layout and traces the metal and vias to the cells' pins,
but extracts no device. Equivalence holds ``scan_en`` at 0. The table gives
the figures, the top's from its release run. The partition's DRC and
equivalence figures come from runs ``bank-drc-1.0-s0`` and
``bank-equiv-1.0`` on the same layout rebuilt (run record DRC draws on the
release 1.0 layouts).

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - ``hfc_bank``
     - ``himachal_fc``
   * - setup slack, func SS
     - +45.9 ps
     - +6.8 ps (TT +89.5 ps, FF +129.1 ps)
   * - hold slack, worst corner
     - +12.7 ps (FF)
     - +7.6 ps (TT; SS +8.9 ps, FF +10.3 ps)
   * - setup slack, shift SS
     - 
     - +508.6 ps
   * - port registers from their mean (sign-off's port skew), func
     - 
     - 16.3, 21.1 and 22.9 ps at SS, TT and FF (at most 44.4 ps)
   * - clock latency and skew, SS
     - 220.5 ps, 13.4 ps
     - 561.4 ps, 58.4 ps
   * - power (workload, TT, each SRAM at 2.0 mW, estimate)
     - 19.40 mW
     - 194.2 mW, the partitions' 155.2 mW included
   * - static drop (estimate on the SRAM model)
     - 0.43%
     - VDD 1.17% (8.2 mV), VSS 1.11% (7.8 mV)
   * - synthesized and routed logic cells
     - 20,067 and 20,054
     - 51,195 and 51,018
   * - cell area, die area
     - 3,679 um2, 16,835 um2
     - 10,228 um2, 198,740 um2
   * - wire length
     - 230,684 um
     - 1,425,974 um
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 100%, 100%
     - 97.9%, 97.7%
   * - DRC
     - ran on 37 of the die's 182 windows with 12 rules not judged; no
       marker in a judged rule
     - ran on 407 of the die's 2,035 windows with 17 rules not judged; no
       marker in a judged rule
   * - LVS
     - passed; the GDS's metal and vias were traced to the cells' pins, and
       no device was extracted
     - passed; the GDS's metal and vias were traced to the cells' pins, and
       no device was extracted
   * - equivalence of the routed netlist with the RTL
     - proved with ``scan_en`` at 0 only; the 12 ``scan_out`` bits were not
       compared
     - compared with ``scan_en`` at 0 only; 20 of 31,667 compare points (the
       hash outputs) rest on 20,000 random cycles, not a proof

The record check compared every main figure with ``runs/signoff.csv``, which
held the figures of the whole runs of ``bank-closure-10`` and
``top-closure-10d``, and passed (all within 2%). A second whole run of the
top on the release build, ``signoff run signoff/himachal_fc.toml --record``
with its own ``--out``, then wrote the release figures into
``runs/signoff.csv`` (SIGNOFF PASS, 29 passed; record does not apply while
it records). The partition's rows did not move.

Own checks
----------

``make signoff`` ran the partition's own checks ahead of its sign-off, and
the top's after the top's sign-off. All passed:

- partition cells: utilization 55.9% (target 54%, tolerance 3 points), SLVT
  0%; partition clock (own report): insertion 221.8 ps and skew 12.1 ps at
  SS, 122.0 ps and 11.8 ps at FF;
- scan shift through every chain on the routed netlists: the partition's 12
  chains, and the top's 128 chains on both clocks (``scan shift: all 128
  chains pass``);
- the four-state reset run of both routed netlists;
- top cells (SLVT 0%), pins (137 west, 32 east, 293 north; 833 partition pins
  on the south edge of every placement) and chains (45,415 flops, longest
  371);
- the top's clock report: port registers within 21.1, 24.6 and 25.5 ps of
  their mean at SS, TT and FF (at most 30 ps);
- flat timing of both levels, both modes, SS and FF: worst setup +4.2 ps
  (``result_error``, func SS), worst hold +5.4 ps (result outputs, FF) and
  +9.6 ps at SS; every bank's request and return paths meet (table in
  ``runs/himachal_fc_bank_slack.rst``, rebuilt by this run).

Hand-off
--------

``make handoff`` wrote 29 files into ``build/handoff`` with their
checksums in ``build/handoff/MANIFEST``: for each level the routed netlist,
GDS, LEF abstract, Liberty and SPEF at SS, TT and FF and the SDC of both
modes, the partition's pin order and port budgets, and the flat run's
tables. The rebuilt pin order and port budgets equal the committed
``handoff/hfc_bank_pin_order.tsv`` and ``handoff/hfc_bank_port_budgets.tsv``.

Gate-level bench figures
------------------------

The workload run on the RTL and on the synthesized and routed netlists of
``top-release-1.0``, each netlist from four start states, as
``scripts/gate_bench_table.py`` writes them from the sign-off run. The
routed netlist gives the synthesized netlist's figures.

.. list-table:: Workload bench figures of top-release-1.0 on the RTL and the netlists
   :header-rows: 1

   * - run
     - start state
     - lookup_latency_cycles
     - lookup_rate_pct
     - insert_interval_cycles
     - occupancy_pct
     - cycles
   * - RTL
     - 
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - ones
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - seed1
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - seed2
     - 11
     - 100.0
     - 32.2
     - 90.1
     - 42980
   * - synthesized netlist
     - seed3
     - 11
     - 100.0
     - 45.1
     - 90.0
     - 44438
   * - routed netlist
     - ones
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - routed netlist
     - seed1
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - routed netlist
     - seed2
     - 11
     - 100.0
     - 32.2
     - 90.1
     - 42980
   * - routed netlist
     - seed3
     - 11
     - 100.0
     - 45.1
     - 90.0
     - 44438

What was not checked
--------------------

- DRC saw 37 of the partition's 182 windows and 407 of the top's 2,035.
  Four further draws of the partition brought its share to 74 windows, and
  one further draw of the top to 576. No draw found a marker in a judged
  rule (run record DRC draws on the release 1.0 layouts). The 12 and 17 rules that carried markers are judged
  in no run.
- LVS extracted no device, so the cells' transistors are taken from the
  kit's layouts and not compared.
- Equivalence with the RTL was not checked with ``scan_en`` at 1, and the
  top's 20 hash outputs rest on random cycles alone.
- The hand-off views themselves are not signed off: no sign-off run reads
  the top's own Liberty or LEF, and the top's Liberty is written from the
  func constraints alone.
- The top's Liberty leaves out the exceptions written with ``-to`` or
  ``-through`` (for example the false path to ``scan_out``), as the layout
  tool warns when it writes the view.
- Every figure that rests on the SRAM's typical-only abstract model (SRAM
  timing, power and static drop) is an estimate.
- The balance of the top's registers with the partitions' is open (run
  record Top closure, section Port budgets at the top's ports).
