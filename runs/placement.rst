Placement of both levels
========================

Both levels were placed at the slow corner with the functional constraints,
the partition first (``make place-bank``), then the top with the partition's
placed view (``make place-top``). Clocks are ideal, since no tree is built
yet, and nothing is routed, so no DRC count exists.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - utilization
   * - ``hfc_bank``
     - +74.5
     - 0
     - -10.6
     - 0.100
     - 55.1%
   * - ``himachal_fc``
     - -12.7
     - -101.2
     - +11.7
     - 0.099
     -

Both are inside the placement target of -44 ps. The partition's worst paths
end at the compare registers (``found_broken_t2[1]``, ``found_match_t2[2]``).
The top's worst paths run inside the engine, from
``u_engine.g_port[1].u_port.previous_read_issued`` to
``u_engine.u_kick.buffer[1][1][27]`` and its neighbours. The partition's hold
misses of up to 10.6 ps are left to hold repair after the clock tree.

Scan ports of the top
---------------------

The first top placement (with a stand-in engine) missed by 156 ps on scan
ports::

  scan_out[81] (output)    283.80  440.13  -156.33 (VIOLATED)
  u_lookup_port.port_tag[5]$_DFF_P_/SI    791.19  924.78  -133.59 (VIOLATED)

A bank chain passes straight through the top from a north-edge pin to the
partition's band-side pin. With 580 ps outside the top and 600 ps outside
the partition, both budgets cannot hold on the same wire. In functional mode
``scan_en`` is low, so the flops ignore SI and the scan outputs have no
function. The functional constraints of the top now cut paths from
``scan_in`` and to ``scan_out``, and the shift mode times them with 4 ns on
either side. The chains were also changed to start and end at the flops
nearest their pins.

.. list-table::
   :header-rows: 1

   * - top placement
     - WNS (ps)
     - worst endpoint
   * - before, stand-in engine
     - -156.3
     - ``scan_out[81]``
   * - after, stand-in engine
     - +63.6
     - ``result_error``
   * - after, real engine
     - -12.7
     - ``u_engine.u_kick.buffer[1][1][27]``

Not checked yet
---------------

The top places the engine in the middle of the band rather than at its east
end, because nothing holds it there. Clock tree, hold repair, routing and the
abstract view after the tree are the next steps. The partition's view is
written from its placement, so its clock-to-output and setup arcs carry ideal
clocks.

Constraints before routing
--------------------------

``signoff run --early`` passed lock, placement (taps), constrained, exceptions
and sdc on both placed DEFs, with the verdict SIGNOFF PARTIAL::

  hfc_bank:    timed_endpoints=19462 exceptions=2 excepted_endpoints=0
  himachal_fc: timed_endpoints=49734 exceptions=20 excepted_endpoints=892
