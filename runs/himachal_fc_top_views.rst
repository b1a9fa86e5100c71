Top views against flat timing
=============================

The top's hand-off views (Liberty at SS, TT and FF, LEF and SPEF) were timed
at the top's ports and compared with flat timing of both levels. The run is
``top-views-1.0``. Its build folder is the release 1.0 layouts rebuilt from
commit ``4905af7``, whose ``make flat-timing`` gives back the figures of
``top-flat-1.0`` (+4.25 ps setup at func SS, +9.57 ps hold at SS, +5.43 ps
at FF). On that folder ``make views-top`` and ``make handoff`` ran without
rebuilding a layout stage, and ``make view-context`` then timed each mode
at each corner in three sessions.

* The flat session links both levels' hand-off netlists as
  ``scripts/flat_timing.tcl`` does, annotates every partition copy with the
  partition's hand-off SPEF and the top with its own, and reads the top's
  SDC of the mode.
* The netlist session times the top's routed netlist and SPEF with the
  partition's Liberty views, as the top is signed off.
* The Liberty session times the top's Liberty cell in a chip-level wrapper
  with the same ports under the same SDC. The wrapper is written from the
  Liberty and checked against the LEF.

All three sessions use the hand-off SPEF, which the views were written from,
so that the differences belong to the views and not to the extraction. The
sessions ran on 4 threads.

In the Liberty session ``at_mean_arrival`` finds no register and returns the
clock alone, so each budget would count from the clock's edge at the pin.
The session therefore moves every budget by the arrival of the reference
register that the netlist session picks, as a reference pin would move it.
The late arrival applies to input ``-max`` and output ``-min`` delays, and
the early arrival to the others.

.. list-table:: Reference registers of the budgets (arrivals in ps)
   :header-rows: 1

   * - corner
     - clock
     - netlist session, early and late
     - flat session, early and late
   * - SS
     - ``clk``
     - 519.15, 604.85 (a top register)
     - 537.24, 620.26 (a register in ``u_bank5``)
   * - TT
     - ``clk``
     - 382.77, 446.13
     - 386.81, 446.06 (``u_bank1``)
   * - FF
     - ``clk``
     - 302.64, 352.39
     - 301.11, 346.75 (``u_bank5``)
   * - SS
     - ``ring_clk``
     - 191.73, 222.82
     - the same register
   * - TT
     - ``ring_clk``
     - 142.74, 165.06
     - the same register
   * - FF
     - ``ring_clk``
     - 113.36, 130.61
     - the same register

Results
-------

Each cell gives the flat slack, then the Liberty session's slack less the
flat one, then the netlist session's. A positive difference means that the
view reads more slack than flat timing. In ``shift`` the groups of the
first table show the same differences, and the same slack but for the setup
slack of the lookup, result and ring ports, which grows with the period.

.. list-table:: Port groups in mode ``func`` (ps)
   :header-rows: 1

   * - group
     - check
     - SS
     - TT
     - FF
   * - lookup inputs
     - setup
     - 7.8, +13.8, +14.8
     - 91.6, +1.5, -0.1
     - 136.8, -4.5, -5.7
   * - lookup inputs
     - hold
     - 23.1, -19.6, -18.6
     - 8.3, -5.3, -4.0
     - 6.7, 0.0, +1.5
   * - ``lookup_ready``, ``result_*``
     - setup
     - -17.0, -19.4, +29.7
     - 58.1, -5.5, +32.4
     - 104.6, -0.1, +30.6
   * - ``lookup_ready``, ``result_*``
     - hold
     - 17.2, +16.1, +66.7
     - 16.3, +0.8, +35.6
     - 12.0, -4.6, +15.3
   * - ``ring_in_*``
     - setup and hold
     - within 0.1
     - within 0.1
     - within 0.1
   * - ``ring_out_*``
     - setup
     - 1832.0, -31.6, 0.0
     - 1971.9, -22.6, 0.0
     - 2048.4, -13.1, 0.0
   * - ``ring_out_*``
     - hold
     - 215.7, -22.9, 0.0
     - 145.1, -16.6, 0.0
     - 105.0, -12.7, 0.0
   * - ``rst_n``
     - setup
     - 768.5, +462.6, 0.0
     - 810.4, +336.7, 0.0
     - 831.6, +262.8, 0.0
   * - ``ring_rst_n``
     - setup
     - 3837.5, +184.0, 0.0
     - 3879.3, +137.6, 0.0
     - 3903.5, +109.9, 0.0

