Himachal-FC design plan
=======================

Himachal-FC is the flow cache of one switch pipe in ASAP7 at 1.125 GHz. It
sits between the parser and the action stage, takes one lookup per cycle on
its west edge and returns the result exactly 11 cycles later on its east
edge. Flows are keyed on the 104-bit IPv4 5-tuple. A hit returns the action
pinned to the flow. A miss returns the default action that came with the
request, and if the learn flag is set the flow is inserted with that action,
so later packets of the flow keep the same next hop. The ports, commands and
registers are specified in the Himachal-FC interface document. This plan
covers the implementation: pipeline, units, clocking, floorplan and budgets.

Tables
------

The cache has two tables of 1,024 buckets with four slots each, 8,192 flows
in all. Table A is held by banks 0 to 3 and table B by banks 4 to 7. Each
bank holds 256 buckets in four ``fakeram_256x128`` macros, slot *s* of every
bucket in SRAM *s* at the bucket's address. A bucket read is one access to
all four SRAMs, and a slot write is one access to one SRAM. The two tables
are read in parallel on every lookup, as in the parallel implementation of
*Parallel d-Pipeline: A Cuckoo Hashing Implementation for Increased
Throughput*, section 3.

Lookup pipeline
---------------

The request is taken at edge *n* (E1 below) and the result is launched at
edge *n* + 10 (E11), so it is sampled at the east edge one cycle later. The
number of stages is the same for every bank.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit and place
   * - E1
     - port input register
     - lookup port, west end
   * - E2
     - both hashes, delayed request
     - hash, west end
   * - E3
     - per-bank lookup valid and bucket, key bus
     - request crossbar, west end of the band
   * - E4
     - bank input register (*t*)
     - bank, next to its pins
   * - E5
     - SRAM access, buffer search result
     - bank
   * - E6
     - SRAM output register, delayed buffer data
     - bank
   * - E7
     - key compare result, bank output register (*t* + 3)
     - bank, next to its pins
   * - E8
     - return chain register, sideband aligned
     - return crossbar, east end of the band
   * - E9
     - A and B merge, learn candidate
     - merge, east end
   * - E10
     - default action, learn decision
     - merge, east end
   * - E11
     - result register
     - merge, next to the east edge

The request sideband (tag, default action, learn flag, valid, key and both
bucket numbers) leaves the west end at E3 and crosses the band in one cycle
to a register at the east end, where it is delayed to line up with the return
chains at E8.

The return crossbar merges the four banks of each table bit by bit, for the
result chains and the bucket chains alike. Idle banks drive zeros, so the
merge is an OR. It is written in the RTL as a chain of two-input links in the
order of the bank columns from the west end: the bank of column 0 starts the
chain, and each later column adds one link, so each of the 542 bits of a
table has three links (3,252 in all). Each link can then be placed beside its
column, and one wire a bit crosses each cut of the band. The links are kept
through synthesis, so the netlist that is placed is the one that synthesis
made from the RTL.

Engine command path
~~~~~~~~~~~~~~~~~~~

The engine drives one command word and one write-entry bus for each table
side from registers at the east end (edge *e*). The opcode is held in one
register for each bank of the side, so only the addressed bank sees a
non-idle ``req_op`` (CLEAR goes to all four banks of a side), and the request
crossbar passes it through with no decode after the band's wires. The bank
registers the command at *e* + 1, and a READ or BITMAP answer reaches the
engine through the bucket chain register at *e* + 5. ``rsp_credit`` of each
bank reaches the engine through a register at the east end, and
``rsp_clearing`` of each bank reaches the ready control the same way.

Engine interface
~~~~~~~~~~~~~~~~

