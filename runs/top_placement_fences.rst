Top placement with unit fences
==============================

The top now places its units where the Himachal-FC design plan puts them
(section Floorplan): the lookup port, the hash stage and the request
crossbar at the west end of the band, the ring station and the ring end of
the bridge in its middle, and the return crossbar, the merge and the engine
at its east end.
The earlier top placement left the engine in the middle of the band, so that
buckets crossed the band twice (risk R1 of the Himachal-FC design review).

All figures are at the slow corner with the partition's placed view, the
scan flops, 5% OCV and the 25 ps setup uncertainty of the functional
constraints, with ideal clocks. They come from ``make place-top`` on the
committed RTL of ``a64a4b2`` (48,982 cells and 9,803 flops in synthesis).

Outline
-------

The partition's outline grew to 125.71 x 133.92 um, and the top's floorplan
stopped::

  Error: floorplan.tcl, 24 channels of 13.21 um: the partition of 125.71 x 133.92 um does not fit the plan

The old outline used one gap for the channels between the partitions and the
gaps at the north and south edges, so the aspect had to be met by channels
over the 12 um limit. The outline now follows the plan's die size: edge gaps
of 5.4 um, a band of 85.32 um, and channels from the 1.5 to 1 aspect.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - aspect
     - channels (um)
     - band (um)
   * - before, partition 132.30 um high
     - 556.85 x 371.52
     - 1.499
     - 10.80
     - 85.32
   * - after, partition 133.92 um high
     - 546.05 x 363.96
     - 1.500
     - 8.64
     - 85.32

Fences
------

Only registers keep their unit's name in the flat netlist, so the fences are
filled from them. Each register of a fenced unit joins its unit's fence, and
every gate takes the fence of the registers and output ports it feeds. A gate
that feeds two fences, a partition or an unfenced register (configuration,
ready control, the core end of the bridge, the reset trees) stays free, and
the placer puts it between its loads. Each fence takes the full height of the
band and the width its cells need at the chosen fill.

.. list-table::
   :header-rows: 1

   * - fence
     - cells
     - cell area (um2)
     - fence (um)
     - x from (um)
   * - west
     - 2,913
     - 458
     - 7.51 x 81.32
     - 0.00
   * - middle
     - 605
     - 115
     - 4.97 x 81.32
     - 270.54
   * - east
     - 43,494
     - 6,862
     - 112.54 x 81.32
     - 433.51

The first fenced placement went from -65 ps after repair to -273 ps after
legalization. Repair puts its buffers in no group, or in the group of their
driver wherever they stand, and many stood over the partitions, where the
nearest free row lay in an edge gap::

  max displacement          303.2 u
  u_return_xbar.delay_action[0][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  807.81 1080.86 -273.04 (VIOLATED)

Before each legalization, every cell that repair added now takes the fence
whose columns it stands in, or none. The improvement pass after legalization
cost another 9 ps on the engine (-46 to -55 ps) and is no longer run; a
second repair runs on the legal placement instead.

Fence fill
----------

On the engine of the working tree before its commit (51,582 cells, 10,066
flops), the fenced engine missed by 46 to 67 ps at a fill of 50%, against 8
to 31 ps unfenced in the middle of the band. Its control registers gathered at the east edge of the
die and its wide data registers at the fence's west side, and the worst paths
ran between them. A fuller fence shortens them. Each fill was placed with
several seeds of the global placement, since one seed alone varied by up to
45 ps.

.. list-table::
   :header-rows: 1

   * - east fence fill
     - fence width (um)
     - WNS by seed (ps)
     - mean (ps)
   * - 50%
     - 179
     - -48.8, -67.4, -53.1
     - -56.4
   * - 65%
     - 137
     - -36.9, -52.4, -34.7
     - -41.3
   * - 72%
     - 124
     - -11.4, -56.0, -30.0, -32.0, -28.3, -26.8
     - -30.7
   * - 75%
     - 119
     - -21.1, -36.4, -26.3, -16.7, -24.6, -33.7
     - -26.5
   * - 80%
     - 112
     - legalization fails (DPL-0036) on two seeds of three
     -

The fences are filled to 75%, which repair takes to about 80%. The higher
repair effort gave no better slack than the normal one on these seeds and is
no longer set.

Result
------

.. list-table::
   :header-rows: 1

   * - top placement
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - buffers added, net
   * - before, engine unfenced in the middle of the band
     - +43.90
     - 0
     - +23.64
     - 0.0996
     - 947
   * - after, units fenced
     - +36.13
     - 0
     - -7.66
     - 0.0980
     - 1,076

With global placement seeds 2 to 4 the fenced top reaches +25.0, +25.9 and
+45.4 ps. The engine of ``770e8f3`` placed at +22.98 ps fenced and +39.05 ps
unfenced.

The worst slack of each hop that the plan's timing budgets name:

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - lookup hop, request crossbar to the partitions
     - +90.0
     - +99.1
   * - engine hop, engine to the partitions
     - +121.5
     - +98.2
   * - return hop, partitions to the return crossbar
     - +228.6
     - +145.5
   * - sideband, west end to the return crossbar
     - +301.8
     - +132.7
   * - inside the engine
     - +43.9
     - +36.1
   * - lookup inputs to the port registers
     - +107.0
     - +196.8
   * - result registers to the result ports
     - +64.6
     - +95.1

The worst path runs inside the engine, from
``u_engine.g_port[0].u_port.previous_read_issued`` to
``u_engine.g_port[1].u_port.eng_entry[102]`` through 24 gates and 2 buffers.
Every engine run so far had its worst path start at a port's
``previous_read_issued``. On the engine before its commit it reached
``u_engine.u_kick.u_path.entry`` through 25 or 26 gates and five or six
buffers, most of them a tree that fans one control net out to the 256 entry
bits. That path is where the engine's RTL has to give if its logic grows
again.

The hold misses of up to 7.7 ps are on the lookup inputs, whose port
registers now stand at the west pins with the input's minimum delay of 0.
They are left to hold repair after the clock tree. The engine stitches into
chains of 309 and 310 flops on ``clk`` and the 217 ring flops, inside the
limit of 400.

``make check-placement-top`` holds the placed top to the unit places: the
lookup units' registers within the west 10% of the width, the ring units'
within 40 to 60%, the east units' east of the middle. It passes the fenced
layout and fails the unfenced one::

  miss: registers of u_lookup_port, u_hash_stage, u_request_xbar reach from x 41.3 to 358.9 um, outside 0.0 to 54.6 um
  miss: registers of u_ring_station, u_bridge_ring reach from x 285.2 to 350.9 um, outside 218.4 to 327.6 um
  miss: registers of u_return_xbar, u_merge, u_engine reach from x 65.7 to 472.3 um, outside 273.0 to 546.0 um

Not checked
-----------

CI takes the top only to its power grid, where ``make check-floorplan`` and
``make early`` judge it, and places it only on request. Nothing is routed,
so the band's wire count at its busiest cut is still the
plan's estimate and global-route congestion is unknown. The fenced engine
fills its fence to about 80%, which routing may find tight. The clock tree
and hold repair are not built.
