Top closure
===========

This record follows the first full pass (run record Top back end)
class by class: the static drop at the bumps, slew, the clock balance and flat
timing, and the two RTL changes after freeze. Figures name the run that made
them; run names match ``runs/table.csv``.

Static drop at the bumps
------------------------

The release run of the first full pass failed ir with 3.94% on VDD and 5.30%
on VSS against the top's share of 2.0%::

  fail drop/VDD: 3.9414 % (at most 2), 27.6 mV at clkbuf_7_21__f_clk (451.116, 149.85)
  fail drop/VSS: 5.2951 % (at most 2), 37.1 mV at clkbuf_leaf_184_clk (542.592, 213.84)

The voltages that sign-off writes for each instance showed the drop spread
over the whole die: the partitions' supply pins were already 13.9 to 21.6 mV
down on VDD and 21.8 to 35.1 mV on VSS, and the average VDD drop was 15.9 mV.
So most of it lay in the M8 and M9 mesh, not at the cells. The mesh (1.6 um
straps every 21.6 um in each rail) has a sheet resistance of 5.4 ohm per
square, and each bump fed it at three points along one strap.

The plan (Power grid) derives the new mesh: 1.6 um straps every 5.4 um in
each rail on M8 and M9 (1.35 ohm per square), each rail's bumps on a 100 um
grid centred on the die (VDD six by four, VSS six by three, offset half a
pitch in y), and each bump's 16 um pad fed at points along every strap of its
rail under it. ``scripts/bump_sources.py`` writes the feed points into the
sign-off configuration. The new grid was judged before any layout run with
``scripts/drop_estimate.tcl`` on the release layout, its grid rebuilt:

.. list-table:: Drop estimate on the release layout (run top-drop-9)
   :header-rows: 1

   * - grid and feed
     - VDD worst
     - VSS worst
     - partition pins, VDD
     - partition pins, VSS
   * - first grid, three points a bump (sign-off)
     - 3.94%
     - 5.30%
     - 13.9 to 21.6 mV
     - 21.8 to 35.1 mV
   * - first grid, three points a bump (estimate)
     - 3.71%
     - 5.07%
     - 12.9 to 21.0 mV
     - 24.0 to 35.5 mV
   * - new mesh, VSS offset in x (estimate)
     - 1.26%
     - 1.63%
     - 3.8 to 5.2 mV
     - 4.2 to 8.4 mV
   * - new mesh, VSS offset in y (estimate)
     - 1.26%
     - 1.26%
     - 3.8 to 5.2 mV
     - 6.9 to 7.6 mV

Denser M7 straps (every 5.4 um) took a further 0.1 point off VDD and VSS in
the estimate, but M7 is the top's vertical signal layer in the band, so they
were not used.

Ring station reset
------------------

A testbench probe of the first full pass found that a ring reset asserted
while a response was due still let the station send it: its header one ring
cycle after ``ring_rst_n`` fell and its data a cycle later. The interface
says a ring reset clears the station. The bench run ``ring_reset_out`` was
written first, from the interface: 39 ring resets placed around responses
held behind another station's frame, at the cycle a response becomes due,
mid-frame, after a header leaves and across an INSTALL, each followed by a
READ that must be answered. On the RTL of the freeze it failed with 30
errors, for example::

  ring_out_valid high with word c800 loaded at ring edge 159, 2 edges after ring_rst_n fell, released at ring edge 158

The station took its reset through the two-stage ring reset tree, so its
output register went on sending for two edges. The station's ports are now
gated by the reset synchronizer's output, which falls with ``ring_rst_n``,
and by the station's own reset, which covers a pulse shorter than a ring
cycle (``hfc_ring_station``, plan section RTL freeze). ``ring_reset_out``
then passed, and all ten bench runs passed on the changed RTL.

Bucket chains in the RTL
------------------------

