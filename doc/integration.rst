Himachal-FC integration notes
=============================

Himachal-FC is delivered as one hard block, ``himachal_fc``, which holds eight
placements of the hardened bank partition ``hfc_bank`` around a band of top
logic. A chip places the top level as a macro. The partition's views are
delivered with it, because the top's timing views and checks are built on
them. Ports and protocols are specified in the Himachal-FC interface, and the
floorplan, clocking and budgets are derived in the Himachal-FC design plan.

Every figure below names the run that produced it, as in the run table. The
layouts are those of release 1.2 (commit ``53172e8``), built by one
``make signoff`` and one ``make handoff`` from a clean checkout. Release 1.2 delivers
the repaired top and the same top with engineering change 1. The partition run
``bank-release-1.2`` and the top run ``top-release-1.2`` gave SIGNOFF PASS,
and so did the change's run ``top-eco1-release-1.2``. Flat timing of both
levels on the repaired top is run ``top-flat-1.2``, its own checks are run
``top-checks-1.2``, and its views and the timing through them are run
``top-views-1.2``. The runs ``top-eco1-flat-1.2``, ``top-eco1-checks-1.2`` and
``top-eco1-views-1.2`` are the same for the change's top. The partition is
release 1.1's, which is release 1.0's, and the top keeps release 1.0's
floorplan, outline and pins. Figures of those parts that name a release 1.0 or
1.1 run hold for release 1.2 unchanged. The sign-off's DRC, LVS and
equivalence checks cover part of each level, as the last section states. What
remains open is listed there.

Release 1.2
-----------

Release 1.2 repairs three faults in the function of release 1.1's top and
two in its sign-off. The top was laid out again from its repaired RTL,
starting from synthesis, and not changed by an ECO on release 1.1's
database. The partition's RTL, layout, views and pins are those of release
1.1.

.. list-table:: Repairs in release 1.2
   :header-rows: 1

   * - fault in release 1.1
     - repair
   * - A hit that lands while a ring INSTALL rewrites its key in place is
       lost.
     - The ring slot's snoop record is ORed across the WRITE grant.
   * - A BITMAP read that meets a learned insert's move returns one hit
       twice.
     - Each request port holds a BITMAP back while an operation holds a
       lock on a bucket of its word, or has a READ of one on its way
       (Himachal-FC interface, Hit bitmap).
   * - A lookup can be taken at the first ``clk`` edge after ``rst_n``
       falls.
     - ``lookup_ready`` is the ready register ANDed with the core's
       synchronized reset, which is asserted asynchronously. No lookup is
       taken while ``rst_n`` is low (Himachal-FC interface, Lookup timing).
   * - The flat timing tables pass reports with negative slack.
     - They fail on any negative setup or hold figure.
   * - The top's power and static drop count no power in the partitions.
     - The top's sign-off counts each partition at the partition's own
       sign-off power (see `Power`_).

The top's layout flow changed in three places. Each bank's engine opcode is
held in a register of its own, and no decode follows the wires across the
band. The ECO places a BUFx2 at each reset input whose loads are not all
buffers (``rst_n`` in release 1.2). Where sizing does not close the last
setup misses, the ECO delays the capture register's clock by a BUFx2 on its
clock pin, provided the register's own paths keep 35 ps of setup at SS and
20 ps of hold at FF (``eng_entry[66]`` of both engine ports in release 1.2).

Engineering change 1
~~~~~~~~~~~~~~~~~~~~

Engineering change 1 adds the lookup bypass, ``CONTROL`` bit 2, to the
repaired top by an ECO on its routed database (Himachal-FC interface, Lookup
bypass; Himachal-FC design plan, Engineering change 1: lookup bypass). While
the bit is set, every lookup still has its result 11 cycles later, as a miss
with its own default action and no learn. The bit resets to 0 with the core
reset, and a chip that never writes it sees the repaired top's function.
``CONTROL`` keeps its reset value 0x0001.

The ECO adds six cells in place of 38 fillers: the bit's scan flop
(SDFHx4), an inverter (INVx3), the flop's load cell (AO33), two OR2 gates on
the merged hit and the merged learn request, and an OA31 gate that reads the
bit into bit 2 of the response's register-read term. Nine existing cells are
rewired. The edit touches 17 nets, and the router rerouted 144 other nets
beside the new wires, 161 in the frozen check. The bit's flop is stitched
into scan chain 103 (see `Scan`_).

The repaired top is delivered in ``build/handoff/himachal_fc/`` and the
change's top in ``build/handoff/himachal_fc_eco1/``, with the same file names
and kinds (see `Views`_). Both folders go with the partition's views of
release 1.1. The LEF, pins, outline, SDCs and port budgets of the two tops
are the same. The change's folder also holds ``himachal_fc_scan_chains.tsv``,
the scan table of all 128 chains (clock, length, inversion, first and last
flop), written from the changed netlist's stitch record.