The engine ``hfc_engine`` sits at the east end. Its ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset (synchronous, active low)
   * - ``cfg_seed_a``, ``cfg_seed_b``
     - in
     - 16
     - current seeds, for the engine's own hashes
   * - ``cfg_parity_invert``
     - in
     - 1
     - write entries with inverted parity
   * - ``clear_request``
     - in
     - 1
     - one-cycle pulse: abandon every operation, empty the learn queue,
       then issue CLEAR to all eight banks; answers and credit pulses of
       abandoned operations are dropped, and the credits return to the full
       depth only when the banks' walks have ended
   * - ``clear_issued``
     - out
     - 1
     - one-cycle pulse in the cycle the CLEAR commands are in the output
       registers
   * - ``learn_valid``
     - in
     - 1
     - learned miss offered at E9 (miss, learn flag, learning enabled,
       core ready)
   * - ``learn_key``, ``learn_action``
     - in
     - 104, 20
     - the missed flow
   * - ``learn_bucket_a``, ``learn_bucket_b``
     - in
     - 10, 10
     - its hashes (bank select and bucket)
   * - ``learn_accept``
     - out
     - 1
     - combinational in the same cycle: queued now, or already waiting in
       the queue or an operation
   * - ``snoop_a_valid``, ``snoop_a_bank``, ``snoop_a_bucket``,
       ``snoop_a_slot``
     - in
     - 1, 2, 8, 2
     - table A lookup hit at E8 (the same for table B)
   * - ``chain_a_valid``, ``chain_a_refused``, ``chain_a_bucket``,
       ``chain_a_hits``
     - in
     - 1, 1, 512, 4
     - table A bucket chain at E8 (the same for table B)
   * - ``credit``
     - in
     - 8
     - registered ``rsp_credit`` of each bank
   * - ``cmd_valid``
     - in
     - 1
     - ring command from the core end of the bridge, held until
       ``cmd_done``
   * - ``cmd_op``
     - in
     - 2
     - 1 INSTALL, 2 DELETE, 3 BITMAP
   * - ``cmd_key``, ``cmd_action``
     - in
     - 104, 20
     - INSTALL and DELETE operands
   * - ``cmd_bank``, ``cmd_word``
     - in
     - 3, 6
     - BITMAP operands
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse, with ``cmd_status`` (2) and ``cmd_data`` (16)
   * - ``eng_a_op``, ``eng_a_bank``, ``eng_a_bucket``, ``eng_a_slot``,
       ``eng_a_entry``, ``eng_a_hit``, ``eng_a_word``
     - out
     - 3, 2, 8, 2, 128, 1, 6
     - table A command, from registers (the same for table B)
   * - ``event_insert``, ``event_no_path``, ``event_refused``,
       ``event_learn_drop``, ``event_kick``, ``event_delete``
     - out
     - 1 each
     - one-cycle pulses for the counters; ``event_insert`` and
       ``event_delete`` also move ``OCCUPANCY``
   * - ``status_idle``, ``status_ops``, ``status_queue``
     - out
     - 1, 4, 8
     - for the ``STATUS`` register

Bank partition
--------------

Each bank is a hardened partition ``hfc_bank`` with four SRAMs, a four-way
key compare, a 1,024-bit hit bitmap in flops, a pending-write buffer and a
table-clear walker. Every partition port is registered next to its pin, so
the partition's timing at its boundary does not depend on where it is
placed.

The pending-write buffer holds engine writes until the SRAM of their slot is
free. A lookup owns the bank in every cycle it arrives, so an engine write
is posted to the buffer in the cycle it arrives and drains, oldest first, in
a later cycle without a lookup or READ. The buffer is searched by every
lookup and every READ in the cycle of their SRAM access, on the state just
after their input edge, and the youngest entry for each slot replaces the
SRAM word. An entry leaves the buffer at the edge that writes it into the
SRAM, because every later search reads the SRAM after that write. The exact
rule is in the interface document, section Bank pipeline and visibility.
The depth is the sizing parameter, ``PENDING_DEPTH`` in the package, and is
the same for every bank.

Each SRAM is reached only through ``hfc_sram_256x128``, which gates the
macro's clock with its access enable through ``hfc_clock_gate`` (an ASAP7
integrated clock gate). A bucket read enables all four macros and a slot
write one.

Displacement engine
-------------------

