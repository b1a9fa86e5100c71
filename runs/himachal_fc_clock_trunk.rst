Clock trunk for both levels
===========================

Release 1.0 clocked the top's registers from their own tree, built from the
``clk`` port, and the partitions' clock pins from a separate trunk. The two
shared no cell, so every path between the levels and every port path kept
the full 5% derate on both clock branches, and the two register groups were
31.6 ps apart at SS in flat timing. Release 1.1 hangs the top's register
trees from the trunk's column taps, as the plan's Clock tree section now
describes, and balances them at SS and FF on one basis. This record covers
the cause of the earlier disagreement between the layout session and flat
timing, a second disagreement between flat timing and sign-off that the
work brought to light, the trials, and the figures before and after.

One basis for the balance
-------------------------

The release's ECO balanced late, derated arrivals of the top's registers
against late pin arrivals plus the partition's insertion delay timed alone,
through the partition SDC's BUFx2 driver and without derates. Its figures
also came from the router's own extraction. Every balance figure is now a
midway arrival, halfway between early and late, as the port budgets count
them, and a partition's registers count as its clock pin's midway arrival
plus the insertion delay in place at that corner.

One register of each level was traced on the release layout (midway
arrivals at SS, ps). The layout session is the ECO's, with both corners
loaded and the partition's Liberty view:

.. list-table::
   :header-rows: 1

   * - point
     - layout session, router's extraction
     - layout session, open extractor's SPEF
     - flat timing
   * - ``u_lookup_port.port_learn`` clock pin
     - 553.4
     - 537.5
     - 537.5
   * - ``u_bank5/clk``
     - 355.3
     - 347.6
     - 347.6 (first cell behind the pin)
   * - ``trunk_middle`` output
     - 227.6
     - 225.4
     - 225.4

With the open extractor's parasitics read into the layout session, it gives
flat timing's figures to 0.1 ps at SS and at FF, so the disagreement is the
extraction and nothing else in the session. The router's extraction reads
the clock about 2% slower. The ECO now writes the layout as DEF, extracts it
with the open extractor (``scripts/extract_layout.tcl``) and reads that
SPEF wherever it decides on timing: the balance, the port registers, the
repair, the hold-buffer trim, the sizing and the last report.

Via resistance
--------------

The first sign-off timing run on a trunk layout (top-trunk-12b) failed setup
at func SS by 24.4 ps, on ``u_engine.g_port[1].u_port.eng_entry[65]`` into
``u_bank4/req_entry[65]``, where flat timing read the same path at +7.7 ps.
Sign-off sets the kit's via resistance on the cut layers before it extracts
(17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9), and the technology LEF
has none, so flat timing had extracted every via at zero resistance. The
launch clock alone arrived 13.6 ps later at sign-off. ``extract_layout.tcl``
now sets the same values from the platform's RC file, and flat timing then
reads the path at -24.3 ps, as sign-off does.

Every flat figure of release 1.0 was made without via resistance. Measured
again on the release 1.0 layout with it, flat timing misses setup at func SS
by 13.2 ps on ``result_error``, where the release record gives +4.2 ps. The
top's sign-off of release 1.0 was not affected, since sign-off extracts for
itself. The partition's insertion delay in place is 221.8 ps at SS and
122.7 ps at FF on this extraction, which the layout now uses.

Trials
------

.. list-table:: Flat timing of both levels (ps)
   :header-rows: 1

   * - run
     - extraction
     - gap SS
     - gap FF
     - port window SS / FF
     - func SS setup
     - FF hold
   * - top-release-1.0
     - no via resistance
     - -31.6
     - -5.8
     - 11.8 / 17.4
     - +4.2
     - +5.4
   * - top-release-1.0
     - via resistance
     - -21.9
     - +1.8
     - 22.6 / 26.4
     - -13.2
     - +9.2
   * - top-trunk-12a
     - no via resistance
     - -10.3
     - -7.8
     - 4.9 / 6.0
     - +4.9
     - +12.9
   * - top-trunk-12b
     - no via resistance
     - +0.0
     - -2.1
     - 3.1 / 4.1
     - +5.7
     - +6.3
   * - top-trunk-12b
     - via resistance
     - -1.9
     - -3.8
     - 3.6 / 4.6
     - -24.3
     - +5.4
   * - top-trunk-12d
     - via resistance
     - +0.6
     - -3.0
     - 7.4 / 3.7
     - +4.9
     - +4.9
   * - top-trunk-12e
     - via resistance
     - +0.6
     - -3.0
     - 7.4 / 3.7
     - +6.3
     - +12.2