.. list-table:: What the change moves
   :header-rows: 1

   * - item
     - repaired top
     - with the change
     - run
   * - cells placed in the top
     - 68,658
     - 68,664, six more in place of 38 fillers
     - ``top-release-1.2``, ``top-eco1-release-1.2``
   * - scan chain 103 (``clk``)
     - 309 flops, inverting
     - 310 flops, not inverting
     - ``top-checks-1.2``, ``top-eco1-checks-1.2``
   * - sign-off, worst setup at func SS and hold at FF
     - +4.29 and +7.75 ps
     - +4.30 and +8.06 ps
     - ``top-release-1.2``, ``top-eco1-release-1.2``
   * - flat timing of both levels, worst setup at func SS and hold at FF
     - +4.26 and +7.33 ps
     - +4.27 and +7.23 ps
     - ``top-flat-1.2``, ``top-eco1-flat-1.2``
   * - power at TT on the workload, the top's own cells (the partitions'
       power comes on top, see `Power`_)
     - 39.075 mW
     - 39.080 mW
     - ``top-release-1.2``, ``top-eco1-release-1.2``
   * - static drop, VDD and VSS
     - 1.17% and 1.15%
     - 1.17% and 1.15%
     - ``top-release-1.2``, ``top-eco1-release-1.2``
   * - the new paths' worst setup at func SS and hold at FF
     -
     - +41.0 ps (bypass flop to the learn queue) and +45.1 ps (the flop's
       scan output into the next scan input)
     - ``top-eco1-flat-1.2``

The change's sign-off holds the repaired top's sign-off slack as its goals
and meets them. Its equivalence check proves the next states of all 9,820
registers of the changed netlist equal to the patched RTL resynthesized
(``top-eco1-release-1.2``). In flat timing every bank figure lies within
2.3 ps of the repaired top's (``top-eco1-flat-1.2``). The change's own clock
report reads 9,601 ``clk`` registers and every figure within 0.4 ps of the
repaired top's at SS, TT and FF (``top-eco1-checks-1.2``).

Views
-----

``make handoff`` builds the views of both levels from the routed layouts into
``build/handoff/``, with one folder for each level and one for the change's
top, and writes ``build/handoff/MANIFEST`` with the size and SHA-256 checksum
of each of the 46 files. The folder ``himachal_fc_eco1/`` holds the change's
top under the names of ``himachal_fc/`` below, and its scan table. The pin
order and port budgets are also committed under ``handoff/``, and
``make handoff`` fails if a rebuilt copy differs from the committed one. In the
table, ``<corner>`` is ``SS``, ``TT`` or ``FF`` and ``<mode>`` is ``func`` or
``shift``.

.. list-table:: Hand-off files of release 1.2
   :header-rows: 1

   * - files
     - view
     - notes
   * - ``hfc_bank/hfc_bank.v``, ``himachal_fc/himachal_fc.v``
     - routed netlist
     - the top's netlist instantiates ``hfc_bank`` eight times
   * - ``hfc_bank/hfc_bank.gds``, ``himachal_fc/himachal_fc.gds``
     - layout
     - the top's GDS contains the partition's, and the SRAM is an empty cell
       in both (see `Estimates on the SRAM model`_)
   * - ``hfc_bank/hfc_bank.lef``, ``himachal_fc/himachal_fc.lef``
     - LEF abstract
     - signal pins, supply pins and blockages
   * - ``hfc_bank/hfc_bank_<corner>.lib``,
       ``himachal_fc/himachal_fc_<corner>.lib``
     - Liberty
     - each corner written in its own session with only that corner's
       libraries loaded, the top's with the partition's view of the same
       corner, from the ``func`` SDC without the ``set_driving_cell`` lines
   * - ``hfc_bank/hfc_bank_<corner>.spef``,
       ``himachal_fc/himachal_fc_<corner>.spef``
     - parasitics
     - the partition's extracted by the layout tool in the session of that
       corner; the top's is the open extractor's SPEF of flat timing, with
       the kit's via resistance as sign-off sets it, one file under each
       corner's name, since the kit has one set of RC rules
   * - ``hfc_bank/hfc_bank_<mode>.sdc``,
       ``himachal_fc/himachal_fc_<mode>.sdc``
     - constraints
     - the committed constraints of each level and mode
   * - ``hfc_bank/hfc_bank_pin_order.tsv``
     - pin order
     - every signal pin in order with its layer and position, generated
       from the routed partition, the same for every placement
   * - ``hfc_bank/hfc_bank_port_budgets.tsv``
     - port budgets
     - the budget of every port outside the partition, generated from the
       partition's sign-off configuration
   * - ``himachal_fc/himachal_fc_bank_slack.rst``
     - per-bank slack
     - slack of each bank's request and return paths in flat timing of both
       levels, written by ``make flat-timing``
   * - ``himachal_fc/flat/<mode>_SS.tsv``,
       ``himachal_fc/flat/<mode>_FF.tsv``
     - flat timing reports
     - worst setup and hold of the whole design and of each bank's paths,
       at SS and FF. The change's ``func`` reports add the worst paths
       through each new cell.
   * - ``himachal_fc_eco1/himachal_fc_scan_chains.tsv``
     - scan table
     - clock, length, inversion, first and last flop of each of the change's
       128 chains

