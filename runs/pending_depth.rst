Pending-write buffer depth
==========================

The partition was synthesized at five buffer depths with the committed
synthesis script (``make synth-bank`` on a scratch copy of the RTL with
``PENDING_DEPTH`` changed), to set the depth that brings the partition
nearest its planned 20,000 cells. Counts are the synthesized netlist's, with
flops mapped to plain DFFHQN before the scan swap.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - cell area (um2)
     - flops per chain (12 chains)
     - synthesis WNS (ps)
   * - 4
     - 16,952
     - 3,737
     - 7,930
     - 312
     - -44.9
   * - 8
     - 19,344
     - 4,309
     - 8,395
     - 360
     - -22.6
   * - 9
     - 20,071
     - 4,452
     - 8,495
     - 371
     - -44.2
   * - 10
     - 20,846
     - 4,595
     - 8,629
     - 383
     - -47.4
   * - 16
     - 25,501
     - 5,453
     - 9,310
     - 455
     - -17.3

Each entry costs about 730 cells. Depth 9 comes nearest 20,000 cells
(+71), so ``PENDING_DEPTH`` is set to 9. Depth 16 would also break the
400-flop chain limit with 12 chains. The synthesis WNS figures are the
synthesis tool's own estimate without placement and do not follow the depth.