The engine at the east end is the only writer of the tables. It holds a learn
queue of 16 learned misses, seven operation slots for learned inserts, one
slot kept for ring commands, and one kick unit that runs the breadth-first
search for operations whose two buckets are full. Each table side has its own
command port, which issues at most one READ, WRITE or BITMAP a cycle and
alternates between the slots that want it. Seven learned slots keep both
command buses busy at low occupancy, and an eighth would take the top past
its cell limit.

Every operation reads the key's two buckets first and locks every bucket it
reads. A learned insert sends its first READ of each bucket twice in
consecutive cycles and uses the first answer that is not refused, so one
refusal rarely costs a round trip. On a lock conflict the younger operation
restarts from its first read and never waits, except that an operation that
has posted a write is never restarted, so the other one restarts. A
restarted operation keeps its age and waits for the answers of its earlier
READs before it reads again. An operation whose READs on one side are
refused 16 times in a row is dropped and counted.

When both buckets are full the operation hands its key to the kick unit. The
kick unit hashes the eight residents with the other table's seed, reads their
alternate buckets, and if none has a free slot, hashes and reads the
alternate buckets of their residents, all under locks. It executes the first
path it finds from its far end. A moved resident's new copy is written with
its hit bit from the READ, ORed with every hit on its old place that the
snoop of the return chains reports from that READ on. The old place stays
locked for a window of the pipeline depth after the new copy is written, and
a hit on it in that window writes the new copy again with the hit bit set.

A ring delete holds off learned misses of its key from its start until ten
cycles after it ends, and completes only after the learned misses of its key
that were queued before it have been cancelled. A seed write abandons every
operation and the learn queue and issues CLEAR after a nine-cycle idle
window. Answers and credit pulses of abandoned operations are dropped, and
the credits return to the full depth when the walks end.

The protocol of moves, locks and restarts is model-checked at small size
(see Protocol models). The operations' outcomes as seen at the ports are
specified in the interface document, section Engine outcomes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 888.8 ps
     - 10 ns
     - 25 ps
     - 8 ps
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 100 ps
     - 8 ps

The two clocks are asynchronous. Only the top has ``ring_clk`` registers,
which are the ring station and the ring end of the bridge. The only signals
that cross are the bridge's request and acknowledge and the core-ready level,
each through a two-flop synchronizer, and the command and response registers,
which are held stable while the handshake that qualifies them is in progress.
The partitions have one clock.

Each reset input is asserted asynchronously into a two-flop reset
synchronizer of its own domain and released synchronously. These four flops
are the only ones with an asynchronous reset, and they are not scanned. The
synchronized core reset is distributed through a register tree of equal depth
to all eight banks and to the top's units, so that they all leave reset in
the same cycle. Every other register has a synchronous reset or is qualified
by a register that has one.

In mode ``shift`` ``scan_en`` is high and both clocks run at 100 MHz. Scan is
full. Every chain holds registers of one clock only, no chain exceeds 400
flops and no chain ends on a synchronizer's first stage. Each partition has 12
chains. The top has 32 chains of its own, and its scan ports also carry the
partitions' chains, so ``scan_in`` and ``scan_out`` are 128 bits wide.

Floorplan
---------

The die is a rectangle 1.5 wide to 1 high. The banks stand in two rows of
four, table A (banks 0 to 3) in the north row placed R0 and table B (banks 4
to 7) in the south row placed MX, bank 0 and bank 4 at the west end. Between
the rows a band runs the full width of the die and holds all top logic: the
lookup port and the hashes at its west end, the ring station in its middle,
and the return chain registers, merge, engine and result register at its east
end. Lookup and clock pins are at the west end of the band and result pins at
its east end. The ring and scan pins are on the north edge and reach the band
over the north row on M7, which the partitions leave free.

All partition pins are on the edge that faces the band, on M3 and M5. Because
the south row is mirrored about the x axis only, one pin order serves all
eight banks, and west-to-east order is the same in both rows. Inside a
partition the four SRAMs stand along the far edge in two facing pairs, MY
beside R0, so that each pair's pin edges face a shared logic column. The
compare, buffer, bitmap and port registers fill the strip between the SRAMs
and the pin edge. The SRAMs sit flush with the partition edge, so no row
narrower than 14 um is left beside them.