The partition's Liberty views keep the 5% on-chip variation derates in their
setup and hold tables only, and their clock-to-output and clock tree tables
are written without them. A flow that reads the views must derate those
tables once, as the top's SDC does, and must not derate the check tables
again.

Every SDC sets its port budgets through ``at_mean_arrival``, a procedure of
the sign-off command that the SDC sources from the command's installation
(``source /opt/signoff/sdc.tcl``). After the clock tree it returns the clock
with a reference pin, the register clock pin at the mean clock arrival, and
before the tree the clock alone. An integration flow that reads these SDCs
must provide a procedure of that name with the same result, in a session
that sets ``clock_tree_built`` to 1 and propagates the clocks. Where the top
is timed as its Liberty cell, no register is visible, and the budgets must be
moved by the reference arrivals in `Timing through the views`_.

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - run
   * - ``hfc_bank``
     - 125.712 x 133.92
     - 16,835
     - ``bank-release-1.0``
   * - ``himachal_fc``
     - 546.048 x 363.96 (1.5 to 1)
     - 198,740
     - ``top-release-1.0``

The partitions stand in two rows of four with 8.64 um channels between them
and at the west and east edges. The band of top logic runs the full width
between the rows, from y = 139.32 to 224.64 um.

.. list-table:: Partition placements in ``top-release-1.0``
   :header-rows: 1

   * - instances
     - table
     - origins x (um)
     - y (um)
     - orientation
   * - ``u_bank0`` to ``u_bank3``
     - A
     - 8.64, 142.992, 277.344, 411.696
     - 224.64
     - R0
   * - ``u_bank4`` to ``u_bank7``
     - B
     - 8.64, 142.992, 277.344, 411.696
     - 5.4
     - MX

.. list-table:: Top pins in ``top-release-1.0``
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west, within the band
     - ``clk``, ``rst_n``, ``lookup_*`` (``lookup_ready`` included)
     - M4
     - 137
   * - east, within the band
     - ``result_*``
     - M4
     - 32
   * - north
     - ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - M7
     - 293
   * - whole die
     - ``VDD``, ``VSS``
     - M9
     - 101 straps per rail

The north pins reach the band over the north row on M7, which the partitions
leave free.

Every signal pin of the partition lies on the edge that faces the band, 833
pins at a pitch of 0.149 um, alternating M3 and M5 (417 on M3, 416 on M5,
from x = 1.017 to 124.713 um). Its supply pins are on M6. Because the south
row is mirrored about the x axis only, each pin keeps its x position, and one
pin order serves all eight placements, north row R0 and south row MX. The order,
west to east, is given by group below, each bus from bit 0 up. The pin order
table gives every pin with its layer and position.

.. list-table:: Partition pin order, west to east
   :header-rows: 1

   * - group
     - ports
   * - lookup request
     - ``req_lookup``, ``req_lookup_bucket``, ``req_key``
   * - lookup result
     - ``rsp_valid``, ``rsp_hit``, ``rsp_slot``, ``rsp_action``,
       ``rsp_error``
   * - bucket data of the west SRAM pair
     - ``rsp_bucket[0]`` to ``rsp_bucket[255]``
   * - scan, clock and reset
     - ``scan_en``, ``scan_in``, ``clk`` (x = 61.5 um, M5), ``rst_n``,
       ``scan_out``
   * - engine command
     - ``req_op``, ``req_bucket``, ``req_slot``, ``req_hit``, ``req_word``,
       ``req_entry``
   * - engine answers
     - ``rsp_refused``, ``rsp_bucket_valid``, ``rsp_bucket_hits``,
       ``rsp_credit``, ``rsp_clearing``
   * - bucket data of the east SRAM pair
     - ``rsp_bucket[256]`` to ``rsp_bucket[511]``

Clocks
------

.. list-table:: Clock entry points
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - setup and hold uncertainty
   * - ``clk``
     - west edge, M4, y = 142.476 um
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - 25 ps, 8 ps
   * - ``ring_clk``
     - north edge, M7, x = 243.024 um
     - 4 ns (250 MHz)
     - 10 ns
     - 100 ps, 8 ps
   * - partition ``clk``
     - band edge, M5, x = 61.5 um
     - 888.8 ps
     - 10 ns
     - 25 ps, 8 ps

The two clocks are asynchronous, and every crossing between them lies inside
the block. ``clk`` runs from its pin along a balanced trunk in the middle of
the band to one tap for each bank column. Each tap feeds the two partitions
facing it and, through a trim buffer, the top's registers nearest that
column, so every path between the levels and every port path shares the
trunk down to the node where its two clock paths part. The top's registers
are balanced to the partitions' registers, whose arrival is that of the
partition's clock pin plus the partition's insertion delay as flat timing
reads it in place (221.8 ps at SS, 122.7 ps at FF, ``top-flat-1.2``).