The resets have no hold check, and the scan ports are false paths in
``func``: every session finds no path there.

.. list-table:: Scan ports in mode ``shift`` (ps)
   :header-rows: 1

   * - group
     - check
     - SS
     - TT
     - FF
   * - ``scan_in[126:0]``
     - setup
     - 5250.3, none, +14.8
     - 5452.1, none, 0.0
     - 5571.5, none, -5.7
   * - ``scan_in[126:0]``
     - hold
     - 79.7, none, -18.6
     - 54.4, none, -4.0
     - 40.5, none, +1.5
   * - ``scan_out[126:0]``
     - setup
     - 4939.3, -51.1, -49.8
     - 5247.7, -27.4, -25.8
     - 5417.5, -16.6, -14.9
   * - ``scan_out[126:0]``
     - hold
     - 88.1, +15.7, +48.6
     - 61.0, +0.6, +24.0
     - 43.4, -4.5, +12.6
   * - ``scan_in[127]``
     - setup and hold
     - none in the Liberty, 0.0 on the netlist
     - the same
     - the same
   * - ``scan_out[127]``
     - setup
     - 5605.9, -23.6, 0.0
     - 5697.7, -16.9, 0.0
     - 5750.4, -13.1, 0.0
   * - ``scan_out[127]``
     - hold
     - 228.2, -22.9, 0.0
     - 154.5, -16.5, 0.0
     - 112.2, -12.6, 0.0

Against the netlist session, the Liberty view gives every input group that
it carries within 1.6 ps. Every difference over 5 ps comes from one of the
first three causes below, and the fourth is why the view has no figure for
the scan inputs.

Causes
------

Reference register. Flat timing picks the reference of the ``clk`` budgets
among the registers of both levels, and at SS that is a partition register
whose clock arrives 18.1 ps later early and 15.4 ps later late than the
top's own reference. Flat inputs therefore arrive later, which costs setup
and gives hold, and flat outputs are required later. This accounts for the
13.8 to 19.6 ps between the Liberty view and flat timing at the lookup and
result ports at SS, and for up to 5.5 ps at TT and FF.
It is the same imbalance of the top's registers with the partitions' that
the release leaves open. The ring ports have one reference in every session,
and there the netlist session equals flat timing.

Common clock path at outputs. Where a session sees both the reference
register and the register that launches an output, it credits back the
clock path that they share. The top's own references share most of the
``clk`` tree with the result registers and the ``ring_clk`` tree with the
ring registers, so the netlist session reads
the result outputs 20 to 51 ps better than the Liberty view, which has no
clock path to share, and the ring outputs 13 to 32 ps better. Flat timing
credits the ring outputs in the same way. It gives the result outputs no
credit against its partition reference (0.00 in the report below), but 30.7
ps at SS to the scan outputs of the partitions' chains, whose launching
registers share part of the partitions' trunk with that reference. No input gets a credit in any
session: the hold report of ``lookup_key[79]`` carries the reference's
arrival in the input delay and 0.00 of reconvergence. A chip's own capture
registers share no clock path with the top's registers either, so the
view's output figures are the ones that a chip can count on. From the func
SS setup reports of ``result_error``, netlist, flat and Liberty:

::

    48.29 1430.86   clock reconvergence pessimism
  -580.00  850.86   output external delay
            12.73   slack (MET)

     0.00 1401.17   clock reconvergence pessimism
  -580.00  821.17   output external delay
           -16.95   slack (VIOLATED)

     0.00  863.80   clock reconvergence pessimism
   -60.85  802.95   output external delay
           -36.39   slack (VIOLATED)

In the Liberty session the output delay is the budget of 580 ps less the
reference's early arrival of 519.15 ps, and the time runs from the clock's
edge at the pin.

Reset arcs. The SDC bounds the path from ``rst_n`` to its synchronizers by
888.8 ps with ``-ignore_clock_latency`` (4,000 ps for ``ring_rst_n``). The
writer keeps neither the bound nor the exemption. It writes the reset as an
ordinary setup check against the clock, with the clock latency to the
synchronizer subtracted (about -344 ps at SS on ``rst_n``), and the
wrapper's bound then adds that latency to the allowance. The view reads the
resets 110 to 463 ps looser than flat timing. The netlist session equals
flat timing.

