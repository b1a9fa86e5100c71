Top back end
============

The top ``himachal_fc`` is taken from its fenced placement to a routed and
filled layout, its GDS and its own clock and timing reports by the
``flow/himachal_fc/backend.mk`` targets ``cts-top``, ``grt-top``,
``route-top``, ``eco-top``, ``final-top`` and ``gds-top``. The eight banks
are the routed partition's views from ``build/hfc_bank/final`` (LEF, Liberty
at SS and FF, GDS). Setup is repaired at SS and hold at SS and FF in one
session, with 10 ps of hold margin. From placement to GDS the stages take
about 35 minutes on 8 threads, most of it in the detailed routes.

Stages
------

Slacks are the layout tool's, on placed wires up to the clock tree, on global
routes after it and on extracted wires after detailed routing. Hold is the
worse of SS and FF. The run is the one that ``make signoff`` made from a clean
checkout of ``684ad04`` (release run ``top-release-8``). From placement to GDS
the stages took about 35 minutes on 8 threads, most of it in the ECO's two
detailed routes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - placement, ideal clocks
     - +31.2
     - 0
     - -7.8
     -
     -
   * - clock tree, after repair
     - +0.0
     - 0
     - +9.1
     -
     -
   * - global route, before repair
     - -201.7
     - -47,341
     - +3.4
     - 1,367 tracks over the adjusted capacity, none over the real one
     -
   * - global route, after the repair by sizing
     - -17.1
     - -59.0
     - +3.4
     -
     -
   * - detailed route, extracted
     - -53.3
     - -110.4
     - +5.3
     -
     - 0
   * - repair on extracted wires, routed again
     - -44.8
     - -197.6
     - +12.8
     -
     - 0 (53 after the first call)
   * - sizing round, routed again
     - +0.1
     - 0
     - +12.8
     -
     - 0

The repair on global routes resized 13,195 cells (10,883 up) and added 58
hold buffers. The repair on extracted wires added 2,240 buffers for slew and
wire length, 483 for setup and 543 for hold, and its first route left 53
shorts where the band meets bank 3's pin edge; the second call closed them.
The last round resized 22 cells. The routed top holds 144,668 um2 of cells
and macros (73% of the rows).

The first clean-checkout run, at ``523bc87``, repaired hold to 15 ps on
extracted wires. That added 1,145 hold buffers, its route left 34 shorts
beside bank 3 after 13 rounds, and extraction refused the layout, so the stage
stopped. The flow now repairs hold to 10 ps and calls the router again while
violations remain.

Clock
-----

``clk`` enters on the west edge. A trunk of 12 ``BUFx12f`` runs along the
middle of the band: three buffers to the middle of the band, one split to the
middle of each half through a repeater, and one tap at x = 70.14, 204.49,
338.84 and 473.20 um, each under the clock pins of the two banks of its
column. The tree builder makes the top's own register tree from the same
port, with the banks' clock pins taken off the net while it runs. Delay
buffers then go ahead of the earlier side until both sides arrive within
half a buffer of each other at SS. The partition side is the trunk's arrival
at the bank pins plus the partition's register insertion delay of 221.78 ps
at SS, which its routed clock report gives.

.. list-table::
   :header-rows: 1

   * - figure at SS, placed wires
     - value
   * - top register tree of ``clk``
     - 397 buffers, 457.7 to 462.1 ps, skew 4.4 ps, slew 36.9 ps at most
   * - ``ring_clk`` tree
     - 13 buffers, 220.8 to 221.6 ps, skew 0.8 ps
   * - trunk arrival at the bank pins
     - about 398 ps
   * - balance before, top against partition registers
     - 526.6 against 628.6 ps
   * - balance after one delay buffer
     - 587.7 against 620.2 ps

One ``BUFx4`` at the port adds 61 ps, because it drives the wire to the
tree's root, so the remaining 32.5 ps lie just inside half a step. A smaller
delay cell at the root would balance more finely.

