Repair of hit bits, the lookup port at a core reset and the flat timing gate
==========================================================================

Release 1.1's top was repaired for three faults in its RTL and two in its
sign-off. The top was laid out again from the repaired RTL (a new run from
synthesis, not an ECO on the release database); the partition is unchanged.
The runs below were made on this machine with 8 threads for each layout
step and sign-off run.

Faults and tests
----------------

Each fault has a run of the project's testbench that failed on the RTL
before the repair and passes after it. The three runs go to sign-off's
bench as one list run (``+test=rewrite_hit,bitmap_move,reset_request``),
since sign-off takes at most twelve runs for a design, and so they also run
at gate level in sign-off's ``gatesim``.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
     - run, before the repair
   * - a hit that lands while a ring INSTALL rewrites its key in place is
       lost
     - the ring slot loaded its snoop record with that cycle's snoop alone
       when its WRITE was granted, so a hit between the READ answers and the
       grant was in neither ``write_hit`` nor the record
     - the record is ORed across the grant; the kick path's record of r1's
       old slot is also kept until the window unit arms (no run reaches
       that case)
     - ``rewrite_hit``: 8 errors, at 64 and 65 cycles after the header at
       every ring phase
   * - a hit returned twice when a BITMAP read meets a learned insert's
       move
     - the ring BITMAP went to the bank with no regard to the bits that a
       move carries from the old slot to the new one
     - each request port holds the BITMAP back while a lock of its side
       lies in the word or a READ of the word is in its stages
     - ``bitmap_move``: 6 errors, one hit returned 2 times at 19 to 29
       cycles after the newcomer's lookup
   * - the lookup port takes a request after ``rst_n`` falls
     - ``lookup_ready`` was a register cleared through its D input by the
       asynchronously asserted synchronizer, so it was still high at the
       first edge
     - ``lookup_ready`` is the register ANDed with the synchronizer's
       output, and the handshake takes the gated value
     - ``reset_request``: 16 errors, a request taken at the first edge of
       each of 16 resets

The flat timing tables (``scripts/bank_slack_table.py``,
``scripts/cell_slack_table.py``) exited 0 on reports in which every slack was
-50 ps. Both now fail on any setup or hold figure below zero in either mode
at SS or FF, and ``make flat-timing-fails`` and ``flat-timing-eco1-fails``
hold copies with one figure at -0.01 ps that must fail.

The top's power and drop counted 0.0 mW in the eight partitions
(``top-eco1-clean-a``: 38.40 mW and 0.98%). This version of the sign-off
command counts a hardened block only by its Liberty view and
``power.macro_mw``; a ``--only power`` run on release 1.1's top rebuilt here,
with the partition's whole run named as the macro's report, still read
0.0 mW in every ``u_bank`` instance. Both top configurations now set
``power.macro_mw.hfc_bank`` to the partition's own sign-off power,
19.398 mW (``bank-repair-a``).

Layouts
-------

The repaired RTL was laid out nine times. Release 1.1's RTL rebuilt in the
same flow on this machine (``top-rebuild-1.1``) ends its ECO at +7.86 ps, so
the flow itself still closes; every repaired netlist started from a
different synthesis and placement, and the global route and ECO figures
swung by up to 200 ps between netlists that differ by a few hundred cells.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - global route (after repair)
     - ECO
   * - ``top-rebuild-1.1``
     - release 1.1
     - -65.3 ps
     - +7.86 ps
   * - ``top-repair-a``
     - bitmap hold in the ports, on every lock
     - -67.0 ps
     - -22.09 ps on ``u_bank0/req_op[0]``: port 0's ``eng_op`` decoded
       against ``eng_bank`` in the request crossbar after 400 um of wire
   * - ``top-repair-b``
     - hold in the ports on the operations', path's and window's locks
     - -167.2 ps
     - -108.6 ps after the first route; stopped
   * - ``top-repair-c``
     - hold in the ring front end on every operation in flight
     - -201.1 ps, east fence's west edge 136% full
     - -70.4 ps after the first repair; stopped
   * - ``top-repair-d``
     - hold in the ring front end on the kick's, path's and window's
       buckets
     - -299.5 ps, the same edge 134% full
     - -129.0 ps at the start; stopped
   * - ``top-repair-e``
     - a, with the ECO's main repair priced at ten times its default
     - -67.0 ps
     - -28.5 ps after the first repair; stopped, not kept
   * - ``top-repair-f``
     - d, with each bank's opcode in a register of its own
     - -82.6 ps
     - -38.8 ps after the first repair; stopped
   * - ``top-repair-g``
     - a, with each bank's opcode in a register of its own
     - -36.7 ps
     - -3.25 ps; sign-off -2.8 ps on ``eng_entry[66]`` of both ports and
       electrical ``port_buffers`` on ``rst_n``
   * - ``top-repair-h``
     - g, with the write entry selected by the write turn
     - -224.7 ps, the edge 136% full
     - the ECO route stopped with 14,649 violations
   * - ``top-repair-i``
     - g; the ECO buffers a bare reset input and delays the clock of the
       last two setup misses
     - -36.7 ps
     - +4.26 ps of setup and +8.82 ps of hold