Trial 12a built the trunk and the branches as planned, with one tree on
each column. The east column held 8,781 of the top's 9,584 registers, and
its tree arrived 29 ps after the partitions' registers at SS, so columns
with more than 3,000 registers are now split by x into branches of equal
size (2,927 each there), whose trees came 25 to 50 ps sooner. The ECO
balanced on the router's extraction with the insertion delay in place taken
from the review (209.3 ps), which flat timing reads as 215.8 ps from the
first cell behind the pin. A branch that stayed early at every trim size
now gets one more delay buffer in the ECO.

Trial 12b balanced on the open extractor's parasitics and closed every
branch within 5 ps at both corners. It met flat timing without via
resistance, and failed sign-off's setup as above. Its trim buffers took
BUFx2 to BUFx12f, and the port registers needed no delay buffer of their
own.

Trial 12c was the first release run of 1.1 (commit ``31d6f8d``, run
release-1.1a), which balanced and repaired on the extraction with via
resistance. Its partition gave SIGNOFF PASS, and its top balanced every
branch within 5 ps at both corners, but the top's sign-off failed setup at
func SS by 1.9 ps on ``lookup_key[21]`` into ``u_lookup_port.port_key[21]``
(7 endpoints, 8.5 ps in all). That path carried six hold buffers
(BUFx2, 28 ps each at SS and 11 ps at FF) and kept 17.9 ps of hold at FF,
because the ECO's trim of hold buffers on setup-critical paths stopped at
the hold repair's margin of 10 ps, and one buffer fewer would have left
6.6 ps. The run was stopped after that check.

::

   FAIL  slack        41 of 42 items passed, 3003 s
           fail setup/func/SS: -0.001922 ns (at least 0), lookup_key[21] to
           u_lookup_port.port_key[21]$_DFF_P_/D; 7 of 21594 endpoints miss

Trial 12d took the same layout through the ECO again with the trim's floor
at 7 ps, which removed 65 hold buffers where 12c removed 34. The ECO then
read +7.8 ps of setup and +7.1 ps of hold on sign-off's parasitics, and flat
timing of both levels read +4.9 ps of setup (lookup inputs, func SS) and
+4.9 ps of hold at FF (lookup inputs), with the groups 0.6 ps apart at SS
and 3.0 ps at FF. Flat timing reads the lookup inputs' hold 2.2 ps below the
ECO, because it counts from another reference register. The floor of 7 ps
is release 1.1's setting.

Lookup inputs and request paths
-------------------------------

Trial 12d's layout was signed off twice (``top-release-1.1b`` and
``top-release-1.1c``, run record Release 1.1). Every path met, but the
closest paths at func SS and at FF were lookup inputs: +4.3 ps of setup on
``lookup_key[41]`` and +3.3 ps of hold on ``lookup_tag[1]``, against release
1.0's +6.8 and +10.3 ps. The sign-off reports show the cause.

* An input's budget counts from the reference register's clock pin, and the
  timer gives that pin no common-path credit against the capturing port
  register. At SS the setup check pays the reference's late arrival
  (592.3 ps) against the port register's early one (511.9 ps), and at FF
  the hold check pays the reference's early arrival (286.4 ps) against the
  port register's late one (330.3 ps). Sign-off picks the reference at each
  corner alone, among the top's registers; the ECO, with both corners
  loaded, and flat timing, among both levels' registers, pick others, and
  the three read the lookup inputs up to 4 ps apart.
* Each input's setup at SS and hold at FF therefore share one window, which
  its hold buffers place. One BUFx2 moves it by 28 to 30 ps at SS and 11 ps
  at FF, and one BUFx4 by 41 and 17 ps, so the trim of surplus hold buffers
  leaves an input within one such step of either edge. ``lookup_key[41]``
  kept six buffers, 4.3 ps of setup and 16.0 ps of hold at FF; one buffer
  fewer would have left about 4.6 ps of hold, under the trim's floor.

A hold buffer swapped to the low-Vt cell of the same size keeps its place
and its route, and moves the window by a step of its own: on
``lookup_key[41]`` one swap gained 7.5 ps of setup at SS for 1.9 ps of hold
at FF, in a session that reads the reference as sign-off does. Trial 12e
(commit ``dc19fe9``) adds a step to the ECO after its sizing that centres
each lookup input between ``ECO_INPUT_SETUP`` and ``ECO_INPUT_HOLD``, 12 and
14 ps on the ECO's parasitics, which read the lookup inputs 3 to 4 ps above
sign-off. It swaps the path's BUFx2 hold buffers one at a time and, where
hold is the shorter side, adds a BUFx2 of either threshold ahead of the
register, with one swap beside it where that helps. It keeps each change
that raises the smaller of the two margins. On trial 12d's routed layout it
swapped 137 hold buffers and added 46 buffers.

