Change 1 own checks
===================

Engineering change 1, the lookup bypass, edits the routed and filled top of
release 1.1 (``eco/bypass.tcl``): one scan flop ``u_config.bypass$_SDFFE_PP0P_``
and five gates (``bypass_inverter``, ``bypass_load``, ``bypass_hit_gate``,
``bypass_learn_gate``, ``bypass_read_gate``), the flop stitched into the top's
scan chain after ``u_merge.merged_learn$_DFF_P_``. The targets of
``eco/checks.mk`` check the changed top in ``build/himachal_fc_eco1`` with the
release 1.1 partition in all eight banks.

The runs are of 22 December 2026 between 05:42 and 06:15 UTC. The changed
layout was built by ``make eco1 final-eco1`` from release 1.1's
``final.odb`` at commit ``c90cd83``, and its open-extractor SPEF by the rule
in ``eco/eco.mk``. The stamps of every stage of both release layouts compare
equal to the files they record, but the release build is read-only here, so
every target was run with the release layouts taken as they stood::

   make -o build/himachal_fc/final.odb -o build/hfc_bank/final.odb \
     -o build/himachal_fc/flat/hfc_bank.spef TARGET

Without the third ``-o``, make extracts the partition's flat SPEF again, as a
checkout leaves ``scripts/extract_layout.tcl`` newer than the release's SPEF.
``eco1-checks`` passes ``-o`` for the partition's layout to its sub-make
itself.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - wall time
   * - ``check-scan-record``
     - traces chains 96 to 127 through the release netlist
       (``scripts/scan_chains.py``) and compares the result with
       ``build/himachal_fc/scan_chains.tsv``
     - 7 s
   * - ``scan-record-eco1``
     - writes ``build/himachal_fc_eco1/scan_chains.tsv`` from the changed
       netlist and lists the chains that differ from release 1.1's record
     - 11 s
   * - ``scan-table-eco1``
     - writes ``build/handoff/himachal_fc_eco1/himachal_fc_scan_chains.tsv``
       (``scripts/scan_table.py``) and holds it to the records
     - 7 s
   * - ``eco1-checks``
     - the top clock report on the changed DEF and the router's SPEF, then
       ``sim-top-scan``, ``sim-top-reset``, ``check-top-cells``,
       ``check-pins`` and ``check-chains`` with ``TOP_CHECKED`` set to the
       changed top
     - 695 s, of which about 650 s for the clock report
   * - ``flat-timing-eco1``
     - flat timing of both levels in both modes at SS and FF, the bank table
       ``runs/himachal_fc_eco1_bank_slack.rst`` and the new cells' table
       ``runs/himachal_fc_eco1_cell_slack.rst``
     - 83 s
   * - ``flat-clock-eco1``
     - flat clock balance at SS and FF, the new flop traced
     - 68 s

Stitch record
-------------

Traced through release 1.1's ``final.v``, the record equals the stitch's
``scan_chains.tsv`` byte for byte. On the changed top, one chain differs:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.1
     - changed top
   * - 98 (``clk``)
     - 309 flops, inverting
     - 310 flops, not inverting

The chain runs from ``u_return_xbar.chain_a_bucket[246]$_DFF_P_`` to
``u_return_xbar.chain_a_bucket[119]$_DFF_P_`` on both layouts. The hand-off
table holds 128 chains, 124 of them inverting; chains 98, 106, 116 and 126,
of 310 flops each, are the even ones. Release 1.1's records give 125
inverting chains.

Top checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - changed top
     - release 1.1, same run
   * - ``sim-top-scan``
     - all 128 chains pass, 64 bits each, in 435 ``clk`` and 281
       ``ring_clk`` cycles; chain 98 shifts as 310 flops, not inverting
     - all 128 pass; chain 98 as 309 flops, inverting
   * - ``sim-top-reset``
     - every control output known after reset, ``lookup_ready`` 266 cycles
       after ``rst_n``
     - the same
   * - ``check-top-cells``
     - 67,205 cells, SLVT 0% (limit 35%), 20.5% of the rows used
     - 67,199 cells, the same shares
   * - ``check-pins``
     - 137 west, 32 east, 293 north pins; 833 partition pins on M3 and M5
     - the same
   * - ``check-chains``
     - 128 chains, 45,416 flops, longest 371; four reset-synchronizer flops
       outside the chains
     - 45,415 flops, otherwise the same