Partition size
~~~~~~~~~~~~~~

The partition is sized from the 54% utilization target. The first estimate
before synthesis is:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four SRAMs, 16.72 x 84.0 um each
     - 5,618
   * - about 3,700 scan flops at 0.36 um2
     - 1,330
   * - about 16,000 other cells
     - 1,320
   * - total placed area
     - 8,270
   * - partition area at 54%
     - 15,300

An outline of 119 x 129 um holds the SRAMs standing 84 um high along the far
edge and a logic strip of 45 um along the pin edge, with two logic columns of
about 26 um between the SRAM pairs.

The first synthesis replaced these estimates. At the chosen buffer depth of
9 the partition has 20,071 cells and 4,452 flops (8,495 um2, 10,060 um2 after
the scan swap and placement repair). The floorplan sizes the core from that
area and the SRAMs at 54%, which gives an outline of 125.71 x 133.92 um. The
height is raised by whole row pairs until the SRAMs' M4 pins fall on the M4
track grid. The routed partition has 23,926 cells at 55.9% utilization (see
the run records).

Top size
~~~~~~~~

The plan estimated 17,000 cells for the top's own logic. The first synthesis
with the complete engine gave 48,982 cells and 9,803 flops, so the planned
size of the top is corrected to about 49,000 cells. The engine holds most of
them: seven insert slots and the ring slot, each with its key, action and
bucket state, a learn queue of 16 flows of 144 bits, the kick unit's path and
lock state, and two hash units. The top's logic fills a small part of the
band, which is sized by its wires, so the die does not change.

Band width
~~~~~~~~~~

The band carries every bus between the west end, the banks and the east end.
Its busiest cut lies between bank columns, where every bus is present.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - wires
   * - key bus
     - east
     - 104
   * - request sideband: tag, default action, learn flag, valid
     - east
     - 30
   * - both hashes, for the engine and the hit snoop
     - east
     - 20
   * - lookup bucket per table and bank valids, at the west cut
     - east
     - 24
   * - two result chains, with refusal and bucket-valid bits
     - east
     - 54
   * - two bucket chains with hit bits
     - east
     - 1,032
   * - credit and clearing wires of the banks west of the cut
     - east
     - up to 12
   * - two write-entry buses
     - west
     - 256
   * - two engine command words
     - west
     - 44
   * - total at the busiest cut
     - both
     - about 1,570

The wire count changes along the band, because the chains grow and the
bank valid lines end as they pass the bank columns. The cuts are numbered
from the west end: cut 0 lies between the west-end units and bank column 0,
cut *c* between columns *c* - 1 and *c*, and cut 4 between column 3 and the
east-end units.

.. list-table::
   :header-rows: 1

   * - cut
     - key, sideband, hashes
     - bucket buses, bank valids
     - chains
     - credit, clearing
     - westbound
     - total
   * - 0
     - 154
     - 24
     - 0
     - 0
     - 0
     - 178
   * - 1
     - 154
     - 22
     - 1,086
     - 4
     - 300
     - 1,566
   * - 2
     - 154
     - 20
     - 1,086
     - 8
     - 300
     - 1,568
   * - 3
     - 154
     - 18
     - 1,086
     - 12
     - 300
     - 1,570
   * - 4
     - 154
     - 0
     - 1,086
     - 16
     - 300
     - 1,556

The band runs east to west, so its wires use the horizontal layers M4 (48 nm
pitch) and M6 (64 nm pitch). At about 55% usable tracks that is about 20 wires
per um, so the band needs about 78 um for its busiest cut, and about 85 um
with the clock trunk and power.

The placed top was counted at global routing, every signal net whose pins
lie on both sides of a cut. The count includes the top's local nets and the
repeaters' segments, so it is higher than the bus count. Cut 3 lies inside
the engine's fence, where most of its nets are the engine's own.

