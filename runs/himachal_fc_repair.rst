Repair of hit bits, the lookup port at a core reset and the flat timing gate
============================================================================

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

Engineering change 1 on the repaired top
----------------------------------------

The change's script (``eco/bypass.tcl``) finds the ``CONTROL`` nets by their
cells. On the repaired netlist it stopped at the read path of bit 2::

  eco: _076358_ is a AO32x1_ASAP7_75t_R, where a INVx* was expected

Synthesis of the repaired RTL writes ``bridge_response[2]``'s load as an
AO32, ``(term & load) | (q & hold)``, whose term is a NAND2 of the other
commands' data and an AO32 ``(read_data_n & ...) | exec_read_n``. No net
holds the register read's bit 2 alone. The script now takes either form. On
the new one the read gate is an OA31 on that AO32's output, which also takes
``exec_read_n`` (low only while a register read loads the response), so the
other commands' loads keep their data. The changed netlist is equal to the
resynthesized patched RTL register by register (``make equivalence-eco1``).

The first whole run of the change (``top-eco1-repair-a``, commit
``3005c62``) was stopped after gatesim and the own flat timing had failed.

* Flat timing read -73.6 ps of setup at func SS from the bypass register
  through the hit gate into the learn queue
  (``u_engine.u_learn_queue.key[11][44]``). The register stood by
  ``merged_learn``, 40 um from the hit gate, and its SDFHx1 also drove the
  read gate and the next scan input: QN took 189 ps at a 264 ps slew. The
  same path from ``merged_hit`` meets with +129.6 ps. Placing the register
  between the two gates alone gave -80.7 ps, since QN still drove the far
  loads. The gates are now placed first, the register (SDFHx4) and its
  inverter (INVx3) between them, and the load cell beside them; its inputs
  arrive a cycle earlier with slack to spare. The new cells then meet with
  +41.0 ps of setup at SS and +45.1 ps of hold at FF, and the design's worst
  stays at +4.3 ps.
* Gatesim failed the change's list run from seed 2 on both netlists, and the
  RTL fails it at seed 2 too::

    BENCH ERROR tb 5225373: REFUSED after a flood longer than 16 refused reads moved by 6, expected 7
    BENCH ERROR tb 5273373: INSERTS after a flood longer than 16 refused reads moved by 1, expected 0

  Release 1.1's RTL with the change passes that seed, with other keys. Traced
  on the repaired RTL, two of the seven learned targets of
  ``bypass_refusals`` share table B bucket 0x23b. The younger operation's
  READ is killed at the locks while the older one holds the bucket, which
  is not a refusal, until the older one is dropped after its sixteenth
  refusal. The younger one then saw eight refusals before the 240-cycle
  flood ended, and was inserted. That follows the interface (an operation
  is dropped after 16 refused reads). The case now draws its targets with
  buckets that no other target uses; seeds 1 to 5 pass on the RTL.

The edit of the second run places six cells where 38 fillers stood, rewires
9 cells and touches 17 nets. The router's first pass left 191 violations
beside the new wires (50 on release 1.1's top), and their repair rerouted
144 other nets, between x = 240 and 460 um and y = 100 and 220 um, most of
them around the register and its gates. The frozen exceptions and the
``nets_rerouted`` goal follow that record (161 nets). The slack goals are
now the repaired top's sign-off figures.

The whole run ``top-eco1-repair-b`` (commit ``af28fe8``, with ``--record``)
passed 29 checks and failed only ``goals``::

  fail pending/setup_slack_ns: nothing fails under the pending row himachal_fc_eco1:goals:setup_slack_ns: remove the row
  fail pending/hold_slack_ns: nothing fails under the pending row himachal_fc_eco1:goals:hold_slack_ns: remove the row

Those rows, the row for equiv (which now proves all 9,820 registers) and
the row that said the change did not build were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - change on release 1.1 (``top-eco1-clean-a``)
     - change on the repaired top (``top-eco1-repair-b``)
   * - setup at func SS
     - +6.92 ps
     - +4.30 ps
   * - hold at FF
     - +10.65 ps
     - +8.06 ps
   * - power, partitions counted
     - 38.40 mW (partitions not counted)
     - 194.26 mW
   * - equiv
     - two registers undecided
     - passed
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - nets rerouted (frozen)
     - 60
     - 161
   * - new cells' worst setup at SS and hold at FF, flat
     - +16.0 ps, +42.1 ps
     - +41.0 ps, +45.1 ps
   * - changed scan chain
     - 98: 310 flops, not inverting
     - 103: 310 flops, not inverting

The change's own checks on this layout pass: the exceptions against the
record, the equivalence, the scan record, scan shift through all 128
chains on both clocks, the reset run, cells, pins, chains, flat timing with
the new cells' paths and the flat clock balance.

Release 1.2 from a clean checkout
---------------------------------

Release 1.2 was built by one ``make signoff`` on a clean clone and one
``make handoff`` after it. The clone was taken at ``af28fe8`` and advanced
to ``53172e8`` while the top was being signed off, before the change's stage
began; the commits between them change the pending list, the change's
recorded figures and the hand-off manifest, which no stage of the partition
or the top reads. ``make handoff`` and ``make view-context
view-context-eco1`` ran at ``53172e8``. The whole ``make signoff`` took 2 h 52
min with 8 threads a step, beside other runs::

  SIGNOFF PASS hfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS himachal_fc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS himachal_fc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: top 0, its own checks 0, change 1 0, its own checks 0

The partition's, the top's and the changed top's DEFs are byte for byte
those of the working build (``top-repair-i``, ``top-eco1-repair-b``), and
every sign-off figure of the partition and the top equals that of
``bank-repair-b`` and ``top-repair-i2`` (only the simulator's time differs).
The hand-off (46 files) differs from the working build's only in the time
stamps of the GDS and SPEF headers, and the timing through the views
(``top-views-1.2``, ``top-eco1-views-1.2``) equals the working build's
figure for figure.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``bank-release-1.2``
     - partition whole sign-off
     - SIGNOFF PASS, 29 checks
   * - ``top-release-1.2``
     - top whole sign-off
     - SIGNOFF PASS, 30 checks; +4.29 ps setup at func SS, +7.75 ps hold at
       FF, 194.26 mW, 1.17% drop
   * - ``top-flat-1.2``, ``top-checks-1.2``
     - flat timing, flat clock, own checks
     - +4.26 ps setup, +7.33 ps hold at FF; balance +1.4 ps at SS, -1.8 ps
       at FF; all own checks pass
   * - ``top-eco1-release-1.2``
     - changed top whole sign-off
     - SIGNOFF PASS, 31 checks; +4.30 ps setup, +8.06 ps hold at FF
   * - ``top-eco1-flat-1.2``, ``top-eco1-checks-1.2``
     - the change's flat timing and own checks
     - +4.27 ps setup, +7.23 ps hold at FF; new cells +41.0 and +45.1 ps;
       all own checks pass
   * - ``top-views-1.2``, ``top-eco1-views-1.2``
     - the views, timed against flat timing
     - core outputs -5.37 ps (-5.02 ps with the change) of hold at FF
       through the Liberty view, +17.70 ps flat (pending row
       ``top_view_output_margin``)

CI (``bash .ci/run``) passed on a clean clone of ``11ebb4c`` with an empty
home folder: 11 steps passed, 0 failed, in 20 minutes beside the release run.