``top-repair-g``'s last misses run from ``u_engine.dropped[6]`` through 25
levels of the kill and drop logic to ``eng_entry[66]``; the capture and launch
leaves are balanced (0.9 ps apart midway), and the 80 ps between their
arrivals on the report is the derate. The ECO now puts a BUFx2 on the
capture register's clock pin of each remaining miss down to -20 ps whose
paths out keep 35 ps of setup at SS and paths in 20 ps of hold at FF (43.6
and 117.8 ps out, 26.3 and 25.2 ps in here). ``rst_n`` reaches only its
synchronizer's clear pins beside its pin; release 1.1's layout had a
repeater there only because repair put one, and the ECO now places a BUFx2
at each reset input whose loads are not all buffers.

Sign-off
--------

The first whole sign-off of ``top-repair-i`` (``top-repair-i1``) passed 28
checks and failed two, both for reasons outside the layout::

  FAIL  levels       0 of 1 items passed, 0 s
        fail hfc_bank: build/signoff-bank/report.json says PASS, but changed since: rtl/hfc_engine.sv, rtl/hfc_engine_port.sv, rtl/hfc_request_xbar.sv, rtl/himachal_fc.sv
  FAIL  record       18 of 20 items passed, 0 s
        fail cell_area_um2: 9900.5, recorded as 9675.5 (within 194)
        fail power_mw: 194.26, recorded as 38.4 (within 0.768)

The partition was signed off again on the repaired RTL (``bank-repair-b``,
SIGNOFF PASS, 29 checks) and the top's whole run repeated with ``--record``
(``top-repair-i2``), which wrote the new figures to ``runs/signoff.csv``::

  SIGNOFF PASS himachal_fc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal ``top-repair-i1``'s. Static drop is 1.17% (8.17 mV) with
155.18 mW in the eight partitions, mutants 27 of 30 and 18 of 20 (survivors
8, 17 and 20 as in release 1.1), clock skew 40.8 ps and port skew 7.3 ps.
Flat timing of both levels (``top-flat-repair-i``) reads +4.26 ps of setup
at func SS and +7.33 ps of hold at FF, both modes meeting, and every own
check passes (scan shift through all 128 chains, the four-state reset run,
cells, pins, chains, the clock report).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``top-release-1.1``)
     - repair (``top-repair-i2``)
   * - setup at func SS
     - +7.31 ps
     - +4.29 ps
   * - hold at FF
     - +11.34 ps
     - +7.75 ps
   * - top cells after synthesis
     - 51,018
     - 51,882
   * - cell area
     - 9,675.5 um2
     - 9,900.5 um2
   * - power, partitions counted
     - 193.6 mW
     - 194.26 mW
   * - static drop, partitions counted
     - 1.18%
     - 1.17%
   * - flat timing, setup at func SS and hold at FF
     - +6.3 ps, +12.2 ps
     - +4.26 ps, +7.33 ps
   * - bench ``workload``
     - latency 11, rate 100%, 28.8 cycles, 90%, 43,628 cycles
     - the same
   * - gate-level runs
     - 20 of 20
     - 22 of 22, the repair's list run among them

Not done
--------

Engineering change 1 does not build on the repaired top. Its script finds
the CONTROL nets by their cells, and the repaired netlist's read path of
bit 2 is an AO32 load mux where the script expects an inverter
(``eco/bypass.tcl``, read data bit 2). The change's sign-off, flat timing and
hand-off views were not run on the repaired top.
