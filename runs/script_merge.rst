Shared layout scripts of both levels
====================================

The partition ``hfc_bank`` and the top ``himachal_fc`` run the same back-end
steps after placement: both timing corners in one session, the constraints
read again once the clock tree is in, repair at both corners, the same
reports, and fill with the same cells. These steps now stand once in
``flow/common`` and in ``scripts/clock_session.tcl``, and each level keeps
only what differs. The merge is commits ``138c7b3``, ``86c6e03``, ``5edb00d``
and ``a78f34e`` on top of ``5a8e85d``. It must change no result, so every
layout stage whose script changed was built again and compared with the
results made before the merge.

Shared files
------------

.. list-table::
   :header-rows: 1

   * - shared file
     - takes the place of
     - read by
   * - ``flow/common/corners.tcl``
     - ``corners.tcl`` of both levels
     - every back-end stage of both levels; ``flow/himachal_fc/corners.tcl``
       is left as one ``source`` line for the top's ``eco.tcl``
   * - ``flow/common/post_cts.tcl``
     - the constraints, ``scan_en`` timing, propagated clocks, routing layers
       and ``set_dont_use`` after the tree, and the repair and report lists
       (``repair_corners``, ``report_stage``)
     - ``cts``, ``grt`` and ``eco`` of the partition, ``cts`` and ``grt`` of
       the top, and the partition's ``drt``
   * - ``flow/common/cts_repair.tcl``
     - the repair, detailed placement and reports at the end of both
       ``cts.tcl``
     - ``cts`` of both levels
   * - ``flow/common/eco.tcl``
     - the partition's ``extract`` proc and its single detailed route
     - the partition's ``eco``
   * - ``flow/common/final.tcl``
     - ``final.tcl`` of both levels
     - ``final`` of both levels
   * - ``flow/common/place_results.tcl``
     - the checks, reports and database writes at the end of both
       ``place.tcl``
     - ``place`` of both levels
   * - ``scripts/clock_session.tcl``
     - the reading of layout, constraints and parasitics, ``midway`` and the
       figure writer of both clock reports
     - ``check-bank-clock`` and ``check-top-clock``

The part that differs between the levels moved to
``flow/hfc_bank/scan_enable.tcl`` (``scan_en`` from the mean clock arrival)
and to the environment (``DESIGN_NAME``, ``MAX_ROUTING_LAYER``).

Kept apart
----------

``duplicates --most 60`` still lists these rows between the two levels'
scripts:

.. list-table::
   :header-rows: 1

   * - row
     - places
     - reason
   * - D3, D48
     - ``flow/common/eco.tcl`` and ``post_cts.tcl`` against
       ``flow/himachal_fc/eco.tcl``
     - the top's ECO script is being changed on its own, so it keeps its own
       ``route`` and ``extract`` procs and report list until it can source
       the shared files
   * - D16
     - global route adjustment in both ``grt.tcl``
     - the values are the same, but each level set them for an overflow of
       its own (below the SRAM columns in the partition, at the east fence's
       west edge in the top), so either can be changed alone
   * - D7, D8, D45
     - ``scripts/bank_*_tb.sv`` against ``scripts/top_*_tb.sv``
     - other ports, one clock against two, and other checks; each testbench
       says so above its instance
   * - D50
     - both ``floorplan.tcl``
     - alike in shape only, since each reads its own netlist and constraints
       and derives its own core size

The top's ``drt.tcl`` also stays apart from the partition's, because the
router routes the clock nets differently when the constraints are read. A
trial route of the partition without them gave 229,755 um of wire and 283,260
vias against 230,229 um and 289,086 with them, and the top's layout was
routed without them.

The other rows of the list lie inside one level (D19, D30 to D32, D49, D51)
or in the RTL, the testbench and the Python checks, and were not part of this
merge.

Rebuilt stages
--------------

Each stage in question was run again with its stamp removed, in flow order,
in a build folder of its own: the partition from ``place`` through the views
(34 s), then the top from ``place`` through ``route`` (3 minutes), at
``a78f34e`` on 21 December 2026. Every database and file was compared byte
for byte with the results made before the merge, and the figures in the logs
were compared in the order they were printed. Slacks and TNS are in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - files compared
     - reference figures
     - rebuilt figures
     - result
   * - partition ``place``
     - ``place.odb``, ``place.def``, ``place.v``, ``scan_chains.tsv``
     - setup 47.19, hold 14.96, TNS 0, 9,226 um² (55%), 25,007 components
     - the same
     - identical
   * - partition ``cts``
     - ``cts.odb``
     - setup 43.80, hold 9.99, TNS 0, 9,313 um²
     - the same
     - identical
   * - partition ``grt``
     - ``grt.odb``
     - setup 24.81, hold 10.02, TNS 0, 9,343 um²
     - the same
     - identical
   * - partition ``route``
     - ``route.odb``
     - 230,229 um, 289,086 vias, 0 violations
     - the same
     - identical
   * - partition ``eco``
     - ``eco.odb``, ``route.spef``, ``eco.spef``
     - setup 46.55, hold 13.24, TNS 0, 9,367 um², 230,684 um, 290,401 vias,
       0 violations
     - the same
     - identical
   * - partition ``final``
     - ``final.odb``, ``final.def``, ``final.v``
     - 9,367 um² (56%), 254,660 cells with fill
     - the same
     - identical
   * - partition views
     - ``hfc_bank.lef``, Liberty, SPEF and SDC of SS, TT and FF
     - no figures in the logs
     - no figures in the logs
     - identical
   * - top ``place``
     - ``place.odb``, ``place.def``, ``place.v``, ``scan_chains.tsv``
     - setup 23.56, hold -7.77, TNS 0, 143,624 um² (72%), 64,939 components
     - the same
     - identical
   * - top ``cts``
     - ``cts.odb``
     - setup 0.15, hold 10.14, TNS 0, 143,843 um²
     - the same
     - identical
   * - top ``grt``
     - ``grt.odb``, both congestion reports
     - setup -57.47, hold 0.20, TNS -6,325.80, 144,770 um²
     - the same
     - identical
   * - top ``route``
     - ``route.odb``
     - 1,395,896 um, 987,722 vias, 0 violations
     - the same
     - identical