Scan inputs. The views are written in ``func``, where the SDC makes every
path from ``scan_in`` false. The writer takes a false path given with
``-from`` as no arc at all, so the top's Liberty has none on any ``scan_in``
pin, and shift mode cannot time them through it. The partition's view,
whose SDC has no such false path, keeps its scan input arcs although its
``scan_en`` is held low too. The target lists the two groups as absent in
the top's Liberty and fails if the view ever times them. The scan outputs
keep their arcs, because the writer leaves out exceptions given with
``-to``.

A trial SS view was written by hand with the false path from ``scan_in``
left out of the view's SDC as well as the driving cells, and not committed.
It has arcs on every ``scan_in`` pin, and in ``shift`` at SS it gives the
scan inputs within 1.5 ps of the netlist session (5266.5 and 60.3 ps
against 5265.1 and 61.1 ps, and ``scan_in[127]`` within 0.02 ps). In
``func``, with the false path applied at the wrapper as the SDC does, every
figure equals the delivered view's. Writing the top's views in this way
would let a chip time its scan inputs through the Liberty.

Extraction
----------

The hand-off SPEF and the views come from the layout tool's own extraction.
Flat timing on it reads the result outputs at -16.95 ps (``result_error``,
func SS setup). The same session on the open extractor's SPEF of ``make
flat-timing`` reads +4.25 ps on that path, the release's flat figure, and
puts the partition reference at 522.24 and 604.21 ps. With the second read
of the SPEF after the SDC, as sign-off makes it, that session gives back the
release's flat figures at SS, +4.25 ps setup and +9.57 ps hold.

Checks seen to fail
-------------------

``make view-context-fails`` takes the arcs of ``lookup_valid`` out of a
copy of the SS Liberty (2 arcs in the view, none in the copy), and the
Liberty session stops with an error naming ``lookup_valid`` as having no
setup path, because every port of a timed group must have its own path. By
hand, the table script stopped on a copy of the reports with one row left
out and on a group named absent that the view times, and the wrapper's pin
check stopped on a copy of the LEF without ``lookup_learn``. A flat session
peaks at 1.5 GB and takes 36 s.

Open
----

* At func SS the Liberty view reads -36.4 ps setup on ``result_error`` with
  the delivered budgets. It has no common-path credit, and its extraction
  reads this path 21 ps worse than the open extractor's.
* The view's reset slack is not usable, and the scan inputs cannot be timed
  through it in shift mode. The integration notes give the chip's way round
  both.
* The partition's Liberty was not timed in a wrapper of its own here. The
  run record Partition views against flat timing covers it.
* Sign-off was not run on the views.

Release 1.1
-----------

``make view-context`` ran again on the release 1.1 build, after its
``make handoff`` (run ``top-views-1.1``, commit ``90b10c8``), with the same
three sessions on 4 threads. Two things changed since release 1.0. The
top's views and hand-off SPEF now come from the open extractor's SPEF with
the kit's via resistance, as sign-off extracts, so the extraction cause
above is gone. And the clock trunk balances the top's registers with the
partitions', so the reference registers of the three sessions now lie close
together:

.. list-table:: Reference registers of the ``clk`` budgets, release 1.1 (arrivals in ps)
   :header-rows: 1

   * - corner
     - netlist session, early and late
     - flat session, early and late
   * - SS
     - 512.29, 592.55 (a top register)
     - 512.55, 593.01 (a top register)
   * - TT
     - 368.64, 424.30
     - 370.17, 425.91 (a top register)
   * - FF
     - 286.38, 328.94
     - 288.16, 332.01 (a register in ``u_bank1``)

The ``ring_clk`` references are the same register in every session, at
190.22 and 221.58, 142.90 and 165.56, 114.38 and 132.13 ps (SS, TT and FF, early and late).

Each cell gives the flat slack, then the Liberty session's slack less the
flat one, then the netlist session's, as above.