.. list-table:: Lookup inputs before and after the centring (ps)
   :header-rows: 1

   * - analysis
     - trial 12d, setup SS
     - trial 12d, hold FF
     - trial 12e, setup SS
     - trial 12e, hold FF
   * - top sign-off (slack and electrical checks)
     - +4.3 (``lookup_key[41]``)
     - +3.3 (``lookup_tag[1]``)
     - +7.3 (``lookup_key[66]``)
     - +11.3 (``lookup_key[23]``)
   * - flat timing of both levels
     - +4.9
     - +4.9
     - +7.5
     - +12.2

Trial 12e's sign-off slack and electrical checks (``top-trunk-12e-signoff``)
passed 42 of 42 and 13 of 13 items. Its worst hold at TT is +23.3 ps and at
SS +37.8 ps (``result_learn``), and its worst setup at TT and FF +98.3 and
+142.7 ps. In flat timing the worst setup is now a bank request path, +6.3
ps into ``u_bank4`` as before, and the worst hold at FF the lookup inputs'
+12.2 ps.

``lookup_key[66]`` kept +7.3 ps at sign-off because its hold buffers are
BUFx4, which the trial's step does not swap. The request path into
``u_bank4`` reads +7.9 ps on the ECO's parasitics, where its repeaters
(BUFx2 and BUFx3 driving 10 to 19 fF at 82 to 93 ps each) were left by the
ECO's sizing, which prices them against area. In a session on trial 12e's
ECO database, four of them upsized by hand took that path to +118 ps.
Trial 12f swaps hold buffers of every size
and tries every larger drive on the buffers and inverters of each path under
20 ps of setup at SS. In the same session the upsizing took 220 cells in
89 s, and the eight worst paths left, up to +9.4 ps, were lookup inputs.
In the ECO the step stopped three times with timer errors: it replaced flops
on the paths with their own cells, then met a port pin as a cell and an
output port as an endpoint pin. The fourth run (on trial 12d's routed
layout, after the release had started) upsized 220 cells, swapped 146 hold buffers and added
45. Its flat timing (``make flat-clock``) reads the lookup inputs at +10.6
ps of setup at SS and +11.7 ps of hold at FF, the request paths at +14.2 ps
(+6.3 in trial 12e), the return paths at +25.6 ps (+13.8) and the outputs at
+50.2 ps of setup and +18.4 ps of hold at FF. It was not signed off and is
not in the release. Its scripts were kept on a local branch that never landed,
so they are not in this repository, and its figures cannot be rebuilt from
it.

Release 1.1
-----------

The release run of commit ``90b10c8`` gave the layout of trial 12e byte for
byte (netlist and DEF). Flat timing of both levels on it, with via
resistance, against release 1.0 on the same extraction (worst path of each
group, slack and the common-path credit that the timer gave it, ps):

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - release 1.0, slack (credit)
     - release 1.1, slack (credit)
   * - lookup inputs
     - setup SS
     - +4.6 (0)
     - +7.5 (0)
   * - lookup inputs
     - hold FF
     - +9.2 (0)
     - +12.2 (0)
   * - ``lookup_ready``, ``result_*``
     - setup SS
     - -13.2 (0)
     - +30.9 (44.9)
   * - ``lookup_ready``, ``result_*``
     - hold FF
     - +25.7 (18.5)
     - +14.9 (20.9)
   * - top to partition (request)
     - setup SS
     - +7.7 (0)
     - +6.3 (26.8)
   * - top to partition (request)
     - hold FF
     - +27.1 (0)
     - +75.8 (24.1)
   * - partition to top (return)
     - setup SS
     - +17.7 (0)
     - +13.8 (26.8)
   * - partition to top (return)
     - hold FF
     - +35.5 (0)
     - +47.2 (24.9)

Every port and bank path now shares the trunk to ``trunk_middle`` at least,
and the request, return and output paths take its credit (26.8 ps at SS,
14.5 ps at FF). The lookup inputs take none, because the timer does not
credit the common path of an input delay's reference pin; the centring sets
their margins instead. The two groups lie 0.6 ps apart at SS and 3.0 ps at
FF (``make flat-clock``), and the port registers lie within 7.4 ps of their
mean.

Clock power
-----------

The top's clock network (its clock buffers and their nets) at TT, flat
timing on the via-resistance extraction (``scripts/clock_power.tcl``). The
clock network's power does not depend on the workload.

.. list-table::
   :header-rows: 1

   * - run
     - top's clock cells
     - top's clock network (mW)
     - both levels' clock group (mW)
   * - top-release-1.0
     - 408
     - 6.11
     - 28.7
   * - top-trunk-12b
     - 427
     - 6.42
     - 29.0

The trunk does not recover clock power: the trim and delay buffers add
19 cells and 0.3 mW.
