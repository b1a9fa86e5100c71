Engineering change 1
====================

Engineering change 1 adds the lookup bypass (``CONTROL`` bit 2) to the routed,
filled top of release 1.1 (plan, Engineering change 1: lookup bypass). The
runs below were made on the release 1.1 build of ``90b10c8``, with the
change's scripts of the commits named. Each trial rebuilt the change from
release 1.1's ``final.odb``; the partition and the top of release 1.1 were
not rebuilt. Release 1.2 applies the change to the repaired top instead; its
runs there are in the run record Repair, Engineering change 1 on the
repaired top.

Netlist edit
------------

The script found every net it needs by query on the first run, and placed
each new cell in a span of fill whose fillers cover it exactly::

   eco: merged hit, inverted           _009556_ (5 pins)
   eco: merged learn, inverted         _009555_ (3 pins)
   eco: core reset                     net8381 (23 pins)
   eco: CONTROL write enable           _045251_ (4 pins)
   eco: CONTROL hold enable            _045252_ (3 pins)
   eco: write data bit 2               _015699_ (7 pins)
   eco: CONTROL read select, inverted  _025128_ (2 pins)
   eco: read data bit 2, inverted      _033424_ (3 pins)
   eco: u_config.bypass$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R) at (403.812, 178.470) MX in place of FILLER_150_7478 ...
   eco: bypass_hit_gate (OR2x2_ASAP7_75t_R) at (481.518, 167.400) R0 in place of FILLER_109_8917 FILLER_109_8919 FILLER_109_8921

Six cells were added in place of 30 fillers, and the final stage's fill
placed no new filler. Six existing cells changed a connection: the three
loads of the merged hit (``rebuffer9351``, ``remap11542``, ``_080864_``), the
load of the merged learn request (``remap11510``), the response's select cell
(``_075210_``, two pins) and the scan input of ``u_config.learn_enable``,
which now takes the new flop's output. The edit touches 16 nets, six of them
new.

Routing
-------

The first trial (eco1-a, commit ``c90cd83``) destroyed the wires of every
touched net before routing. The router's first pass left 55 violations next
to the new wires, and its repair rerouted 72 other nets. The frozen check
counted 88 nets rerouted. Several touched nets are long (the core reset with
25 pins, the clock leaf with 34, a scan enable with 12), so their new routes
crossed many neighbours. Keeping their wires and letting the incremental
global route and the router reconnect the new pins (eco1-b, commit
``4fe25b5``) left 50 violations after the first pass and 44 other nets
rerouted, 60 in all.

.. list-table::
   :header-rows: 1

   * - trial
     - touched nets' wires
     - violations after the first pass
     - nets rerouted (frozen check)
     - of them outside the edit
   * - eco1-a
     - destroyed
     - 55
     - 88
     - 72
   * - eco1-b
     - kept
     - 50
     - 60
     - 44

The changed wires of the 44 nets lie between x = 395 and 463 um and y = 172
and 190 um, around the flop, its load cell, the learn gate and the read gate
(points that differ between the two DEFs). They are listed in the frozen
exceptions with that reason. A router that reroutes only the touched
nets was not found: the detailed router repairs its first pass's violations
by ripping up the nets beside them.

Frozen check
------------

The first frozen run kept every class. It failed ``logic`` with 2,367
changes (``u_engine.u_learn_queue.action[0][0] (its logic differs from
u_config.bypass$_SDFFE_PP0P_.QN on)`` and 2,366 more), which is the change's
function: every register fed by the merged hit or learn request now depends
on the bit. Logic is therefore not kept, and ``base_layers`` is not kept
because six cells take the place of fillers. The second run listed the 30
removed fillers and failed ``listed: 30 frozen.except names that match no
change``, since the check counts no filler as a removed cell. The third run
(commit ``049fde5``) passed 21 of 21 items with 72 exceptions: 6 cells added,
6 cells rewired, 16 nets of the edit and 44 nets that the router rerouted.

Equivalence
-----------

``equiv`` against the resynthesized patched RTL proves 9,802 of 9,804
registers and leaves two undecided::

   ERROR equiv        5 of 6 items passed, 110 s
           error registers: 2 of 9804 registers' next states are undecided: u_hash_stage.hashed_a[4], u_hash_stage.hashed_b[5]