.. list-table::
   :header-rows: 1

   * - cut
     - x (um)
     - planned buses
     - nets at global routing
   * - 0
     - 4.6
     - 178
     - 570
   * - 1
     - 139.0
     - 1,566
     - 1,603
   * - 2
     - 273.3
     - 1,568
     - 1,849
   * - 3
     - 407.7
     - 1,570
     - 3,309
   * - 4
     - 541.4
     - 1,556
     - 618

The busiest cut between bank columns carries about 1,850 nets, 18% over the
planned 1,570. The band of 85.32 um routed them with no violation, at about
22 wires per um, so the outline stands.

Die size
~~~~~~~~

With the plan's partition of 119 x 129 um, four partitions and five channels
of 11 um give a width of 531 um, and the height at 1.5 to 1 is 354 um: two
rows of 129 um, the band of 85 um and 5.5 um between each row and the die
edge.

With the synthesized partition of 125.71 x 133.92 um, the floorplan keeps the
band at 85.32 um and edge gaps of 5.4 um, which gives a height of 363.96 um.
The width at 1.5 to 1 is then 546.05 um, which leaves channels of 8.64 um
between the partitions and at the east and west edges. All channels are
within the 12 um limit.

The outline is fixed at 546.05 x 363.96 um (198,740 um2, 1.5 to 1) and does
not grow. A wider band would need a taller die and, at 1.5 to 1, channels
over the 12 um limit: the limit allows a band of at most 96.6 um.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at the content of commit ``079c9e0``. A
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, which its commit message states. The timing misses of the
first full pass are taken up in the layout, not in the RTL.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - reason
   * - The ring station's output ports are gated by the ring reset
       synchronizer's output and by the station's own reset
       (``hfc_ring_station``).
     - A testbench probe showed a response frame leaving the ring port after
       ``ring_rst_n`` fell, its header one ring cycle later and its data a
       cycle after that. The reset tree passes the reset to the station two
       edges after the synchronizer clears, and the output register kept
       sending in those edges.
   * - The return crossbar's chains of two-input links are written in the
       RTL and kept through synthesis (``hfc_return_xbar``).
     - A design review found that the layout rebuilt the crossbar's OR4
       gates into these chains after synthesis, so the placed netlist was not
       the one made from the RTL, and the equivalence check did not cover it.

Clock tree
----------

``clk`` enters at the west end of the band, and one trunk carries it to every
register of both levels. A chain of BUFx12f buffers runs from the port to
the middle of the band (``trunk_middle``), where the trunk splits into a west
and an east half, and each half ends in two taps, one for each bank column.
Each tap drives the clock pins of the two banks facing it and, through a
trim buffer (``clock_trim*``, BUFx5 when it is built), a branch that carries
the top's registers nearest that column. The tree builder builds the top's
register trees on the branch nets alone, after the trunk and the trim
buffers are placed and held, because it replaces earlier trees and, given
the root net, forks the partitions and the registers there. Columns with
fewer than 100 registers give them to the nearest other branch, and a column
with more than 3,000 is split by x into branches of equal size, because one
tree of 8,781 registers at the east end arrived 29 ps after the partitions'
registers at SS.

The balance is set on midway arrivals, halfway between early and late, as
the port budgets count them. A partition's registers arrive at its clock
pin's midway arrival plus its insertion delay in place, which flat timing of
both levels gives as 215.8 ps at SS and 116.5 ps at FF from the first cell
behind the pin. The partition's own clock report reads 221.8 and 122.0 ps,
because it drives the pin through the partition SDC's BUFx2. The balance
does not use the partition view's ``max_clock_tree_path`` (278.7 ps at SS),
which the SRAM clock pins behind their gates set. The tree stage puts
BUFx4 delay buffers ahead of each trim buffer while they bring the larger of
the SS and FF gaps closer. The ECO then sizes each trim buffer, from BUFx2 to
BUFx12f, to the size that brings the larger of the two gaps nearest zero,
which is a step of 2 to 12 ps, and adds one more delay buffer where every
size leaves the branch more than 5 ps early at both corners. The taps are
never sized, since that would move one column's banks against the others.
The ECO measures the balance on the parasitics of the open extractor that
sign-off uses; the router's own extraction read the top's registers 10 ps
later at SS on the same layout.