The top's figures come from its own clock report (``check-top-clock``) on
the repaired top, run ``top-checks-1.2``, which adds the partition's
insertion delay from its own clock report. The partition's come from
``check-bank-clock`` on ``bank-release-1.1``. Arrivals are in ps from the
clock pin of the level, midway between early and late.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - level
     - figure
     - SS
     - TT
     - FF
   * - top
     - ``clk`` registers (9,600), mean and range
     - 558.3 (547.0 to 591.2)
     - 399.0 (388.6 to 422.3)
     - 308.5 (298.1 to 326.2)
   * - top
     - ``clk`` skew
     - 44.2
     - 33.7
     - 28.1
   * - top
     - ``ring_clk`` registers (219), mean and skew
     - 198.3, 2.2
     - 146.5, 2.3
     - 116.2, 2.4
   * - top
     - partition clock pins (8), range
     - 327.1 to 341.9
     - 235.2 to 246.1
     - 183.7 to 192.0
   * - top
     - partitions' registers (pin mean plus the partition's insertion)
     - 555.0
     - 397.3
     - 308.6
   * - top
     - top registers minus partitions' registers
     - +3.3
     - +1.7
     - 0.0
   * - top
     - port registers of the lookup and result ports (167), mean and range
     - 554.2 (549.2 to 561.4)
     - 397.5 (392.6 to 399.5)
     - 308.6 (302.3 to 311.0)
   * - top
     - port register farthest from the port registers' mean (at most 30)
     - 7.3
     - 5.0
     - 6.3
   * - partition
     - registers (4,452), mean and range
     - 221.8 (214.2 to 226.3)
     - 157.9 (152.3 to 162.1)
     - 122.0 (114.8 to 126.6)
   * - partition
     - skew
     - 12.1
     - 9.9
     - 11.8
   * - partition
     - SRAM clock pins, behind their clock gates
     - 278.9 to 282.4
     - 195.2 to 198.5
     - 147.7 to 150.9

The upper end of the ``clk`` range is set by the two ``eng_entry[66]`` registers
whose clock the ECO delays (see `Release 1.2`_). In sign-off's timing at SS
they arrive at 593.0 and 595.1 ps, and every other ``clk`` register by
567.6 ps (``top-release-1.2``).

Flat timing of both levels (``make flat-clock``, run ``top-flat-1.2``)
gives the balance that the plan asks for: the top's registers lie 1.4 ps
after the partitions' registers at SS and 1.8 ps before them at FF, against
at most 10 ps.

The top's sign-off reads a ``clk`` latency of 563.1 ps and a skew of
40.8 ps at SS, and a port skew, the distance of the farthest lookup or
result port register from the budgets' mean arrival, of 6.6 ps at func SS
(``top-release-1.2``), within its bar of 44.4 ps (5% of the period). The
own report measures from the port registers' own mean instead, so its
figures differ.

Port budgets
------------

A budget is the part of the cycle spent outside the level, as an input or
output delay with the driver and load below. It counts from the mean clock
arrival at the level's registers, not from the clock pin, so the insertion
delay does not consume it. Every lookup, result and partition port is
registered next to its pin. Inside the top, 888.8 - 580 - 25 = 283.8 ps
remain between a lookup or result pin and its register, and inside the
partition 888.8 - 600 - 25 = 263.8 ps.

.. list-table:: Top budgets (``himachal_fc``)
   :header-rows: 1

   * - ports
     - clock
     - func, outside (ps)
     - shift, outside (ps)
   * - ``lookup_valid``, ``lookup_key``, ``lookup_action``,
       ``lookup_learn``, ``lookup_tag``
     - ``clk``
     - 580 max, 0 min
     - 4,000 max, 0 min
   * - ``lookup_ready``, ``result_*``
     - ``clk``
     - 580 max, 0 min
     - 4,000 max, 0 min
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1,600 max, 0 min
     - 4,000 max, 0 min
   * - ``scan_in[126:0]``, ``scan_out[126:0]``
     - ``clk``
     - false path
     - 4,000 max, 0 min
   * - ``scan_in[127]``, ``scan_out[127]``
     - ``ring_clk``
     - false path
     - 4,000 max, 0 min
   * - ``rst_n``
     - none
     - assertion within 888.8, no hold check
     - the same
   * - ``ring_rst_n``
     - none
     - assertion within 4,000, no hold check
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

.. list-table:: Partition budgets (``hfc_bank``, every placement)
   :header-rows: 1

   * - ports
     - clock
     - func, outside (ps)
     - shift, outside (ps)
   * - every input but ``clk``
     - ``clk``
     - 600 max, 0 min
     - 4,000 max, 0 min
   * - every output
     - ``clk``
     - 600 max, 0 min
     - 4,000 max, 0 min

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 3 fF,
at both levels and in both modes.