Synthesis is deterministic (the frozen RTL synthesized again gives release
1.1's netlist byte for byte), but the patched RTL's netlist has 52,020 cells
against 51,195, and its XOR trees of these two hash bits are grouped
differently from the layout's. The check's SAT search stops at 50,000
conflicts, and ``patience = 8`` did not raise that bound. On the same miter
both points are proved equal at about 171,000 conflicts each. The item is
listed on the pending list as a fault of the command, and the project's own
equivalence of the changed netlist with the patched RTL stands in for it.
``rtl`` against the patched RTL passed (850 s), with 20 hash points resting
on random runs, as in release 1.1.

Testbench
---------

The testbench patch gives the reference model ``CONTROL`` bit 2 (cleared by
the core reset alone, kept through a ring reset and a seed clear, read back
in ``CONTROL``). Around a ``CONTROL`` write the checker takes a result as
normal or bypassed only between the write's header on ``ring_in`` and the
DONE header on ``ring_out``. Each result must be wholly one or the other, the
switch must come once and in order, and a learn of a present key always
fails. Outside that window every result is checked exactly.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``bypass``
     - ``bypass_control`` (read-back with bits 0 and 1), ``bypass_steady``
       (hits and learned misses, no learn, counters unchanged),
       ``bypass_hit_bits`` (bitmap of a slot hit only while bypassed),
       ``bypass_commands`` (installs, deletes, a rewrite and a broken-parity
       entry under bypass, then the contents found), ``bypass_switch`` (three
       set and clear pairs with a lookup every cycle), ``bypass_clear`` (the
       first lookups after the bit is cleared)
   * - ``bypass_resets``
     - ``bypass_ring_reset`` (a ring access and a lookup in the first cycle
       after the ring reset ends), ``bypass_core_reset`` (the bit cleared, the
       first lookup after the walk a normal learned miss), ``bypass_seed``
       (``lookup_ready`` low for the walk, results bypassed after it, the bit
       kept), ``bypass_refusals`` and ``bypass_learned_parity`` (below)

Every existing run passes on the patched copy with the bit clear, and the
workload run gives release 1.1's figures there (latency 11, rate 100%,
insert interval 28.8 cycles, occupancy 90.0%, 43,628 cycles). The bypass
runs fail every case on the release 1.1 RTL, for example ``637 hits while
the bypass was set`` and ``INSERTS under the bypass moved by 32, expected
0``.

The first mutant run of the patched design caught 27 of 30 mutants and 18 of
20 control mutants. Two survivors were outside the bypass and got cases of
their own:

- 112, a refusal counter bit of operation slot 1 stuck at 1, drops an
  operation after about 8 refused reads instead of 16. ``bypass_refusals``
  floods one table B bank long enough for about 12 refusals and then for
  more than 16, with learned misses in every slot and a ring install, and
  requires completion and drop at the register and status level
  (``REFUSED after a flood shorter than 16 refused reads moved by 1,
  expected 0`` on the mutant).
- 91, slot 4's entry parity loaded at the wrong time, survived because every
  learned entry with a default action has the same parity.
  ``bypass_learned_parity`` learns one key of the other parity in each slot
  (``result_error 1 for key 27a7ed11...`` on the mutant).

With them the mutant check catches 27 of 30 and 20 of 20 control mutants.
The survivors 8, 18 and 21 are the frozen top's 8, 17 and 20 (run record Top
closure).

Noticed
-------

In Verilator 5.046 a named event that was triggered before a process starts
to wait on it wakes that process at once. The locked ``ring_reset_out`` run
waits on the ring agent's ``response_started`` event, and a probe showed its
three waits waking with ``ring_out_valid`` low, three ring cycles after the
previous response. Its trials of a ring reset just after a response header
leaves therefore reset before the response. The run is locked and was left
as it is; the bypass runs wait on the response edge instead.

Whole sign-off from a clean clone
---------------------------------

Run ``top-eco1-clean-a`` rebuilt both levels of release 1.1 and the change
from a clean clone of ``d300b6c`` with an empty build folder and the locked
limits beside it, on a new machine: ``make -j2`` of the change's GDS,
netlist, patched copy and frozen exceptions took 14.5 minutes (12:34 to
12:49 UTC), and the change's whole sign-off with ``--record`` 44 minutes
(DRC 2,648 s of it), with signoff 1.6d. The layouts of release 1.1 were not
signed off in this run, so the bank's sign-off had not judged its GDS::

  FAIL  levels       0 of 1 items passed
          fail hfc_bank: no run of its own has judged this GDS
  OPEN  equiv        5 of 6 items passed
          error registers : 2 of 9804 registers' next states are undecided:
                u_hash_stage.hashed_a[4], u_hash_stage.hashed_b[5]
  OPEN  goals        11 of 13 items passed
          fail setup_slack_ns : 0.006922 (at least 0.00731)
          fail hold_slack_ns : 0.010648 (at least 0.011337)
  SIGNOFF FAIL himachal_fc_eco1 (not signed off): 27 passed; failed: levels;
          open: equiv, goals; not applicable: antenna, rebuilt, faults, record