.. list-table:: Expected clock arrivals (midway, ps)
   :header-rows: 1

   * - point
     - SS
     - FF
   * - ``trunk_middle`` output
     - 193
     - 107
   * - partition clock pins
     - 319 to 328
     - 180 to 184
   * - partition registers (pins plus 215.8 or 116.5)
     - 539
     - 298
   * - top registers
     - 539 within 10
     - 298 within 10

Every pair of registers shares the trunk down to the node where their paths
part, and the common-path credit is the late less the early arrival there:
the tap for a bank and the top's registers of the same column, the half's
driver (``trunk_west`` or ``trunk_east``) within a half, and ``trunk_middle``
across the halves, about 26 ps at SS and 14 ps at FF. The port budgets count
from the register that ``at_mean_arrival`` picks, whose column changes with
the layout, so the port paths are budgeted with the credit of
``trunk_middle`` alone, which every pick shares with the lookup registers at
the west end and the result registers at the east end. The ECO's output hold
padding counts that credit and no more, and every layout and flat timing run
prints the reference register and the node that it shares with the port
registers. The port registers at the west and east ends must arrive within
30 ps of their mean. Inside a partition the SRAM clock pins hang on the
register tree behind their clock gates rather than on a separate macro tree.

Power grid
----------

Partitions have rails on M1 and M2, straps on M5 and M6 and supply pins on
M6. The top has its mesh on M8 and M9, with M7 straps where it joins the
partitions' M6 pins. The 3% static drop limit is shared as 1.0% inside a
partition and 2.0% at the top, because the drops add. Top-level drop is judged
with the supply fed at bump points, each rail on a 100 um grid. Each SRAM is
taken at 2.0 mW, which is an estimate on an abstract model. Sign-off adds a
per-macro figure to the Liberty power, so the partition's configuration adds
to each SRAM the part of 2.0 mW that its gated Liberty power does not reach in
the workload. In the first sign-off power run of the routed partition (bank
0 in the workload run, typical corner) the four SRAMs drew 5.172 mW of
Liberty power, or 1.293 mW each, so 0.707 mW is added to each SRAM. Both
figures are estimates on the SRAM's abstract model.

The top's mesh is sized from the current it carries. The workload draws
194 mW (each partition 19.4 mW, the SRAMs at 2.0 mW each), which is 277 mA in
each rail. M8 and M9 carry nothing but this mesh, at the kit's 0.40 ohm per
square. A rail whose straps of width w repeat every p has a sheet resistance
of 0.40 p / w, and a bump that feeds a square of side P through a pad of
radius a sees a spreading drop of about

   I R / (2 pi) (ln(P / (a sqrt(pi))) - 1/2)

where I is the bump's current and R the sheet resistance of the two layers,
M8 carrying the current across and M9 along. The first grid (1.6 um straps
every 21.6 um in each rail, 5.4 ohm per square, three feed points along one
strap for each bump) gives about 30 mV at 11.5 mA a bump, which matches the
27.6 mV that sign-off measured. The kit allows M8 and M9 up to 2.0 um wide,
with 1.0 um spacing beside wires over 1.0 um. Straps of 1.6 um every 5.4 um
in each rail, VDD and VSS alternating 2.7 um apart with 1.1 um between them,
give 1.35 ohm per square, four times less. With a bump pad of 16 um, fed at
points 3.2 um apart along the two or three straps of its rail under it, the
spreading drop falls to 4 to 5 mV.

Each rail's bumps stand on a 100 um grid centred on the die. VDD has six
columns (x = 23.0 um + 100 k) and four rows (y = 32.0 um + 100 k), 24 bumps
at 11.5 mA. VSS has the same columns and three rows (y = 82.0, 182.0 and
282.0 um), 18 bumps at 15.4 mA. Two interleaved 100 um grids cannot both
reach every point of a 546 by 364 um die within half a diagonal (71 um), so
one rail must leave an edge. With VSS offset in x, the VSS bumps stand 73 um
from the east and west edges, where the band's ends and the engine draw the
most current, and the estimate below read 11.4 mV there. Offset in y, they
sit on the band's centre line, and the points farthest from a VSS bump
(96 um) are the partitions' outer rows at the north and south edges, which
draw less.