The routed figures come from ``make check-top-clock``
(``scripts/top_clock_report.tcl``) in the release run at ``684ad04``, each
the mean of early and late arrival
on the final layout's extracted wires. The partition's registers are its pin
arrival plus its own insertion delay at that corner (221.8, 157.9 and
122.0 ps). The port registers are the 167 registers on the paths of the
lookup, result and scan ports, which sign-off's clocks check holds within
30 ps of their mean.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ps)
     - skew (ps)
     - ``ring_clk`` (ps)
     - bank pins (ps)
     - partition registers (ps)
     - top minus partition (ps)
     - port registers from their mean (ps)
   * - SS
     - 504.1
     - 25.4
     - 195.4
     - 324.7 to 335.4
     - 551.2
     - -47.1
     - 12.6
   * - TT
     - 370.0
     - 26.6
     - 143.5
     - 233.0 to 240.9
     - 394.1
     - -24.1
     - 12.9
   * - FF
     - 292.5
     - 27.5
     - 113.0
     - 181.6 to 187.4
     - 305.7
     - -13.2
     - 12.0

The report fails when a figure cannot be read, and ``make
check-top-clock-fails`` shows it failing on a partition report without its
insertion delay.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``) links the top's final
netlist with the partition's, reads the top's extracted parasitics and the
partition's once for each of the eight instances (``read_spef -path``), and
times both modes at SS and FF, one session each. Each bank's request paths
end at its input registers and its return paths start at its output
registers; both are found through the bank's ``req_*`` and ``rsp_*`` pins.
``scripts/bank_slack_table.py`` gathers them into
``runs/himachal_fc_bank_slack.rst`` and fails when a figure is missing
(``make flat-timing-fails`` leaves out bank 5).

The figures below are from the release run at ``684ad04``.

.. list-table::
   :header-rows: 1

   * - func, SS
     - request setup (ps)
     - return setup (ps)
   * - banks 0 and 4, west column
     - -18.7, -15.4
     - +1.3, +3.3
   * - banks 1 and 5
     - +21.5, +72.7
     - +50.5, +110.3
   * - banks 2 and 6
     - +134.7, +74.0
     - +258.3, +241.2
   * - banks 3 and 7, east column
     - +4.9, +3.3
     - +65.4, +115.3

The whole design reads -37.3 ps of setup in func at SS and +113.8 ps at FF,
and +13.7 ps and +1.4 ps of hold. The worst setup paths run from the lookup
key inputs to the port registers, whose budget counts from the mean arrival
of all registers, the banks' included, when timed flat; sign-off, which
counts it from the top's port registers, meets them. The request paths of
the west column miss by 18.7 ps (bank 0) and 15.4 ps (bank 4) flat, where
sign-off on the partition's timing views meets them by 0.6 ps at least, so
the views read the partition's input paths about 20 ps kinder than the flat
netlist. Both stay open. Before the repairs of this run the flat figure was
-96.8 ps, on the bucket chains from the west column and the end columns'
request paths.

Problems and fixes
------------------

Fences and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The first tree had 5,680 buffers for 9,584 registers, 4,796 of them driving
one register each, with 558 mm of clock wire::

  [INFO CTS-0901]  Latency 507.6 - 616.9 ps, skew 109.3 ps, largest slew at a register 180.7 ps, wire 558189 um

The engine's fence was exclusive, so the tree's leaves stood at x = 432 um,
just west of it, and drove registers up to 110 um away (240 ps of slew at
SS). An inclusive fence still left them at its edge (slew 234 ps). The
fences now end with placement: the clock stage removes them, and the tree
has 397 buffers with 4.4 ps of skew and 37 ps of slew at most.

Wires across the band
~~~~~~~~~~~~~~~~~~~~~

The first global route stopped::

  [WARNING GRT-1285] 4009 nets must cross the edge of the area from (0.0, 0.0) to (402.4, 364.0) um, but at these settings the router counts 3884 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The global route stage counts the nets across each cut of the band, from the
west end (cut 0, beside bank column 0) to the east end (cut 4, east of
column 3). The return crossbar joins the four banks of a table with one OR4
a bit, and the fence took these gates to the east end, so every bank's 512
bucket bits crossed the band. Freeing the logic behind the partitions'
outputs let the placer move the OR4s west, and splitting each of the 1,084
OR4s into three OR2s in bank order lets each link stand beside its column,
as the plan's bucket chains do.