The return crossbar's OR of the four banks of each table was an OR4 a bit
after synthesis, which the layout's fence script rebuilt into a chain of three
OR2 links in bank-column order. The placed netlist was then not the one
synthesized from the RTL. The chain is now written in ``hfc_return_xbar`` as
kept two-input links, one per bank column from the west end, and the fence
script no longer edits the netlist. Synthesis gives 3,252 OR2 links (1,084
bits, three links each, in column order) and 51,203 cells, against 48,982
before both RTL changes.

Coverage scope of the partition
-------------------------------

The partition's coverage read 97.4% of lines and 98.3% of branches in the
runs before the release run and 100% of 151 lines and 58 branches in it. Both
counted the same 151 lines and 58 branches. Rerunning coverage with the bench
and RTL of each commit showed the change at commit ``0158f25``, which holds
bank 0 under lookup pressure while learned inserts and ring rewrites fill its
pending-write buffer: that fills the buffer's last entry and reaches the four
lines that load it (``hfc_bank_pending``), which ``latency`` and ``parity``
now hit 207 and 310 times.

The design file lists every file of the partition, and every module inside
``hfc_bank`` is counted. The simulator's line coverage counts statements in
procedural blocks and ``?:`` expressions as branches, so the 57 continuous
assignments of the partition are not in the figure, and ``hfc_bank_slot_check``
(continuous assignments only) and the clock-gate and SRAM wrappers (instances
only) contribute nothing to it. No setting of the configuration changes that,
and the RTL was not rewritten to suit the measure. The pending buffer's last
entry is reached by key draws of the random bench, so a later bench change
could move the figure back to 97.4%.

Top mutants
-----------

Sign-off's mutant check of the first full pass caught 24 of the top's 30
mutants (85% needed). Three new bench checks, each passing on the RTL, were
added from the interface's rules:

- ``learn`` races learned misses for the one free slot of a two-level kick's
  table A target against the kick's search, so that a lock that is not held
  lets two operations write one bucket (kick locks).
- ``second_review`` places a second-level mover in slot 0 of a table A bucket
  and hits its neighbour through the move window, so that the moved copy must
  carry the hit (move-window snoop).
- ``core_reset`` sweeps a core reset in 16 steps over a seed write; a second
  seed write during the walk must be answered NOT_READY within 8 ring edges
  (the bridge's branch for a core that is not ready).

The nine sign-off bench runs went from about 17 to 20 s. On the RTL with both
changes after freeze (run ``top-mutants-9``, ``signoff run --only
mutants,coverage,bench``) the check passed with 27 of 30 (90%) and 18 of 20
control mutants, and the pending row was removed::

  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  pass control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Three survive:

- 8, the age matrix's set term stuck at 0 (``hfc_engine_ages``). No operation
  is then older than another, so the reader always restarts and the kick
  unit serves by slot number. Outcomes stay legal; only which of two
  competing inserts wins, and when, changes, and the interface leaves both
  free. A probe with a ring DELETE against 300 learned misses on its bucket
  answered in about 400 cycles with and without a copy of the mutant.
- 17, the path unit's start stuck at 1 as the condition that loads
  ``first_side`` (``hfc_engine_path``). ``first_side`` is read only while the
  path unit is busy, and its source cannot change then; a monitor in a copy
  of the mutant saw no change in any of the nine runs, so it is very likely
  equivalent.
- 20, the lock holder's window-owner term stuck at 0 (``hfc_engine_locks``).
  Any operation that could overwrite the mover's new slot during the window
  (a ring delete or install of that key) must also read the key's other
  bucket, which stays locked through the window; in 16 trials with a late hit
  and the delete stepped a cycle at a time, those reads conflicted until the
  window ended. No port-level case was found that shows it.

The interface leaves free which free slot an insert takes, the LFSR's
sequence and which resident a kick moves; no check assumes them. Fixtures
force a slot by leaving only it free. The kick-lock check depends on the
engine's kick timing: a copy of the mutant was caught at four of five
offsets tried, so a change of that timing could stop it reaching the mutant.
A seed write whose request is still crossing when a core reset hits is
carried out after the walk and answered DONE in 5 of the 16 steps; the
interface does not cover this case, and the check accepts NOT_READY or DONE.

Clock balance
-------------

The release run's clock report put the top's registers at 504 ps and the
partitions' registers at 551 ps (pin 329 ps plus the partition's own 222 ps)
at SS. Port budgets count from the mean arrival of all registers, which flat
timing takes over both levels, so the lookup inputs read -37.3 ps flat where
sign-off, which sees only the top's registers, met them. The clock tree stage
balances the two groups on placement estimates, and the gap grew once the
trunk's long wires were routed.