The top's sign-off times the partitions through their Liberty views, and the
reference register of its budgets is one of the top's own. In flat timing of
both levels the reference is the register nearest the mean of both levels,
which can lie in either. Every reference shares the trunk with the port
registers down to ``trunk_middle``, and the budgets count on that common path
alone. Output paths get its credit (27.6 ps at SS, 15.1 ps at FF,
``top-flat-1.2``). Input paths get none in either analysis, because the timer
does not credit the common path of an input delay's reference pin.

The top's ECO pads each core output until its hold, with the credit of
``trunk_middle`` and no more, has 20 ps at SS and 5 ps at FF, and takes
surplus hold buffers off paths with less than 20 ps of setup slack down to a
floor of 7 ps of hold. It then centres each lookup input between its setup
at SS and its hold at FF, by swapping hold buffers to the low-Vt cell of the
same size and adding one where hold is short. Flat timing and sign-off both
extract with the kit's via resistance.

.. list-table:: Timing at sign-off and in flat timing (ps)
   :header-rows: 1

   * - analysis
     - setup, SS
     - hold, worst corner
     - run
   * - partition sign-off
     - +45.9
     - +12.7 (FF)
     - ``bank-release-1.2``
   * - top sign-off, partitions as views
     - +4.3 (TT +95.2, FF +138.1), ``u_engine.dropped[6]`` into
       ``eng_entry[96]`` of engine port 1
     - +7.7 (FF; TT +19.8, SS +37.7), lookup inputs
     - ``top-release-1.2``
   * - top sign-off, shift mode
     - +526.3
     - +7.7 (FF)
     - ``top-release-1.2``
   * - flat, whole design
     - +4.3 (``eng_entry[96]`` of engine port 1)
     - +7.3 (FF, SS +37.2), core outputs
     - ``top-flat-1.2``
   * - flat, worst bank request path
     - +4.8 (bank 6)
     - +72.5 (bank 7, FF)
     - ``top-flat-1.2``
   * - flat, worst bank return path
     - +11.9 (bank 0)
     - +47.5 (bank 3, FF)
     - ``top-flat-1.2``

Setup is that of mode ``func`` except in the shift row. Flat timing runs at
SS and FF only.

Timing through the views
------------------------

A chip that times the top as its Liberty cell applies the top's SDC of the
mode at the cell's pins. The budgets then need the arrival of the top's
reference register, which the cell hides: ``at_mean_arrival`` returns the
clock alone, and each budget would count from the clock's edge at the pin.
Each budget must be moved as the reference pin would move it. The late
arrival is added to the ``-max`` delay of an input and taken off the
``-min`` delay of an output, and the early arrival is added to the ``-min``
delay of an input and taken off the ``-max`` delay of an output. The
arrivals below are those of the register that ``at_mean_arrival`` picks when
the top's netlist is timed with its SPEF and the partition's views, from the
clock's edge at the port with the SDC's driving cell. They are the same in
both modes. The change's top has arrivals of its own for ``clk``.

.. list-table:: Reference register arrivals (ps, ``top-views-1.2`` and ``top-eco1-views-1.2``)
   :header-rows: 1

   * - clock
     - SS, early and late
     - TT, early and late
     - FF, early and late
   * - ``clk``, repaired top
     - 522.87, 603.18
     - 376.22, 434.47
     - 293.10, 336.97
   * - ``clk``, with the change
     - 523.59, 603.14
     - 377.30, 433.88
     - 293.66, 336.84
   * - ``ring_clk``, both tops
     - 181.92, 213.08
     - 134.90, 157.10
     - 107.29, 124.38

Timed in this way in a chip-level wrapper, the Liberty view gives the worst
setup and hold slack of every lookup and ring input group within 2.6 ps of the
top's netlist with its SPEF, at SS, TT and FF (``top-views-1.2``). It reads
the outputs up to 49 ps worse than the netlist does, because a session that
sees the top's registers credits back the clock path that the reference
register shares with the output's register. A chip's capture registers share
no clock path inside the top with the top's registers, so the view's output
figures are the ones that hold at the chip. With these budgets the view reads
+1.7 ps of setup on the core outputs at func SS and -5.4 ps of hold on
``result_valid`` at FF (-3.1 ps at SS, -4.6 ps at TT), where flat timing of
both levels on the delivered SPEF, in the same run, reads +33.3 and +17.7 ps.
The change's views read +2.1 and -5.0 ps there, against +32.4 and +17.3 ps
flat (``top-eco1-views-1.2``). The top's ECO pads the outputs' hold with the
credit of ``trunk_middle`` counted, which the view cannot give. A chip that
times the top as its Liberty cell must allow for that credit in its own
budgets, or time the top's netlist with its SPEF and the partition's views,
which meet.

Two parts of the top cannot be timed through its Liberty view:

* Resets. The view writes ``rst_n`` and ``ring_rst_n`` as ordinary setup
  checks against their clocks, with the clock latency inside taken off, and
  reads them 105 to 496 ps looser than flat timing. In flat timing the path
  from each pin, with no delay outside, has at least 873.8 ps (``rst_n``)
  and 3,875.9 ps (``ring_rst_n``) of slack at SS, TT and FF
  (``top-views-1.2``). The chip's own path from its reset source to the pin
  must take less than that.
* Scan inputs in ``shift``. The views are written in ``func``, where every
  path from ``scan_in`` is false, and the view has no arc on any
  ``scan_in`` pin. A chip must time the shift mode on the top's netlist
  with its SPEF and the partition's views, which differs from flat timing
  there only by the reference register of the budgets (up to 2.1 ps).

The Liberty writer leaves out every exception given with ``-to`` or
``-through``, and the views hold the ``func`` mode's case analysis without
stating it, so the chip must apply the constraints below beside the views.
It writes them on the top's pins. The rows needed on the netlist apply
where the chip times the top's netlist instead, which holds the clock
crossings between ``clk`` and ``ring_clk``. ``make handoff`` fails where a
delivered SDC lacks a command of this table, which it reads from here.

.. list-table:: Boundary constraints beside the views
   :header-rows: 1

   * - constraint
     - ports
     - mode
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - ``scan_en``
     - func
     - The views are written with ``scan_en`` low and have no arc on it.
       Their arcs hold only while it stays low.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - ``scan_en``
     - shift
     - Selects the scan path. The views do not describe the scan paths, so
       this is needed on the netlist.
   * - ``set_false_path -from [get_ports {scan_in[*]}]``
     - ``scan_in``
     - func
     - No flop takes its scan input while ``scan_en`` is low. The view
       already has no arc on ``scan_in``, so this is needed on the netlist.
   * - ``set_false_path -to [get_ports {scan_out[*]}]``
     - ``scan_out``
     - func
     - The scan outputs have no function. The writer leaves this exception
       out, so the view keeps a clock-to-output arc on every ``scan_out``.
   * - ``set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]``
     - ``rst_n``
     - func, shift
     - The assertion must reach the reset synchronizer within one ``clk``
       period, whatever the clock latency. The view does not keep the
       bound (see the resets above).
   * - ``set_false_path -hold -from [get_ports rst_n]``
     - ``rst_n``
     - func, shift
     - An asynchronous assertion has no hold check. The view has no hold
       arc on ``rst_n``, so this is needed on the netlist.
   * - ``set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]``
     - ``ring_rst_n``
     - func, shift
     - As for ``rst_n``, within one ``ring_clk`` period.
   * - ``set_false_path -hold -from [get_ports ring_rst_n]``
     - ``ring_rst_n``
     - func, shift
     - As for ``rst_n``.
   * - ``set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
     - none, inside the top
     - func, shift
     - Bridge crossings into the core domain, bounded so that the held
       words arrive before the synchronized level that loads them. Needed
       on the netlist.
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
     - none, inside the top
     - func, shift
     - The crossings have no hold check. Needed on the netlist.
   * - ``set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]``
     - none, inside the top
     - func, shift
     - Bridge crossings into the ring domain, bounded in the same way.
       Needed on the netlist.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]``
     - none, inside the top
     - func, shift
     - The crossings have no hold check. Needed on the netlist.

Power
-----

The partition has rails on M1 and M2, straps on M5 (0.12 um) and M6
(0.288 um) every 5.4 um, and its supply pins are its M6 straps, 75 a rail.
The SRAMs' M4 supply bars join the M5 straps that cross them. The top has the
same rails and M5 and M6 straps where its own cells stand. Its M7 straps
(0.544 um every 10.8 um) join the band's M6 straps and the partitions' M6
pins to the mesh.
The mesh covers the whole die on M8 and M9 with 1.6 um straps every 5.4 um in
each rail, VDD and VSS alternating 2.7 um apart. The top's supply pins are
its 101 M9 straps in each rail.

The static drop is shared as 1.0% inside the partition and 2.0% at the top,
of the 0.7 V supply. The top's figure holds for this bump pattern only. Each
rail's bumps stand on a 100 um grid centred on the die, and each bump's 16 um
pad feeds the M9 straps of its rail beneath it at points 3.2 um apart. The
sign-off configuration of the top holds these points, as
``scripts/bump_sources.py`` writes them.

.. list-table:: Bumps
   :header-rows: 1

   * - rail
     - columns, x (um)
     - rows, y (um)
     - bumps
     - feed points
   * - VDD
     - 23.0 + 100 k, k = 0 to 5
     - 32.0 + 100 k, k = 0 to 3
     - 24
     - 300
   * - VSS
     - 23.0 + 100 k, k = 0 to 5
     - 82.0, 182.0, 282.0
     - 18
     - 240