.. list-table:: Port groups in mode ``func``, release 1.1 (ps)
   :header-rows: 1

   * - group
     - check
     - SS
     - TT
     - FF
   * - lookup inputs
     - setup
     - 8.0, -0.4, +0.1
     - 96.7, +2.4, +2.0
     - 138.8, +4.1, +3.5
   * - lookup inputs
     - hold
     - 48.9, -2.8, -0.6
     - 26.4, -2.7, -1.2
     - 12.3, -3.1, -1.4
   * - ``lookup_ready``, ``result_*``
     - setup
     - 26.0, -41.1, +13.5
     - 110.7, -35.5, -14.4
     - 154.1, -28.6, -11.8
   * - ``lookup_ready``, ``result_*``
     - hold
     - 27.3, -27.9, +0.1
     - 16.3, -17.1, +34.4
     - 8.6, -11.1, +21.2
   * - ``ring_in_*``
     - setup
     - 1506.7, -0.0, +0.0
     - 1746.7, +0.1, +0.0
     - 1884.0, +0.1, +0.0
   * - ``ring_in_*``
     - hold
     - 137.1, +0.0, +0.0
     - 98.7, +0.0, +0.0
     - 75.8, -0.0, +0.0
   * - ``ring_out_*``
     - setup
     - 1789.2, -23.3, +0.0
     - 1943.5, -22.9, +0.0
     - 2024.5, -13.2, +0.0
   * - ``ring_out_*``
     - hold
     - 215.1, -22.5, +0.0
     - 146.6, -17.4, +0.0
     - 104.8, -12.7, +0.0
   * - ``rst_n``
     - setup
     - 779.8, +478.9, +0.0
     - 816.5, +346.6, +0.0
     - 836.0, +270.3, +0.0
   * - ``ring_rst_n``
     - setup
     - 3863.7, +182.1, +0.0
     - 3899.6, +137.3, +0.0
     - 3920.2, +110.4, +0.0

.. list-table:: Scan ports in mode ``shift``, release 1.1 (ps)
   :header-rows: 1

   * - group
     - check
     - SS
     - TT
     - FF
   * - ``scan_in[126:0]``
     - setup
     - 5208.2, absent, +0.1
     - 5406.4, absent, +2.0
     - 5527.5, absent, +3.5
   * - ``scan_in[126:0]``
     - hold
     - 63.6, absent, -0.6
     - 46.2, absent, -1.1
     - 37.8, absent, -1.4
   * - ``scan_out[126:0]``
     - setup
     - 5133.3, -41.9, +6.0
     - 5405.7, -36.1, -14.7
     - 5546.6, -28.8, -12.0
   * - ``scan_out[126:0]``
     - hold
     - 130.7, -27.3, -0.1
     - 87.5, -16.5, +8.9
     - 62.9, -10.5, +8.3
   * - ``scan_in[127]``
     - setup
     - 5711.5, absent, +0.0
     - 5765.7, absent, +0.0
     - 5795.6, absent, +0.0
   * - ``scan_in[127]``
     - hold
     - 62.4, absent, +0.0
     - 43.7, absent, +0.0
     - 33.3, absent, +0.0
   * - ``scan_out[127]``
     - setup
     - 5615.2, -31.9, +0.0
     - 5697.3, -16.7, +0.0
     - 5749.5, -13.1, +0.0
   * - ``scan_out[127]``
     - hold
     - 234.5, -31.2, +0.0
     - 153.7, -16.5, +0.0
     - 112.0, -12.7, +0.0

In ``shift`` the func groups show the same differences, and the same slack
but for the setup slack of the lookup, result and ring ports, which grows
with the period.

Against release 1.0:

* Inputs. The Liberty view gives the lookup inputs within 4.1 ps of flat
  timing at every corner (release 1.0: 13.8 to 19.6 ps at SS), because the
  reference registers now differ by at most 3.1 ps. The ring inputs are
  within 0.1 ps as before.
* Outputs. The Liberty view still has no clock path to share with the
  reference, so it reads the core outputs 28.6 to 41.1 ps below flat timing in setup
  and 11.1 to 27.9 ps below it in hold. With the delivered budgets it reads
  -15.1 ps of setup at func SS (release 1.0: -36.4 ps on ``result_error``) and
  -2.5 ps of hold at FF on ``lookup_ready`` (release 1.0: +12.0 ps). The ECO pads
  the outputs' hold with the credit of ``trunk_middle`` counted (14.5 ps at
  FF), which a session that sees the registers gives and the view does not.
  Flat timing reads these outputs at +26.0 ps of setup at SS and
  +8.6 ps of hold at FF.
* Resets and scan inputs behave as in release 1.0: the view reads the
  resets 110 to 479 ps looser than flat timing, and has no arc on any
  ``scan_in`` pin.

Open after release 1.1:

* Through its Liberty view with the delivered budgets, the top misses setup
  on the core outputs at SS and hold on ``lookup_ready`` at FF, as above.
  A chip that times the top as its Liberty cell must either allow for the
  missing credit in its own budgets or time the top's netlist with its
  SPEF, which meets.
* Sign-off was not run on the views.