.. list-table::
   :header-rows: 1

   * - nets across the cut
     - cut 0
     - cut 1
     - cut 2
     - cut 3
     - cut 4
   * - plan, bus wires
     - 178
     - 1,566
     - 1,568
     - 1,570
     - 1,556
   * - bucket OR4s fenced at the east end
     - 589
     - 1,601
     - 2,937
     - 4,003
     - 739
   * - OR4s free
     - 604
     - 1,589
     - 2,948
     - 2,925
     - 732
   * - OR2 chains
     - 589
     - 1,595
     - 1,832
     - 1,883
     - 726
   * - OR2 chains, east fence at 60%
     - 570
     - 1,603
     - 1,849
     - 3,309
     - 618

The measured count lies about 300 nets over the plan at cuts 2 and 3. Cut 3
at x = 407.7 um now falls on the west edge of the wider east fence, so its
last figure also counts the engine's own nets there.

Congestion at the east bank column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the east fence 75% full, 1,921 tracks were over the adjusted capacity
after the first global route, and repair on its estimates inserted 44,925
buffers in one try and took the worst slack from -270 to -335 ps in another.
Detailed routing then fell from 152,892 to 34,238 violations in six minutes
and was stopped. The congestion report put 4,040 of 4,415 hot gcells at
x = 420 to 460 um and within 10 um of the band's edges, at the pins of banks
3 and 7, where the dense engine fence began at x = 435 um.

The fence is now 60% full (138 um wide, from x = 407.8 um), the 4 um of rows
along the banks' pin edges are kept at most 40% full during placement, and
the global route stage no longer repairs: on this placement its repair took
the estimate from -215 to -828 ps, because its 18,700 buffers crowded the
band and the second route went round them. Placement gave up 6 ps
(+37.6 to +31.2 ps), and detailed routing closed at 0 violations in 75 s.

Supply straps and edge pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean-looking detailed route left 44 violations::

  Violations left: 25 Metal Spacing on M9, 17 Metal Spacing on M8, 2 Metal Spacing on M6.

The 1.6 um straps of VDD and VSS on M8 and M9 stood 0.8 um apart, and the
LEF wants 1.0 um beside wires over 1.0 um wide and 1.8 um long. The grid now
spaces them 1.0 um apart. The two M6 markers, and then four on M4, were
result pins on the east edge against supply shapes: M6 pins beside the M6
straps, and M4 pins on a row boundary beside the M4 pads of the M2 to M5
supply vias. The east and west pins are now on M4 alone and stay at least
70 nm from a row boundary.

Sign-off
--------

``make signoff`` on a clean checkout of ``684ad04`` ran the whole sign-off of
the top, ``signoff run -j 8 signoff/himachal_fc.toml --out
build/signoff-top``, in 62 minutes after the partition's (SIGNOFF PASS at
``744f76b``, whose layout and views the later commits do not change)::

  SIGNOFF FAIL himachal_fc (not signed off): 25 passed; failed: ir, slack, record; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults

Timing met in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +0.6
     - +38.9
   * - func
     - TT
     - +85.7
     - +23.3
   * - func
     - FF
     - +131.5
     - +11.9
   * - shift
     - SS
     - +503.9
     - +38.9
   * - shift
     - TT
     - +634.0
     - +23.3
   * - shift
     - FF
     - +703.8
     - +11.9

Slack failed only on its two pending rows, for setup and shift-mode hold,
under which nothing failed any more; they are removed. The other misses::

  fail slew/func/SS: 9 pins over; worst load_slew31284/A 0.3723 ns (at most 0.32), remap11847/B 0.3488 ns (at most 0.32)
  fail drop/VDD: 3.9414 % (at most 2), 27.6 mV at clkbuf_7_21__f_clk (451.116, 149.85)
  fail drop/VSS: 5.2951 % (at most 2), 37.1 mV at clkbuf_leaf_184_clk (542.592, 213.84)
  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  error run: runs/signoff.csv has no row for himachal_fc: run once with --record, and commit it