Apart from run times and memory, the logs differ in three places. The top's
``cts.log`` now also holds ``report_clock_latency``, which only the partition
printed before. The partition's ``eco.log`` adds ``eco route call 0: 0
violations``, and its ``final.log`` adds ``final: 0 nets renamed`` and the
extraction of the new ``final.spef``.

Own checks
----------

The checks were run through their make targets after the rebuild. The top's
targets ran with ``-o build/himachal_fc/final.odb`` on the top's final layout
made before the merge, since its ECO and final stages are not rebuilt here.
The outputs of a ``-fails`` target were compared with the same commands run
on the same inputs with the scripts of ``5a8e85d``.

.. list-table::
   :header-rows: 1

   * - target
     - reference
     - after the merge
     - result
   * - ``check-bank-clock``
     - PASS; insertion 221.8, 157.9 and 122.0 ps, skew 12.1, 9.9 and 11.8 ps
       at SS, TT and FF over 4,452 registers
     - the same
     - ``clock_*.tsv`` identical
   * - ``check-bank-clock-fails``
     - fails on the placed layout (SS insertion 5,590.6 ps, over 300 ps)
     - the same
     - ``clock_*.tsv`` identical
   * - ``check-top-clock``
     - exits 1 at SS: a port register 41.93 ps from the mean, over 30 ps
     - the same
     - ``clock_SS.tsv`` (24 figures) identical
   * - ``check-top-clock-fails``
     - fails with no insertion delay in the partition's figures
     - the same
     - log identical
   * - ``sim-bank-scan``, ``sim-bank-reset``
     - all 12 chains shift through, every control output known from the
       second edge in reset on
     - the same
     - logs identical
   * - ``sim-top-scan``, ``sim-top-reset``
     - all 128 chains pass, every control output known after reset
     - the same
     - logs identical
   * - ``sim-bank-scan-fails``, ``sim-bank-reset-fails``,
       ``sim-top-scan-fails``, ``sim-top-reset-fails``
     - every bad netlist fails for its reason
     - the same
     - logs identical but for the testbench line numbers in the error lines,
       two higher after the added comments

The port-register miss of ``check-top-clock`` is known and still open. The
target stops at SS, so TT and FF are not reported, before or after the merge.

Not rerun or not compared
-------------------------

* The top's ``eco``, ``final`` and GDS were not run, because the top's ECO is
  being changed elsewhere. Their stamps no longer match
  (``flow/himachal_fc/corners.tcl`` changed and ``final.tcl`` moved to
  ``flow/common``), so the next build of the top runs both stages again.
* The partition's GDS was not made again. It is written from ``final.def``,
  which is identical.
* The partition's ECO now routes through the shared ``route`` proc. When the
  first router call leaves violations, it rips up the nets that the router
  names and calls it up to three more times, and the stage stops with an
  error if any violation is left. Before the merge the stage wrote its
  database after one call, whatever the count. On this layout the first call
  ends with none, so that branch was not exercised.
* The partition's final stage now also deletes placement blockages (it has
  none), renames nets named like an instance (none) and writes
  ``final.spef``, which no target of the partition reads.

Timing views
------------

The top's view script, written for the hand-off, repeated the partition's
but for the design's name. Both levels now write their views with
``flow/common/views.tcl``, which takes the name from the session's
environment. The merged script was run on the release layouts of
``d134a69`` in a scratch folder, for the partition at SS and the top at FF,
and compared with the release's views:

.. list-table::
   :header-rows: 1

   * - view
     - compared with the release
   * - ``hfc_bank_SS.lib``, ``hfc_bank.lef``, ``hfc_bank_SS.sdc``
     - identical
   * - ``himachal_fc_FF.lib``, ``himachal_fc_FF.sdc``
     - identical
   * - ``hfc_bank_SS.spef``
     - identical but for the date line

The other corners were not rerun; they differ from these only in the
libraries that the session reads.