M7 stays at its widest (0.544 um) every 10.8 um, because it is the top's
vertical signal layer in the band. With an M8 strap every 5.4 um, no M7
strap carries current farther than 2.7 um. The via arrays are the grid's
defaults within the kit's cut spacing: 14 by 14 cuts where M8 and M9 straps
of one rail cross, 21 by 7 between M7 and M8, and 7 by 4 between M7 and M6,
both over the band's M6 straps and over the partitions' M6 pins. About 290
such arrays feed each partition, 0.1 mA each, so the drop from M7 to the
partition's pins is under 0.1 mV.

The drop was estimated with the layout tool's solver (scripts/drop_estimate.tcl),
on the routed top of the first full pass with its sign-off instance powers,
once with its own grid and feed points and once with the grid rebuilt as
above. The estimate reads about 0.23 points below sign-off on the first grid.

.. list-table:: Static drop at the top, by place (mV)
   :header-rows: 1

   * - Grid
     - Rail
     - At the partitions' pins
     - Worst cell in the band
     - Worst, % of 0.7 V
   * - first (sign-off)
     - VDD
     - 13.9 to 21.6
     - 27.6
     - 3.94
   * - first (sign-off)
     - VSS
     - 21.8 to 35.1
     - 37.1
     - 5.30
   * - first (estimate)
     - VDD
     - 12.9 to 21.0
     - 26.0
     - 3.71
   * - first (estimate)
     - VSS
     - 24.0 to 35.5
     - 35.1
     - 5.07
   * - 1.6 um every 5.4 um (estimate)
     - VDD
     - 3.8 to 5.2
     - 8.8
     - 1.26
   * - 1.6 um every 5.4 um (estimate)
     - VSS
     - 6.9 to 7.6
     - 8.8
     - 1.26

On the first grid most of the drop lay in the mesh itself, before the
partitions' pins. On the new one the mesh takes 4 to 8 mV and the band's own
straps and rails take the remaining 1 to 5 mV near the engine, where the clock
tree's leaves and the engine's logic are densest.

Timing budgets
--------------

Lookup inputs and result outputs have 580 ps outside the block, which leaves
888.8 - 580 - 25 = 283.8 ps between each port and its first or last flop, so
the port registers sit at the west and east ends. Port budgets count from the
mean clock arrival at the port registers, so insertion delay does not consume
them. Ring ports have 1.6 ns of their 4 ns, and scan ports 4 ns of the 10 ns
shift period.

Every partition port is registered next to its pin. Each partition port gets
one budget that holds in all eight placements: its input arrives 600 ps after
the clock, and its output may take 600 ps outside, which leaves about 263 ps
inside the partition for the pin-to-register or register-to-pin path. These
starting budgets are refined from flat timing across both levels. The lookup
hop from the west end, the engine hop from the east end and the return hop to
the east end must each close in one cycle to the farthest bank at the slow
corner with OCV.

Engineering change 1: lookup bypass
-----------------------------------

Release 1.2 adds the lookup bypass (``CONTROL`` bit 2, see Himachal-FC
interface, Lookup bypass) to the repaired top as an engineering change on its
routed, filled database. While the bit is set, every lookup is answered as a
miss with its own default action and offers no learned miss, so a pipe keeps
forwarding on the upstream's default actions while the cache is out of use
for debug or while its entries are rewritten through installs and deletes.
The partitions are not changed, and their views are used.

The frozen design is the repaired top: its RTL, constraints and layout
scripts are unchanged by the change, so make rebuilds its database, and the change is a script on that
database (``eco/bypass.tcl``). The RTL and testbench changes are patches in
``eco/`` that make applies to a copy of ``rtl/``, ``tb/`` and
``tests/cases/``.

Netlist edit
~~~~~~~~~~~~