The top draws 194.2 mW in the workload, 155 mW of it in the partitions, and
the static drop with the supplies at the bumps averages 15.9 mV (2.3%) on
VDD. The mesh of 1.6 um M8 and M9 straps at 21.6 um carries too little from
bumps 100 um apart, so the drop needs wider or denser top straps, a change to
the power grid and a new layout. DRC (3 of 3), LVS, routing, crossings,
clocks (port skew 21.0 ps), coverage (97.7% of lines, 97.6% of branches),
power and the rest passed. The top's figures are now in ``runs/signoff.csv``,
taken from the run's report; ``signoff run signoff/himachal_fc.toml --only
bench,size,record`` then passed record on the 7 figures that those checks
give. The layout's figures are compared at the next whole run.

Setup closure trials
--------------------

The layout tool's report of failing paths on the final layout splits each
missing path into its parts. On the band's long paths the repeaters take
400 to 630 ps and the wires 125 to 200 ps, where the best repeated wire of
the same length would take 120 to 180 ps in all::

  register                      slack  launch  logic  buffer  wire   best_wire  buffers  length
  u_return_xbar.chain_b_bucket  -97.8  365.7   62.0   403.6   193.7  119.1      8        324.1
  u_bank3/req_key               -60.8  102.5   18.1   475.4   156.6  176.4      10       495.7
  u_bank0/req_entry             -49.9  86.1    10.2   475.4   125.5  156.4      10       436.9

The repeaters are BUFx2 and BUFx3, each with 10 to 30 fF of wire. The same
netlist read the same path differently on the two estimates: from bank 0 to
``u_return_xbar.chain_a_bucket[449]`` it met by 121.6 ps on placement
estimates and missed by 213.7 ps on global routes, with 1.6 to 3 times the
load on each net. Repair before routing therefore buffers the band for wires
shorter than those it gets, and repair after routing prices its new
buffers' wires the same way.

Each trial below started from the committed layout of that time and changed
one or two settings. The first six were not kept. The last two are in the
flow.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - top-trial-7a
     - the layout tool's own routed repair on the detailed route
     - rounds whose route did not close were undone; setup stayed at -139.4 ps
   * - top-trial-7b
     - the 1,311 nets longer than 100 um held to M4 to M7 at global routing
     - -216.8 ps against -191.3 ps at global routing
   * - top-trial-7c
     - repair priced at 20% of area for 1% of period, hold margin 20 ps
     - 3,048 hold buffers at the clock tree (920 before), -213.7 ps at global
       routing, detailed routing at 38 violations after 19 minutes, stopped
   * - top-trial-7d
     - 7c with the clock balance judged on global routes
     - -176.3 ps and 1,056 overflow at global routing
   * - top-trial-7e
     - 7d at a hold margin of 10 ps, repair on extracted wires to a setup
       margin of 100 ps
     - -167.6 ps at global routing and -152.5 ps routed; the repair added
       5,696 buffers and the route left 3,539 violations
   * - top-trial-7f
     - 7e's route, repair to a margin of 40 ps
     - the route left 1,846 violations after 7 rounds
   * - top-trial-7g
     - setup repair on global routes by sizing, without the design repair
     - 9,437 cells upsized and no buffer added; -1.1 ps at global routing,
       -53.3 ps routed and extracted (-139.4 ps before), -42.4 ps after the
       repair on extracted wires, 0 violations
   * - top-trial-7h
     - 7g's repaired layout, a second round by sizing and threshold swaps
       alone
     - 38 cells changed, +0.1 ps, TNS 0, hold +16.9 ps, 0 violations

The band's routes, not its cells, set the limit: the band's rows are about
a fifth full, but each repair round that adds thousands of buffers leaves a
route that does not close. Sizing keeps the routes, so the flow now repairs
setup on global routes by sizing alone (7g) and ends with a round of sizing
on the routed layout (7h).

Not checked
-----------

The bucket chains change the netlist after synthesis: each chain computes
the same OR as the OR4 it replaces, but no equivalence check of the top's
layout netlist was run. The chain nets are named like their gates, and the
layout tool's SPEF then names a few of their pins in a way that a later
read does not find (STA-1652); sign-off extracts its own parasitics.