.. list-table:: Power and static drop in the workload at TT (estimates)
   :header-rows: 1

   * - level
     - power
     - worst drop, VDD
     - worst drop, VSS
     - limit
     - run
   * - partition, ideal supplies at its M6 pins
     - 19.4 mW (8.0 mW in the four SRAMs)
     - 0.43% (3.0 mV)
     - 0.43% (3.0 mV)
     - 1.0%
     - ``bank-release-1.2``
   * - top, ideal supplies at the bump feed points
     - 194.3 mW (39.1 mW in the top's own cells)
     - 1.17% (8.2 mV)
     - 1.15% (8.0 mV)
     - 2.0%
     - ``top-release-1.2``

The partition's views carry no power. The top's sign-off counts each
partition at 19.398 mW, the partition's own sign-off figure
(``power.macro_mw.hfc_bank`` in the top's sign-off configuration), in its
power and in the static drop. In
``top-release-1.2`` the partitions' supply pins lie 3.8 to 4.3 mV down on
VDD and 5.2 to 6.4 mV up on VSS. The worst points are clock buffers in the
band toward the east end. The package and the chip's grid above M9 are not
in these figures.

Resets
------

``rst_n`` (core domain) enters at the west edge and ``ring_rst_n`` (ring
domain) at the north edge. Both are active low, asserted asynchronously and
released by a two-flop synchronizer on their own clock, so the chip needs no
timing relation between a reset and its clock. ``rst_n`` holds
``lookup_ready`` low through its synchronizer's output from the moment it
falls, as ``ring_rst_n`` holds the ring outputs. The register behind
``lookup_ready`` is masked while it may be metastable, because that output
reaches it at a time unrelated to ``clk``. The SDCs bound the assertion
path to one period of the clock and have no hold check on it (recovery slack
+873.8 ps at func SS, ``top-release-1.2``). The synchronized core reset
reaches all eight partitions and the top's units through a register tree of
equal depth, so they leave reset in the same cycle. The partition's
``rst_n`` is synchronous and comes only from that tree.

Either reset can be asserted alone. The table gives what each does at the
ports.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - ports
     - core reset (``rst_n`` low)
     - ring reset (``ring_rst_n`` low)
   * - ``lookup_ready``
     - falls with ``rst_n``, without a ``clk`` edge, and stays low at every
       ``clk`` edge while ``rst_n`` is low. It rises at the edge after the
       table clear ends in all eight banks (266 cycles after ``rst_n``
       rises, ``sim-top-reset`` in ``top-checks-1.2``)
     - unchanged
   * - ``result_*``
     - the lookup pipeline is cleared. Results of requests taken before
       ``rst_n`` falls may still leave at the first two ``clk`` edges after
       it falls, and none leaves later
     - unchanged, lookups continue
   * - ``ring_out_*``
     - the ring station keeps running. Every well-formed command is answered
       NOT_READY at once while the core is in reset or clearing, and a
       command that was inside the core when the reset came is answered
       NOT_READY
     - ``ring_out_valid`` and ``ring_out_data`` fall with ``ring_rst_n``,
       without a ``ring_clk`` edge, and stay low up to the fifth rising edge
       of ``ring_clk`` after ``ring_rst_n`` rises. A response that was due
       is not sent
   * - ``ring_in_*``
     - frames are taken and forwarded as usual
     - words sampled before the reset ends are dropped, and so is a frame
       still in progress at that edge
   * - tables and registers
     - configuration registers, engine, learn queue, pending-write buffers
       and hit bitmaps cleared, and the tables walked after the release
     - undisturbed. A command already in the core is finished and its
       response discarded

Scan
----

In mode ``shift`` ``scan_en`` is high and both clocks run at 10 ns (100 MHz).
The resets stay inactive while the chains shift, and the tester releases them
only between patterns. The four reset-synchronizer flops are the only flops
outside the chains, and no scanned flop has an asynchronous reset. Every scan
port has a tester budget of 4 ns of the 10 ns period on the clock of its
chain. In mode ``func`` ``scan_en`` is low and the scan ports have no
function.

The block has 128 chains on ``scan_in[127:0]`` and ``scan_out[127:0]``, and
each partition 12 on ``scan_in[11:0]`` and ``scan_out[11:0]``. Top chain
``12 * b + c`` is chain ``c`` of bank ``b`` and passes straight through the
top. The ASAP7 scan flop drives the next scan input from its inverted output,
so a chain of odd length returns its input inverted. The figures come from
``check-chains`` and ``sim-top-scan`` on the repaired top (``top-checks-1.2``)
and on the change's top (``top-eco1-checks-1.2``), which also wrote the
change's stitch record and scan table.

.. list-table:: Scan chains
   :header-rows: 1

   * - top chains
     - flops
     - clock
     - flops a chain
     - inverting
   * - 0 to 95
     - the partitions' chains
     - ``clk``
     - 371
     - yes
   * - 96, 98, 101, 106, 108, 111, 114, 116, 119, 121 and 124
     - the top's own
     - ``clk``
     - 309
     - yes
   * - 103
     - the top's own, and the bypass flop with the change
     - ``clk``
     - 309, and 310 with the change
     - yes, and no with the change
   * - the other 19 chains from 97 to 126
     - the top's own
     - ``clk``
     - 310
     - no
   * - 127
     - ring station and the ring end of the bridge
     - ``ring_clk``
     - 217
     - yes

The chains hold 45,431 flops in the repaired top and 45,432 with the change,
none longer than the limit of 400. Of the 128 chains, 109 invert in the
repaired top and 108 with the change. The bypass flop sits in chain 103
right after ``u_merge.merged_learn`` and drives the scan input of
``u_engine.u_kick.hash_key[59]``. Every chain holds flops of one clock.
Chain 127 is shifted by ``ring_clk`` and the others by ``clk``. The first
stages of the three bridge synchronizers lie inside chains 97 and 127, and
no chain ends on one.

Estimates on the SRAM model
---------------------------

Each partition holds four ``fakeram_256x128`` macros, which the kit provides
as an abstract model only. It has a typical Liberty view, a LEF and no
layout. The figures that rest on it are estimates.

.. list-table::
   :header-rows: 1

   * - what
     - how it is modelled
     - figures that depend on it
   * - SRAM timing
     - the typical view at every corner, with derates of 0.90 and 1.10 on
       the macro in place of the 5% used elsewhere
     - the partition's slacks on paths into and out of the SRAMs
       (``bank-release-1.0``)
   * - SRAM power
     - 2.0 mW a macro in the workload, the macro's gated Liberty power
       (1.292 mW on average in ``bank-release-1.0``) plus 0.707 mW added
       in the partition's sign-off configuration
     - partition 19.4 mW (``bank-release-1.2``), top 194.3 mW
       (``top-release-1.2``)
   * - static drop
     - the powers above
     - partition 0.43%, top 1.17% (VDD) and 1.15% (VSS)
   * - layout
     - an empty cell in both GDS files, which DRC and LVS see as its LEF
       pins
     - the chip's GDS merge must supply the macro's layout, and the
       macro's inside is unchecked

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
     - run
   * - hand-off views
     - through the top's Liberty view with the delivered budgets, -5.4 ps
       of hold on the core outputs at FF (-3.1 ps at SS, -4.6 ps at TT),
       and -5.0 ps at FF through the change's view. Flat timing of both
       levels on the delivered SPEF, in the same runs, reads +17.7 and
       +17.3 ps there
     - the views are not signed off themselves. The view has no common
       clock path to credit at the outputs, and the ECO pads the outputs'
       hold with the credit of ``trunk_middle`` counted (see `Timing
       through the views`_)
     - ``top-views-1.2``, ``top-eco1-views-1.2``
   * - what the top's Liberty cannot time
     - the resets read 105 to 496 ps loose, and ``scan_in`` has no arc
     - the writer turns the reset bounds into setup checks that count the
       clock latency, and the view is written from the ``func`` constraints
       alone, where paths from ``scan_in`` are false. The chip times these
       as `Timing through the views`_ says
     - ``top-views-1.2``
   * - SRAM figures
     - see `Estimates on the SRAM model`_
     - typical-only abstract model
     - ``bank-release-1.0``, ``top-release-1.2``
   * - DRC coverage
     - DRC ran on 37 of the partition's 182 windows and on 407 of the top's
       2,035 windows, with 12 and 17 rules not judged and no marker in a
       judged rule, and on 407 windows of the change's top, with the same
       17 rules not judged and no marker in a judged rule. Five
       draws of the partition took in 74 distinct windows. The two draws of
       the top that took in 576 were made on release 1.0's layout, and the
       top's layout of release 1.2 was drawn once
     - the sign-off checks a sample of 10 um windows, and counts without
       judging the rules that stock blocks also break, such as the spacing
       of M4 and M5 wires and the via arrays under the supply straps
     - ``bank-release-1.2``, ``top-release-1.2``,
       ``top-eco1-release-1.2``, ``bank-drc-1.0-s0`` to ``s4``,
       ``top-drc-1.0-s0`` and ``s1``
   * - LVS
     - passed at both levels and on the change's top
     - LVS traced the GDS's metal and vias to the cells' pins, and no device
       was extracted
     - ``bank-release-1.2``, ``top-release-1.2``, ``top-eco1-release-1.2``
   * - equivalence with the RTL
     - partition proved. Top and change's top compared, not proved
     - equivalence was compared with ``scan_en`` at 0 only. In the top, 21
       of 31,715 compare points (the hash outputs and
       ``u_engine.u_kick.hash_out[19]``) rest on 64 random runs of 20,000
       cycles, not a proof, and in the change's top 20 of 31,718 (the hash
       outputs). The scan outputs of both levels were not compared
     - ``bank-release-1.2``, ``top-release-1.2``, ``top-eco1-release-1.2``