The change is made at net level, and the RTL patch is written the same way,
so that equivalence of the changed netlist with the patched RTL proves the
hand edit. Gating the merged learn request changes the next state of every
learn-queue entry (about 2,400 registers), so copying the changed registers'
fan-in cones from a new synthesis would bring in about 6,000 unsized cells at
the crowded east end. The edit instead gates the merge registers' outputs
ahead of all their functional loads, which leaves every other cone as it is.

The merge registers have only an inverted output (``QN``), so the gates act on
the inverted nets. The scan input of the next register in each chain stays on
``QN``.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - SDFHx4_ASAP7_75t_R
     - ``CONTROL`` bit 2, reset 0, named as synthesis names it in the patched
       RTL
   * - ``bypass_load``
     - AO33x2_ASAP7_75t_R
     - next state: reset & ((~write & bypass) | (write & data bit 2)), on the
       same write enable, hold enable and reset nets as ``CONTROL`` bit 1
   * - ``bypass_inverter``
     - INVx3_ASAP7_75t_R
     - the bit at its true value, for the load cell and the two gates
   * - ``bypass_hit_gate``
     - OR2x2_ASAP7_75t_R
     - merged hit, inverted, forced high (no hit) while the bit is set
   * - ``bypass_learn_gate``
     - OR2x2_ASAP7_75t_R
     - merged learn request, inverted, forced high (no learn) while the bit is
       set
   * - ``bypass_read_gate``
     - OA31x2_ASAP7_75t_R
     - bit 2 of the register read term, inverted: low when a register read of
       ``CONTROL`` loads the response with the bit set

The script finds each net by query and stops if the structure around it is
not what it expects: the merge registers by name, the ``CONTROL`` write
enable, hold enable and reset at the load cell of bit 1, the write data from
the bridge's ``key[2]`` register, the read select from the address decode that
the write enable shares, and the read data term in the response's load.
Synthesis of the repaired RTL writes that load as an AO32 on the register's
D input, whose term is a NAND2 of the other commands' data and an AO32
``(read_data_n & ...) | exec_read_n``. The gate takes that AO32's output and
``exec_read_n`` (low only while a register read loads the response), so the
loads of the other commands keep their data. The form of release 1.1, an
inverter behind a select cell, is still recognized.

Placement, routing and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is placed beside the loads that it drives, and the flop and its
inverter between the hit and learn gates, with the load cell beside them.
The bit reaches the gates in the cycle after it is loaded, through paths
that end at the learn queue. The flop's wires to the gates are therefore
short, and the flop is an SDFHx4, since its QN also drives the read gate and
the next scan input. Its write data and enable arrive a cycle earlier with
ample slack.
Each new cell takes the span of fill nearest its target whose fillers cover
it exactly, so only those fillers are removed and no gap is left to fill
again. Every other instance keeps its place. The nets that gained or lost a
pin are routed by the top's ECO route (global route in incremental mode, then
detailed route), and every other wire is kept unless the router reroutes it
while it repairs the new wires. The change record lists the cells, fillers
and nets, and the nets whose routing differs from the repaired top's are
found from the two DEFs.

The new flop joins the top chain of ``merged_learn`` right after it, and is
clocked from ``merged_learn``'s leaf. That chain gains one flop and, since
every SDFH stage inverts, its inversion flips. The change writes its own
stitch record from the changed netlist, and the scan checks and the hand-off
scan table read it.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration, ``himachal_fc_eco1``, with the
top's locked limits, the patched RTL and testbench, the changed top's
netlist, DEF and GDS, and the partitions' views. Its ``[frozen]``
table starts from the repaired top's DEF and keeps ports, netlist, clock tree,
placement, pins, pin order and outline. Logic is not kept, because the gates
change the next state of every register fed by the merged hit and learn
nets, and the base layers are not kept, because the change places six cells
in the fill. The exceptions are exactly the change record's cells and nets,
the fillers removed under the new cells, and the nets that the router
rerouted, each group with its reason. The change's targets are six cells
added, none moved or removed, the recorded nets rerouted, and setup and hold
slack at least the repaired top's sign-off figures.
