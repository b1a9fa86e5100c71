Top own checks
==============

The routed top ``himachal_fc``, with the routed partition ``hfc_bank`` in all
eight banks, is checked by the targets of ``flow/himachal_fc/checks.mk``: two
simulations of the routed netlists and three checks of the layout. The
simulations run the top's ``final.v`` with the partition's ``final.v`` and the
kit's cell models in four states, without timing. The layout checks read the
DEF, LEF, netlists and ``scan_chains.tsv`` of both levels.

The runs are of 20 December 2026 at 20:45 UTC, on the top layout whose final
stage ended at 18:47 UTC from the flow at commit ``1b7bf3a``, and on the
partition layout of 16:28 UTC. The top's synthesis inputs are unchanged at
the commit that adds this record. The layout was being changed elsewhere at
the time, so the targets were run with the routed files taken as they stood::

   make -o build/himachal_fc/final.odb -o build/hfc_bank/final.odb \
     -o build/hfc_bank/final/hfc_bank.lef top-checks top-checks-fails

Without ``-o`` the targets first bring both layouts up to date through their
own targets. ``make top-checks-copy`` copies the current layouts to
``build/topchecks/layout``, and ``TOP_CHECKED`` and ``BANK_CHECKED`` point the
checks at such a copy.

Release run
-----------

``make signoff`` ran the same targets on the layouts that it built from a
clean checkout of ``684ad04`` (release run ``top-release-8``), after the
whole sign-off of both levels. Every check passed:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``sim-top-scan``
     - all 128 chains shift 64 bits through with their recorded length and
       inversion (371 flops in each bank chain, 309 and 310 in the top's
       ``clk`` chains, 217 in the ``ring_clk`` chain), in 435 ``clk`` and 281
       ``ring_clk`` cycles
   * - ``sim-top-reset``
     - every control output known after reset, ``lookup_ready`` rises 266
       cycles after ``rst_n``, the ring outputs are known from the first ring
       cycle after ``ring_rst_n`` rises
   * - ``check-top-cells``
     - SLVT 0% of 68,221 cells (limit 35%), 31.8% LVT, 20.9% of the rows'
       area used (no target)
   * - ``check-pins``
     - 137 west, 32 east and 293 north pins on their edges, 833 pins of each
       partition on its south edge (417 on M3, 416 on M5)
   * - ``check-chains``
     - chains of both netlists match the stitch records, longest 371 flops,
       one clock each, no chain ending on a synchronizer's first stage, and
       only the four reset-synchronizer flops outside the chains

The bad-input targets were not run again in the release run.

Results
-------

Every check passes on this layout, and each was seen to fail on the bad inputs
of its ``-fails`` target, for the reason that the bad input was made for.
Times are wall-clock seconds of the whole make target, with at most 4
simulator threads.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time (s)
     - bad inputs that fail
     - time (s)
   * - ``sim-top-scan``
     - all 128 chains shift 64 bits through with their recorded length and
       inversion, 127 on ``clk`` and one on ``ring_clk``
     - 2.0
     - one scan input tied low, and the ring chain shifted by ``clk``
     - 3.8
   * - ``sim-top-reset``
     - every control output known after reset, ``lookup_ready`` rises 266
       cycles after ``rst_n``
     - 1.5
     - ``rst_n`` and ``ring_rst_n`` each tied high
     - 2.7
   * - ``check-top-cells``
     - SLVT 0% of 70,185 cells (limit 35%), 20.7% of the rows' area used
     - 6.2
     - every cell in SLVT
     - 7.1
   * - ``check-pins``
     - 137 west, 32 east and 293 north pins on their edges, 833 partition
       pins on the band's edge
     - 0.7
     - a lookup pin on the east edge, bank 5 unmirrored, a partition pin on
       the partition's north edge
     - 4.7
   * - ``check-chains``
     - 128 chains of at most 371 flops, one clock each, none ending on a
       synchronizer's first stage
     - 4.2
     - chain 97 fed from chain 96 (618 flops), a ``clk`` flop on
       ``ring_clk``, chain 127 ending on a first stage
     - 15.0

Scan shift
----------

