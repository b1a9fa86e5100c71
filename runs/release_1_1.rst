Release 1.1
===========

Release 1.1 is commit ``90b10c8``. It was built by one ``make -j2 signoff``,
then one ``make handoff`` and one ``make view-context``, in a fresh clone of
that commit with an empty build folder and the locked limits beside it
(01:05 to 04:01 UTC for ``make signoff``), with 8 threads for each
layout step and sign-off run. The partition's run is ``bank-release-1.1``, the top's
``top-release-1.1``, flat timing of both levels ``top-flat-1.1``, and the
views' timing ``top-views-1.1``.

Release 1.1 changes the top's clock distribution and its ECO (run record
Clock trunk). The RTL, the partition's layout and views, and the top's
floorplan, placement and pins are those of release 1.0: the partition's
clock report and figures came out the same.

Runs before the release
-----------------------

Three earlier runs from clean checkouts built the same flow up to the
lookup inputs' centring in the ECO:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``top-release-1.1a``
     - ``31d6f8d``
     - partition SIGNOFF PASS; the top's sign-off failed setup by 1.9 ps
       on ``lookup_key[21]``, and the run was stopped
   * - ``bank-release-1.1b``, ``top-release-1.1b``
     - ``536ab70``
     - partition SIGNOFF PASS (28 checks; lock not compared, since the
       locked limits were put beside the clone after the run began); top
       SIGNOFF FAIL on ``record`` alone, whose cell area of 9,672 um2 lay
       5.4% under release 1.0's recorded 10,228 um2. ``runs/signoff.csv``
       then took that run's figures from a placement run with ``--record``
       on its build.
   * - ``bank-release-1.1c``, ``top-release-1.1c``
     - ``4ab22ba``
     - SIGNOFF PASS at both levels (29 and 30 checks), on the layout of
       1.1b byte for byte. Every path met, but the lookup inputs held +4.3
       ps of setup at func SS and +3.3 ps of hold at FF at the top's
       sign-off, under release 1.0's +6.8 and +10.3 ps.

Commit ``90b10c8`` adds the ECO step that centres each lookup input between
its setup at SS and its hold at FF (run record Clock trunk, Lookup inputs
and request paths), which trial 12e had taken through the top's slack and
electrical checks. The run of that commit is the release.

Sign-off
--------

::

  SIGNOFF PASS hfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS himachal_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check holds the main figures within 2% of ``runs/signoff.csv``,
which holds the figures of the 1.1b layout; the release's lie within it
(cell area 9,675 um2 against 9,672 um2).

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - ``hfc_bank``
     - ``himachal_fc``
     - ``himachal_fc``, release 1.0
   * - setup slack, func SS
     - +45.9 ps
     - +7.3 ps (``lookup_key[66]``; TT +98.3 ps, FF +142.7 ps)
     - +6.8 ps
   * - hold slack, worst corner
     - +12.7 ps (FF)
     - +11.3 ps (FF, ``lookup_key[23]``; TT +23.3 ps, SS +37.8 ps)
     - +7.6 ps (TT; FF +10.3 ps)
   * - setup slack, shift SS
     - 
     - +508.8 ps
     - +508.6 ps
   * - port skew (sign-off), func SS
     - 
     - 4.8 ps
     - 16.3 ps
   * - clock latency and skew, SS
     - 220.5 ps, 13.4 ps
     - 552.5 ps, 21.2 ps (``top-release-1.1b``; the centring changes no clock cell)
     - 561.4 ps, 58.4 ps
   * - power (workload, TT, each SRAM at 2.0 mW, estimate)
     - 19.40 mW
     - 193.6 mW, of it 6.42 mW in the top's clock network
     - 194.2 mW
   * - static drop (estimate on the SRAM model), worse rail
     - 0.43%
     - 1.18% (8.23 mV)
     - 1.17% (8.2 mV)
   * - synthesized and routed logic cells
     - 20,067 and 20,054
     - 51,195 and 51,018
     - 51,195 and 51,018
   * - cell area
     - 3,679 um2
     - 9,675 um2
     - 10,228 um2
   * - wire length
     - 230,684 um
     - 1,401,485 um
     - 1,425,974 um
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 100%, 100%
     - 97.9%, 97.7%
     - 97.9%, 97.7%

What the checks left out, as the command notes it:

- DRC ran the flow's KLayout deck on a sample of 10 um windows: 37 of the partition's 182 windows and 407 of the top's 2,035, with no marker in a judged rule; 12 and 17 rules that stock blocks break too are not judged.
  Further draws on the release 1.0 layouts are in the run record DRC draws.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted. The partitions were traced to
  their pins at the top and not checked inside.
- Equivalence of the routed netlists with the RTL was compared with
  ``scan_en`` at 0 only, with the scan outputs left out. At the top, 20 of
  the 31,667 compare points (the hash outputs ``u_hash_stage.hashed_a``)
  rest on 20,000 random cycles, not on a proof.

Own checks
----------

After the top's sign-off ``make signoff`` ran flat timing, the flat clock
balance, the top's own checks and its clock report. The partition's own
checks ran ahead of its sign-off. All passed:

- partition cells (utilization 55.9%, SLVT 0%) and clock (insertion 221.8 ps
  and skew 12.1 ps at SS, 122.0 ps and 11.8 ps at FF);
- the top's clock report: insertion 552.2 ps and skew 20.3 ps at SS, 303.9 ps and 12.6 ps at FF, port registers within 8.0, 3.6 and 3.6 ps of their mean at SS, TT and FF, the same as the layout of 1.1b;
- scan shift, reset runs, cells, pins and chains of the top (``make
  top-checks``).

Flat timing and the clock
-------------------------

Flat timing of both levels, with the kit's via resistance, meets in both
modes at SS and FF: worst setup +6.3 ps (the request path into ``u_bank4``,
func SS), worst hold +12.2 ps at FF (lookup inputs) and +26.7 ps at SS. The
lookup inputs read +7.5 ps of setup at SS. The per-bank table is rebuilt in
``runs/himachal_fc_bank_slack.rst``. ``make flat-clock`` puts the top's
registers 0.6 ps after the partitions' registers at SS and 3.0 ps before
them at FF, the port registers within 7.4 and 3.7 ps of their mean, and
names ``trunk_middle`` as the node that the reference register shares with
every port register (run record Clock trunk, Release 1.1).

Hand-off
--------

``make handoff`` (04:01 to 04:04 UTC) wrote the 29 files of both levels
into ``build/handoff/`` with their manifest, found the pin order and port
budgets equal to the committed copies, and found the 20 boundary
constraints of the integration notes' table in the delivered SDCs. The
top's three SPEF files are one file, the open extractor's with via
resistance, under each corner's name; the release's manifest still calls
each the extraction of its corner's session, which a later commit of the
manifest script corrects. ``make view-context`` then timed the top's views
against flat timing and the netlist (run ``top-views-1.1``, run record Top
views against flat timing, Release 1.1).

Gate-level bench figures
------------------------

The workload run on the RTL and on the synthesized and routed netlists,
from the sign-off run by ``scripts/gate_bench_table.py``. They equal release
1.0's.

.. list-table:: Workload bench figures of top-release-1.1 on the RTL and the netlists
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