The balance now lives in ``flow/himachal_fc/balance.tcl``. The clock tree
stage balances on placement estimates as before, and the ECO measures the
gap again on extracted wires and puts delay buffers beside the clock port,
ahead of the top's trees or of the trunk, until the gap is under half a
step. A balance on global routes was tried and dropped: on two layouts it
read the gap at 8.8 and -34.6 ps where extracted wires read 32.1 and 4.3 ps.

.. list-table:: Gap at SS, partition registers minus top registers (ps)
   :header-rows: 1

   * - run
     - placement, after the tree
     - extracted, before the ECO
     - after the ECO's balance
   * - top-trial-10t (first pass's netlist)
     - 31.1
     - 32.1
     - -2.1 (one buffer)
   * - top-closure-10d
     - -27.2
     - -41.5
     - 1.8 (one buffer ahead of the trunk)

Slew
----

The release run left nine pins over the 320 ps limit at SS, the worst
372 ps at ``load_slew31284/A``. On the layout tool's extraction of that
layout the net into it carried 40.8 fF of wire for 36 um between driver and
load: the repeaters' routes detoured in the crowded corner beside bank 3,
and the ECO's last sizing round came after the last slew repair. The ECO now
ends with rounds that find the drivers of every net over a slew, capacitance
or fanout limit on extracted wires, upsize them (BUFx2 to BUFx4, BUFx3 to
BUFx6f) or, for a partition's output, put a BUFx4f beside the pin, and route
again. Repeating the design repair instead was tried first on the changed
RTL (top-trial-10s): the count went from 1 pin to 8 and then 10, as each
round's new repeaters detoured in the same corner. On top-closure-10b the
upsizing rounds went from 15 drivers to 6, 3 and then 1, a net out of bank 7
that had detoured to 44 fF, which the pin buffer then cleared
(top-closure-10d, 0 pins over a limit on the layout tool's extraction).

Setup closure with the corrected views
--------------------------------------

With the partition views carrying their derates, every request path into a
bank reads about 20 ps worse than on the release views, and the views' hold
checks rose by up to 14 ps at FF (run record Partition views against flat
timing). The layout runs below start from the changed RTL and views; slacks
are the layout tool's on extracted wires at SS with OCV.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-closure-10a
     - the flow as it stood: setup repair on global routes by sizing
     - the repair reached -51.7 ps from -215 ps and was taken back whole
       because it cost hold slack; stopped
   * - top-closure-10a
     - hold repaired on global routes first, 10 ps margin
     - 4,928 hold buffers, -52.9 ps at global routing, -68.9 ps routed,
       -22.3 ps after the ECO (TNS -1,433 ps), hold +11.0 ps. The lookup
       inputs carried eight hold buffers each with 46 ps of hold slack at FF
   * - top-closure-10b
     - hold margin 0 on global routes; the ECO's last sizing round priced at
       ten times the default area for a point of period, after the tool
       reported that it stopped for its price with room free
     - -57.5 ps at global routing, -79.9 ps routed, -61.3 ps after the
       repair, -2.7 ps after the sizing round (259 cells resized, TNS
       -14.8 ps), hold +12.6 ps
   * - top-closure-10c
     - hold margin just under 0 on global routes
     - 1,287 hold buffers, the setup repair taken back again, -211.6 ps at
       global routing; stopped and returned to a margin of 0
   * - top-closure-10d
     - 10b with the partition-pin buffer in the electrical rounds
     - -2.7 ps (TNS -14.8 ps), hold +12.6 ps, no pin over a limit
   * - top-trial-10e
     - 10d with the port registers brought to the mean clock arrival in the
       ECO (18 delay buffers between clock leaves and early port registers)
       and the balance measured midway between early and late
     - -0.2 ps (TNS -0.6 ps), hold +7.4 ps, one pin at 339 ps over the slew
       limit; the balance flipped sides three times. The own clock report put
       a port register 36.2 ps from the port registers' mean, and flat timing
       read -9.2 ps setup on ``result_error`` and -29.9 ps hold on the result
       outputs at SS
   * - top-trial-10f
     - 10e with the balance stopping once a buffer's step would overshoot,
       and up to five electrical rounds
     - -0.9 ps (TNS -3.1 ps), hold +10.3 ps, two nets over a limit that the
       rounds could not mend; not signed off

Trials 10e and 10f were taken back: neither closed setup, both left pins
over the slew limit, and the port registers stayed outside their window.
The flow at the end of this record is the one that made top-closure-10d.

Sign-off of top-closure-10d
---------------------------

The whole top sign-off ran on the layout of top-closure-10d, with the RTL,
views and flow of commit ``a432054`` (``signoff run
signoff/himachal_fc.toml``, 58 minutes)::

  SIGNOFF FAIL himachal_fc (not signed off): 26 passed; failed: levels, record; open: slack

- Passed: size, structure, design, bench, equiv (the chains written in the
  RTL), crossings, coverage, placement, gatesim, rtl, grid, lvs, mutants
  (27 of 30), macros, electrical (13 of 13, no pin over a slew or
  capacitance limit), parasitics, corners, power, drc, constrained, clocks
  (port skew 39.0 ps), exceptions, sdc, ir, routing, goals.
- Open: slack, setup at func SS -2.2 ps on the lookup inputs
  (``lookup_key[78]`` into ``u_lookup_port.port_key[78]``), 7 of 21,594
  endpoints, -6.2 ps in all. Hold is +12.2 ps at FF, setup +71.1 ps at TT and
  +109.0 ps at FF, and shift mode meets at every corner (setup +508.6 ps at
  SS).
- Failed: levels, because no sign-off run of the partition was in this
  build folder (the partition's GDS and RTL are those of its release run),
  and with it the partitions' power: power read 39.0 mW for the top's own
  logic and ir 0.98% (VDD, 6.8 mV) without the partitions' 155 mW, so that
  drop figure is not the workload's. record failed on the figures that
  these changes move (synthesized cells 51,195 against 48,974, cell area,
  power).

The lookup inputs carry seven hold buffers each (130 ps at SS), which the
hold repair on global routes put in. Their port registers at the west end
arrive 35 ps ahead of the mean arrival that the input budget counts from
(own clock report: port registers 527 to 577 ps, mean of all top registers
562 ps), which the plan allows to 30 ps.

Gate-level bench figures
------------------------

The workload run of top-closure-10d on the RTL and on the synthesized and
routed netlists, each netlist from four start states (all flops at one, and
three random seeds). The table is written by ``scripts/gate_bench_table.py``
from the run's logs. The start state moves the LFSR's slot choices, so the
insert interval and the workload's length vary with it; every figure meets
its goal, and the routed netlist gives the synthesized netlist's figures.

.. list-table:: Workload bench figures of top-closure-10d on the RTL and the netlists
   :header-rows: 1

   * - run
     - start state
     - lookup_latency_cycles
     - lookup_rate_pct
     - insert_interval_cycles
     - occupancy_pct
     - cycles
   * - RTL
     - 
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - ones
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - seed1
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - synthesized netlist
     - seed2
     - 11
     - 100.0
     - 32.2
     - 90.1
     - 42980
   * - synthesized netlist
     - seed3
     - 11
     - 100.0
     - 45.1
     - 90.0
     - 44438
   * - routed netlist
     - ones
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - routed netlist
     - seed1
     - 11
     - 100.0
     - 28.8
     - 90.0
     - 43628
   * - routed netlist
     - seed2
     - 11
     - 100.0
     - 32.2
     - 90.1
     - 42980
   * - routed netlist
     - seed3
     - 11
     - 100.0
     - 45.1
     - 90.0
     - 44438

After the partition's whole sign-off (``bank-closure-10``, SIGNOFF PASS) was
in the same build folder, the top's checks that depend on it ran again on the
same layout (``signoff run signoff/himachal_fc.toml --only
size,placement,levels,power,ir,record --record``)::

  PASS  power        4 of 4 items passed, 528 s
          note: each hfc_bank counts with the 19.4 mW of its own run
  PASS  ir           2 of 2 items passed, 1438 s
  PASS  levels       1 of 1 items passed, 0 s

Power is 194.2 mW, and the static drop at the bumps is 1.17% on VDD
(8.2 mV) and 1.11% on VSS (7.8 mV), against 3.94% and 5.30% on the first
grid. The figures of both runs are recorded in ``runs/signoff.csv``, the
setup, hold, wire length and delay bound copied from the whole run's report.

Sign-off's voltages put the partitions' supply pins 3.8 to 4.3 mV down on
VDD and 5.2 to 6.4 mV up on VSS (13.9 to 21.6 mV and 21.8 to 35.1 mV on the
first grid), so the mesh now takes about half of the worst drop and the
band's own straps and rails the rest, near the engine at the east end.

Port budgets at the top's ports
-------------------------------

Sign-off of top-closure-10d left the lookup inputs 2.2 ps short at SS, and
flat timing missed the ports by more. Three causes were read from the paths
of that layout:

- Surplus hold buffers. Each lookup input carried seven hold buffers (about
  20 ps each at SS, 9.5 ps at FF) and still had 40 ps of hold slack at FF on
  the routed layout, the same in a session with one corner loaded as with
  both. Four of the seven cost 80 ps of setup at SS for nothing.
- Early port registers. The lookup port's registers sat on nine clock
  leaves that arrived 17 to 35 ps ahead of the mean clock arrival that the
  input budget counts from.
- No common clock path in flat timing. With both levels flat, the register
  that the budgets count from is a partition's register. Its clock leaves the
  port through the trunk and shares no cell with the top's tree, so a port
  path keeps the full 5% derate on both branches. On ``result_valid`` the
  layout session credited 60.1 ps of common path at SS (hold +51.9 ps) where
  flat timing read -26.0 ps.

The ECO now does three things in turn, each on extracted wires:

1. It gives each clock leaf whose port registers arrive 8 ps or more ahead
   of the mean a delay buffer for those registers alone, sized by trying
   each buffer strength on the routed wires.
2. After the timing repair, it takes hold buffers off every path with less
   than 20 ps of setup slack, from the start side, while each endpoint
   behind them keeps the hold repair's 10 ps margin.
3. With the common-path credit switched off, it puts a buffer beside each
   core output's pin at a time until the output's hold has 20 ps at SS and
   5 ps at FF, as long as its setup keeps 20 ps.

Its repair and sizing also close with 5 ps of setup in hand, since the
layout tool's extraction read up to 3 ps apart from sign-off's, and the
electrical rounds go on until no net is over a limit (up to five rounds).

Each trial ran the ECO and the stages after it on the routed layout of
top-closure-10d, whose route stage the later scripts rebuild byte for byte
(run record Shared layout scripts of both levels). Slacks are sign-off's (``signoff run --only
slack,electrical`` with its own ``--out``) unless marked as the layout
tool's. Flat figures are the own flat timing (func mode; shift mode gives the
same hold figures).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-trial-11a
     - port registers aligned from 20 ps early (3 leaves, 44 registers);
       hold buffers taken off ahead of the repair (315)
     - setup -0.26 ps on ``lookup_key[40]`` alone, hold +12.2 ps,
       electrical and clocks pass. The repair put the hold buffers back
       (480 new). Flat: setup -9.6 ps, hold -25.8 ps at SS and -10.3 ps at
       FF on the result outputs. Own clock report: a port register 36.0 ps
       from the port registers' mean
   * - top-trial-11b
     - 11a with 5 ps of setup margin in the repair and sizing, and up to
       five electrical rounds
     - layout tool: -0.46 ps, the lookup inputs at +0.1 ps with five BUFx2
       each and 30 ps of hold slack at FF; not signed off
   * - top-trial-11c
     - 11b with the hold buffers taken off after the repair (193), and port
       registers aligned from 8 ps early (9 leaves, 135 registers, each
       buffer within 2.7 to 8.1 ps of the mean)
     - setup +6.8 ps, hold +12.2 ps, electrical passes. Flat: setup -0.1 ps
       into ``u_lookup_port.port_action[3]``, hold -26.7 ps at SS and
       -11.4 ps at FF on the result outputs. Own clock report: port
       registers within 21.0 ps of their mean at SS
   * - top-trial-11d
     - 11c with the core outputs padded (31 buffers on 20 outputs)
     - setup +6.8 ps, hold +12.2 ps, electrical passes. Flat: hold +9.5 ps
       at SS and +5.4 ps at FF; setup -0.5 ps into
       ``u_lookup_port.port_action[3]``, whose five hold buffers stayed
       with 23.4 ps of hold slack at FF against the 15 ps that the trim then
       kept. Own clock report: port registers within 21.1, 24.6 and 25.5 ps
       of their mean at SS, TT and FF
   * - top-trial-11f
     - 11d with the ECO timed on the open extractor's parasitics (a side
       branch, not in the release)
     - the balance read the gap at -22.7, +20.4, -13.2 and +20.7 ps after
       each of three delay buffers, each step about 40 ps; stopped in the
       ECO
   * - top-release-1.0
     - 11d with the trim going down to the hold repair's margin (196 hold
       buffers off), from a clean checkout of commit ``d134a69``
     - SIGNOFF PASS: setup +6.8 ps at func SS, hold +7.6 ps (TT), electrical
       and clocks pass (port skew 37.8 ps). Flat: setup +4.2 ps on
       ``result_error``, hold +9.6 ps at SS and +5.4 ps at FF, the lookup
       inputs met. Own clock report: port registers within 21.1, 24.6 and
       25.5 ps of their mean at SS, TT and FF

The balance of the two register groups stays open. Flat timing of
top-release-1.0 puts the mean clock arrival at 538.3 ps at the top's
registers and 569.9 ps at the partitions' at SS (307.8 and 313.6 ps at FF),
and at 563.2 ps over all registers. The ECO balances the groups on the
layout session's figures, where the top's registers read 562.0 ps (own clock
report) and the partitions' registers are taken as their pin arrival plus
the partition's own insertion delay of 221.8 ps. In place, flat timing reads
that insertion 12.5 ps shorter, and the layout session reads the top's
registers 23.7 ps later than flat timing does; trial 11f, with the open
extractor in the layout session too, still read them there, so the
extraction is not the cause, and the cause is not yet found. With a delay
buffer worth 32 to 43 ps, the balance also cannot land closer than half a
step. The ports meet flat all the same, since the port-register alignment,
the trim and the output padding leave margin for the later mean that flat
timing takes. The item is in ``signoff/pending``.
