Integration notes
=================

Himachal-FC is delivered as one hard block, ``himachal_fc``, built from eight
copies of the hardened bank partition ``hfc_bank``. This document lists what
a chip integration team takes from the repository and what it must provide
around the block. The ports and their protocols are specified in the
Himachal-FC interface document, and the floorplan and budgets in the
Himachal-FC design plan.

Hand-off views
--------------

Every view is built by ``make`` from the committed sources into ``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
   * - partition netlist, routed
     - ``final-bank``
     - ``build/hfc_bank/final.v``
   * - partition layout
     - ``gds-bank``
     - ``build/hfc_bank/final/hfc_bank.gds``
   * - partition abstract
     - ``views-bank``
     - ``build/hfc_bank/final/hfc_bank.lef``
   * - partition timing views, one session a corner
     - ``views-bank``
     - ``build/hfc_bank/final/hfc_bank_{SS,TT,FF}.lib``
   * - partition parasitics
     - ``final-bank``
     - ``build/hfc_bank/route.spef``
   * - constraints by level and mode
     - committed
     - ``constraints/{hfc_bank,himachal_fc}_{func,shift}.sdc``

The top's routed netlist, layout and parasitics are not built yet; see the
README for the state of each level.

Partition pins
--------------

Every partition pin lies on the edge that faces the band, on M3 and M5, in
one order. North-row banks are placed R0 and south-row banks MX, so the same
pin order serves all eight placements, and the west-to-east order is the same
in both rows. Supply pins are on M6. Every partition port is registered next
to its pin, and its budget (600 ps outside the partition on either side of
the clock, counted from the mean clock arrival at the port registers) is
the same for all eight placements. The budgets are listed in the partition's
sign-off configuration.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``rst_n`` enter at the west end of the band, and
``ring_clk`` (250 MHz) and ``ring_rst_n`` on the north edge. The two clocks
are asynchronous, and every crossing is inside the block. Both resets are
asserted asynchronously and released synchronously inside the block, so
they need no timing relation to their clocks. The block's input and output
budgets count from the mean clock arrival at its port registers.

The lookup ports have 580 ps outside the block, the ring ports 1.6 ns, and
the scan ports 4 ns of the 10 ns shift period. Drivers of ``BUFx2`` strength
and loads of 3 fF are assumed at every port.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The block
has 128 chains: chain ``12 * b + c`` is chain ``c`` of bank ``b`` and chains
96 to 127 hold the top's own flops. No chain holds more than 400 flops or
mixes clocks. The ASAP7 scan flop has only an inverted output, so a chain
inverts the data at every stage; the pattern generator must allow for it.

Power
-----

The top's supply mesh is on M8 and M9 and is fed from bump points, each rail
on a 100 um grid. The static drop is shared as 1.0% inside a partition and
2.0% at the top. Each SRAM is taken at 2.0 mW, which is an estimate on the
SRAM's abstract model.
