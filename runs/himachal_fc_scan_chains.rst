Top scan chains overflow
========================

The engine as it stands in the working tree brings the top to 67,461 cells
and 12,715 flops. Placement stopped at the scan stitch::

  Error: place.tcl, 21 scan stitch: 12494 flops on clk do not fit 31 chains of 400

The top owns chains 96 to 127. One chain holds only the 217 ring flops,
because a chain has one clock, so the other 31 chains carry at most 12,400
flops on ``clk``. The engine needs 94 flops fewer, or the top more chains,
which changes the scan ports of the interface. The flow stops rather than
build a chain over 400 flops.

.. list-table::
   :header-rows: 1

   * - top synthesis
     - cells
     - flops
     - flops on clk
     - largest clk chain
   * - engine of the first placement
     - 58,685
     - 11,353
     - 11,132
     - 360
   * - engine in the working tree
     - 67,461
     - 12,715
     - 12,494
     - 404, over the limit

The same netlist also misses the clock by 149 ps in the synthesis estimate,
again inside the engine, so its logic depth has to come down in the RTL.

The partition at its depth of 9 pending entries holds 4,452 flops in chains
of 371, with 348 flops of room.

The top placement of the previous engine reached -54.2 ps with the normal
repair effort and -44.8 ps with ``set_effort high``, which the top's
placement script now sets.