Clock report of the changed top, against release 1.1's
``build/himachal_fc/final/clock_*.tsv``: 9,585 ``clk`` registers (9,584);
mean insertion 552.2, 393.7 and 303.9 ps at SS, TT and FF, skew 20.3, 13.3
and 12.6 ps, balance against the partitions' registers +2.2, -0.1 and
-1.9 ps, port registers within 8.0, 3.5 and 3.6 ps of their mean. Every
figure is within 0.02 ps of release 1.1's; all three corners pass.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - release 1.1 setup, hold (ps)
   * - func SS
     - +6.27
     - +26.73
     - +6.27, +26.73
   * - func FF
     - +138.90
     - +12.31
     - +138.80, +12.22
   * - shift SS
     - +508.75
     - +26.73
     - +508.75, +26.73
   * - shift FF
     - +706.15
     - +12.31
     - +706.15, +12.22

The worst setup is still bank 4's request path at func SS. Every bank figure
lies within 0.15 ps of release 1.1's (``runs/himachal_fc_bank_slack.rst``);
the router's repair moved 36 nets next to the new wires.

The new cells' worst paths at func SS and FF
(``runs/himachal_fc_eco1_cell_slack.rst``):

.. list-table::
   :header-rows: 1

   * - cell
     - paths
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - worst setup path
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - from CLK
     - +16.0
     - +103.0
     - +424.6
     - +42.1
     - to ``u_engine.u_learn_queue.action[13][7]``
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - to D
     - +236.0
     - +139.4
     - +543.4
     - +56.8
     - from ``u_bridge_core.argument[4]``
   * - ``bypass_inverter``
     - through
     - +16.0
     - +239.3
     - +424.6
     - +97.7
     - the bypass flop to the learn queue
   * - ``bypass_load``
     - through
     - +236.0
     - +139.4
     - +543.4
     - +56.8
     - ``u_bridge_core.argument[4]`` to the bypass flop
   * - ``bypass_hit_gate``
     - through
     - +16.0
     - +172.0
     - +431.0
     - +79.8
     - the bypass flop to the learn queue
   * - ``bypass_learn_gate``
     - through
     - +17.2
     - +250.4
     - +424.6
     - +134.4
     - the bypass flop to the learn queue
   * - ``bypass_read_gate``
     - through
     - +166.1
     - +147.5
     - +510.4
     - +62.9
     - ``u_bridge_core.argument[4]`` to ``bridge_response[2]``

The flop's worst hold from CLK, +42.1 ps at FF, is its scan output into
``u_config.learn_enable$_SDFFE_PP1P_``'s SI. ``flat_timing.tcl`` without
``CELLS``, run on the release layouts with its reports written elsewhere,
gives release 1.1's four reports byte for byte.

Flat clock balance: the top's registers lie 0.6 ps from the partitions' at
SS and -3.0 ps at FF, port registers within 7.4 and 3.7 ps of their mean;
both corners pass. The new flop's clock arrives at 551.7 ps at SS and
307.8 ps at FF (midway), on ``merged_learn``'s leaf net. Against release
1.1's ``build/himachal_fc/flat/clock_*.tsv`` the figures differ by at most
0.1 ps, except the FF output hold path, ``lookup_ready`` in both: +18.3 ps
with a credit of -24.1 ps, where release 1.1 reads +14.9 ps and -20.9 ps.
The cause of that difference was not traced.

Bad inputs
----------

Each bad-input target failed on its copy for the reason it names, in 7, 5,
8 and 61 s:

.. list-table::
   :header-rows: 1

   * - target
     - copy
     - failure
   * - ``check-scan-record-fails``
     - release netlist, first scan input tied low
     - chain 98 cannot be traced past ``return_a_action[4]``
   * - ``scan-table-eco1-fails``
     - table with chain 2 one flop longer
     - ``MISS chain 2: length 372, the records give 371``
   * - ``flat-timing-eco1-fails``
     - ``CELLS=bypass_missing_gate``; a report without
       ``bypass_read_gate``'s rows
     - the run stops before the parasitics are read; the cell table misses
       two figures
   * - ``eco1-checks-fails``
     - the release's bad copies, made from the changed top
     - the cut chain 98, the ring chain on ``clk``, both resets tied off,
       all cells SLVT, three moved pins, a chain over 400 flops, a chain on
       two clocks, a chain ending on a first stage, and the clock report
       without the partition's insertion delay

``check-chains-fails`` passed its two-clock copy on the first run, on the
changed top and on release 1.1 alike: the copy was the netlist unchanged,
as the leaf nets have been named ``clknet_leaf_N_clock_branchN_N`` since
release 1.1's clock trunk. With the copy taking any ``clk`` leaf, both tops
fail on chain 98 with flops on ``clk`` and ``ring_clk``.

Not run
-------

Sign-off of the changed top, ``gds-eco1``, ``views-eco1``, the equivalence
of the changed netlist with the patched RTL and the flat runs of release 1.1
(whose reports in ``build/himachal_fc/flat`` are compared above) were not
run. The hand-off table of release 1.1's top was not written.