``make signoff`` signs off the partition before the change, which the
``levels`` item needs; that order is not shown by this run. Every other
check passed, among them:

- ``frozen`` 21 of 21 items, with ``cells_added`` 6, ``cells_removed`` 0,
  ``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 60, as in the
  runs on the release 1.1 build: the rebuilt layout gave the same edit.
- ``bench`` 16 of 16 and ``gatesim`` 24 of 24 with the final testbench
  patch; workload figures as release 1.1 (latency 11 from every bank, rate
  100%, insert interval 28.8 cycles, occupancy 90%, 43,628 cycles).
- ``mutants`` 27 of 30 and 20 of 20 control mutants, survivors 8, 18 and 21;
  ``coverage`` 97.9% of lines and 97.7% of branches.
- ``drc``: no marker in a judged rule on 407 of the die's 2,035 windows;
  429,666 markers in 17 rules that stock blocks break too are not judged.
- ``lvs``: 0 shorts, 0 of 72,744 nets open, 464 port labels; the kit has no
  LVS deck, so metal and vias were traced to the cells' pins, and the
  partitions to their pins.
- ``ir``: static drop 0.98% (6.89 mV) on VDD and 0.84% (5.9 mV) on VSS.
- ``electrical``, ``clocks`` (insertion 552.4 ps, skew 21.2 ps, clock slew
  27.2 ps at SS), ``slack`` (func SS +6.92 ps setup, FF +10.65 ps hold;
  shift SS +508.8 ps), port skew 5.5 ps.
- ``power``: 38.4 mW at TT on the workload, of it 6.42 mW in the clock
  network and 0.0 mW in the partitions (below).

The equiv item, tried again with signoff 1.6d, leaves the same two
registers undecided, and the slack goals read the same figures as on the
release 1.1 build: both stay on the pending list.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Signoff 1.6d counts a hardened partition's power only from its Liberty view
and ``power.macro_mw`` (its note: 'the power of hfc_bank is only what
Liberty and power.macro_mw state, if anything'), and the partition's views
carry no power, so the top's figure now holds the top's own cells alone.
Release 1.1's sign-off read 193.6 mW with the partitions counted. Run
``top-record-1.2a`` (``--only bench,size,placement,exceptions,slack,power,record
--record`` on the same clean clone's release 1.1 top) reads the frozen top
with 1.6d:

.. list-table:: Power at TT on the workload, signoff 1.6d
   :header-rows: 1

   * - figure
     - release 1.1 top (``top-record-1.2a``)
     - changed top (``top-eco1-clean-a``)
   * - total
     - 38.400 mW
     - 38.403 mW
   * - clock network
     - 6.418 mW
     - 6.419 mW
   * - leakage
     - 0.038 mW
     - 0.038 mW
   * - partitions
     - 0.0 mW
     - 0.0 mW

The six cells add 0.003 mW with the bit clear, as in the workload run.
The same run gives the frozen top +7.31 ps of setup at func SS and +11.34
ps of hold at FF, release 1.1's figures, so the rebuilt top's sign-off slack
equals the release's.

Recorded figures
~~~~~~~~~~~~~~~~

``runs/signoff.csv`` now holds the change's 18 figures from
``top-eco1-clean-a`` and the frozen levels' figures from ``top-record-1.2a``
and ``bank-record-1.2a`` on the same clone, all with signoff 1.6d. The
``--only`` runs renew only the figures of the checks they ran: the top's
``wire_length_um`` and ``timed_endpoints`` rows come from the routing and
constrained checks, which those runs left out, and stay from the earlier
record (1,425,970 um against release 1.1's 1,401,485 um, within the record
check's 2%).

Views of the changed top
~~~~~~~~~~~~~~~~~~~~~~~~

``make view-context-eco1`` ran on the same clone after ``make
handoff-eco1`` (run ``top-views-eco1a``). Through the changed top's Liberty
view with the delivered budgets the core outputs read -15.11 ps of setup at
func SS and -2.56 ps of hold at FF, release 1.1's figures (pending row
``top_view_output_margin``); flat, they read +26.02 and +8.62 ps. The lookup
inputs read +7.62 ps of setup at SS and +9.14 ps of hold at FF through the
view (flat +8.03 and +12.35 ps).