``scan_en`` is held high, which is all that the shift-mode constraints set.
The resets are held inactive, because the four reset synchronizer flops are
not scanned and no scanned flop has an asynchronous reset. ``clk`` runs at
10 ns and ``ring_clk`` at 13 ns rather than the 10 ns of the shift-mode
constraints, so that a chain shifted by the other clock drops or repeats bits
and fails. Each clock shifts its own chains for the longest of them plus 64
cycles, with random bits on ``scan_in``, and ``scan_out`` must return them
after exactly the recorded length. Every scan flop drives the next scan input
from its QN, so a chain of odd length inverts::

   chain 95: 371 flops on clk, inverting, 64 bits shifted through
   chain 126: 310 flops on clk, not inverting, 64 bits shifted through
   chain 127: 217 flops on ring_clk, inverting, 64 bits shifted through
   scan shift: 435 clk cycles, 281 ring_clk cycles

On a failure the testbench searches for the length and inversion that the
chain does show. With the ring chain declared on ``clk`` it reports that no
length fits.

Reset
-----

All flops start unknown. ``rst_n`` falls a quarter cycle after an edge, since
its assertion is asynchronous, and is held low for 16 cycles. ``ring_rst_n``
is held low for 4 ring cycles. ``lookup_ready`` must be low from the first
edge after ``rst_n`` falls, as the Himachal-FC interface requires in section
Lookup timing. After the release, ``lookup_ready``, ``result_valid``,
``result_hit``, ``result_learn`` and ``result_error`` must be known at every
``clk`` cycle, and ``ring_out_valid`` and ``ring_out_data`` at every ring
cycle from the end of the ring reset, with ``ring_out_valid`` low. The run
lasts 320 cycles, long enough for the table clear, and ``lookup_ready`` must
rise within it::

   reset: lookup_ready rises 266 cycles after rst_n rises
   reset: ring outputs known from ring cycle 1 after ring_rst_n rises
   reset: result_action and result_tag known after reset
   reset: every control output is known after reset

``result_action`` and ``result_tag`` are data, qualified by
``result_valid``, and are only reported.

Cells and pins
--------------

The top has no utilization target. Its rows lie only in the band and in the
strips along the north and south edges, so its utilization is given over the
rows' area, with standard cells and taps and without fill. The SLVT limit
applies to the top's own cells, as the partition's own check covers its
cells.

Top pins must touch exactly the edge that their port's row of the interface
table gives (lookup ports, ``clk`` and ``rst_n`` west, result ports east, the
ring and scan ports north). West and east pins must lie within the band
(y 139.32 to 224.64 um), and north pins must be on M7, as the Himachal-FC
design plan describes in section Floorplan. Banks 0 to 3 must stand in one
row placed N and banks 4 to 7 in one row placed FS, each row numbered from the
west. Every signal pin of the partition, in its DEF and in its LEF, must be on
M3 or M5 and touch its south edge, which both placements turn to the band.

Chains
------

The chain check follows each chain back from ``scan_out`` through buffers,
inverters and the partitions' own chains to ``scan_in``, so its figures come
from the netlists and not from the stitch's record, which they must match
flop for flop at both ends. Each flop's clock and scan enable are traced to
the ports. The synchronizer first stages are found by their name
``first_stage``, and the check fails if none is found. The three bridge
synchronizers are scanned, and their first stages sit inside chains, not at
their ends:

.. list-table::
   :header-rows: 1

   * - first stage
     - chain
     - position
   * - ``u_bridge_core.u_request_sync``
     - 97
     - 227 of 309
   * - ``u_bridge_ring.u_ready_sync``
     - 127
     - 60 of 217
   * - ``u_bridge_ring.u_acknowledge_sync``
     - 127
     - 173 of 217

The four reset synchronizer flops are the only flops outside the chains. The
chains hold 45,415 flops: 96 partition chains of 371, 28 top chains of 309
and 3 of 310 on ``clk``, and the ring chain of 217.

Not checked
-----------

The simulations have no timing, so shift-mode hold is left to the sign-off
timing. No capture cycle is simulated. The reset run sends no lookup and no
ring frame, and does not time the end of the ring reset. The pin check does
not follow the top's wires to the partition pins.
