Himachal-FC integration notes
=============================

Himachal-FC is delivered as one hard block, ``himachal_fc``, which holds eight
placements of the hardened bank partition ``hfc_bank`` around a band of top
logic. A chip places the top level as a macro. The partition's views are
delivered with it, because the top's timing views and checks are built on
them. Ports and protocols are specified in the Himachal-FC interface, and the
floorplan, clocking and budgets are derived in the Himachal-FC design plan.

Every figure below names the run that produced it, as in the run table. The
current layouts are those of the partition run ``bank-closure-10`` (whole
sign-off, SIGNOFF PASS, on the layout first released in ``bank-release-8``)
and of the top run ``top-closure-10d``. The block is not signed off. The
open items are listed in the last section.

Views
-----

``make handoff`` builds the views of both levels from the routed layouts into
``build/handoff/hfc_bank/`` and ``build/handoff/himachal_fc/``. The committed
files in the table are part of the delivery too. ``make handoff`` rebuilds the
two tables under ``handoff/`` and fails if a rebuilt copy differs from the
committed one.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - routed netlist (Verilog)
     - both
     - the top's netlist instantiates ``hfc_bank`` eight times
   * - GDS
     - both
     - the top's GDS contains the partition's, and the SRAM is an empty cell
       in both (see `Estimates on the SRAM model`_)
   * - LEF abstract
     - both
     - signal pins, supply pins and blockages
   * - Liberty at SS, TT and FF
     - both
     - each corner written in its own session with only that corner's
       libraries loaded, from an SDC without the ``set_driving_cell``
       lines
   * - SPEF
     - both
     - extracted from the routed layout
   * - SDC of modes ``func`` and ``shift``
     - both
     - the committed constraints of each level
   * - ``handoff/hfc_bank_pin_order.tsv``
     - partition
     - every signal pin in order, generated from the routed partition
   * - ``handoff/hfc_bank_port_budgets.tsv``
     - partition
     - the budget of every port, generated from the partition's sign-off
       configuration
   * - ``runs/himachal_fc_bank_slack.rst``
     - top
     - slack of each bank's request and return paths in flat timing of both
       levels, written by ``make flat-timing``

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
that sets ``clock_tree_built`` to 1 and propagates the clocks, or it must
replace the budget lines with delays from the reference arrivals in
`Clocks`_.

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
     - ``bank-closure-10``
   * - ``himachal_fc``
     - 546.048 x 363.96 (1.5 to 1)
     - 198,740
     - ``top-closure-10d``

The partitions stand in two rows of four with 8.64 um channels between them
and at the west and east edges. The band of top logic runs the full width
between the rows, from y = 139.32 to 224.64 um.

.. list-table:: Partition placements in ``top-closure-10d``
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

.. list-table:: Top pins in ``top-closure-10d``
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
the band, with one tap for each bank column that feeds the two partitions
facing it. The top's own registers are balanced to the partitions'
registers, whose arrival is that of the partition's clock pin plus the
partition's own insertion delay.

The top's figures come from the own clock report (``check-top-clock``) on
``top-closure-10d``, and the partition's from ``check-bank-clock`` on the
layout of ``bank-release-8``, which ``bank-closure-10`` signed off unchanged.
Arrivals are in ps from the clock pin of the level, midway between early and
late.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - level
     - figure
     - SS
     - FF
   * - top
     - ``clk`` registers (9,584), mean and range
     - 562.0 (518.1 to 577.8)
     - 327.5 (293.1 to 339.4)
   * - top
     - ``clk`` skew
     - 59.8
     - 46.3
   * - top
     - ``ring_clk`` registers (219), mean and skew
     - 207.3, 2.0
     - 122.0, 2.1
   * - top
     - partition clock pins (8), range
     - 353.0 to 369.0
     - 196.0 to 204.7
   * - top
     - partitions' registers (pin mean plus own insertion)
     - 582.8
     - 322.2
   * - top
     - top registers minus partitions' registers
     - -20.8
     - +5.2
   * - top
     - port registers of the lookup and result ports (167), range
     - 527.3 to 577.1
     - 294.9 to 339.3
   * - top
     - port register farthest from the port registers' mean
     - 41.9
     - 37.1
   * - partition
     - registers (4,452), mean and range
     - 221.8 (214.2 to 226.3)
     - 122.0 (114.8 to 126.6)
   * - partition
     - skew
     - 12.1
     - 11.8
   * - partition
     - SRAM clock pins, behind their clock gates
     - 278.9 to 282.4
     - 147.7 to 150.9

The top's sign-off (``top-closure-10d``) counts port budgets from a mean
``clk`` arrival of 561.1 ps at SS and 328.7 ps at FF, and a mean ``ring_clk``
arrival of 206.3 ps at SS and 121.4 ps at FF. Its port register skew is
39.0 ps at SS and 34.9 ps at FF, within its bar of 44.4 ps (5% of the
period).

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

The top's sign-off times the partitions through their Liberty views, so the
mean that it counts the top's budgets from is that of the top's own registers.
Flat timing of both levels takes the mean over all registers, the
partitions' 35,616 included. At SS the partitions' registers arrive 20.8 ps
after the top's, so in flat timing the top's inputs arrive later and its
outputs are required later than in the top's sign-off. This is why the
lookup inputs read -11.9 ps in flat timing against -2.2 ps at sign-off, and
the result outputs miss hold only in flat timing. A chip that times the block
flat sees the same shift, unless it takes the reference for these budgets
from the top's own registers, as the top's sign-off does.

.. list-table:: Timing at sign-off and in flat timing (ps)
   :header-rows: 1

   * - analysis
     - setup, func SS
     - hold, func FF
     - run
   * - partition sign-off
     - +45.9
     - +12.7
     - ``bank-closure-10``
   * - top sign-off, partitions as views
     - -2.2 (TT +71.1, FF +109.0)
     - +12.2
     - ``top-closure-10d``
   * - top sign-off, shift mode
     - +508.6
     - +12.2
     - ``top-closure-10d``
   * - flat, whole design
     - -11.9
     - -10.3 (SS -26.1)
     - ``top-flat-10d``
   * - flat, worst bank request path
     - +43.1 (bank 0)
     - +30.5 (bank 0)
     - ``top-flat-10d``
   * - flat, worst bank return path
     - +25.0 (bank 0)
     - +46.5 (bank 2)
     - ``top-flat-10d``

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
     - ``bank-closure-10``
   * - top, ideal supplies at the bump feed points
     - 194.2 mW (39.0 mW in the top's own cells)
     - 1.17% (8.2 mV)
     - 1.11% (7.8 mV)
     - 2.0%
     - ``top-closure-10d`` after ``bank-closure-10``

In the top's run the partitions' supply pins lie 3.8 to 4.3 mV down on VDD and
5.2 to 6.4 mV up on VSS. The worst points are clock buffers in the band near
the engine at the east end. The package and the chip's grid above M9 are not
in these figures.

Resets
------

``rst_n`` (core domain) enters at the west edge and ``ring_rst_n`` (ring
domain) at the north edge. Both are active low, asserted asynchronously and
released by a two-flop synchronizer on their own clock, so the chip needs no
timing relation between a reset and its clock. The SDCs bound the assertion
path to one period of the clock and have no hold check on it (recovery slack
+774.5 ps at func SS, ``top-closure-10d``). The synchronized core reset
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
     - falls at the first ``clk`` edge after ``rst_n`` falls, and rises at
       the edge after the table clear ends in all eight banks (266 cycles
       after ``rst_n`` rises, ``sim-top-reset`` on ``top-closure-10d``)
     - unchanged
   * - ``result_*``
     - the lookup pipeline is cleared
     - unchanged, lookups continue
   * - ``ring_out_*``
     - the ring station keeps running. Every command is answered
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
``check-chains`` and ``sim-top-scan`` on ``top-closure-10d``.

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
   * - 96 to 126 but 106, 116 and 126
     - the top's own
     - ``clk``
     - 309
     - yes
   * - 106, 116, 126
     - the top's own
     - ``clk``
     - 310
     - no
   * - 127
     - ring station and the ring end of the bridge
     - ``ring_clk``
     - 217
     - yes

The chains hold 45,415 flops, none longer than the limit of 400. Every chain
holds flops of one clock. Chain 127 is shifted by ``ring_clk`` and the others
by ``clk``. The first stages of the three bridge synchronizers lie
inside chains 97 and 127, and no chain ends on one.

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
       (``bank-closure-10``)
   * - SRAM power
     - 2.0 mW a macro in the workload, the macro's gated Liberty power
       (1.293 mW in ``bank-ir-4``) plus 0.707 mW added in the partition's
       sign-off configuration
     - partition 19.4 mW, top 194.2 mW
   * - static drop
     - the powers above
     - partition 0.43%, top 1.17% (VDD) and 1.11% (VSS)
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
   * - top setup, func SS
     - -2.2 ps on seven lookup inputs into ``u_lookup_port.port_key``,
       -6.2 ps in all
     - each input carries seven hold buffers from the hold repair on global
       routes, and the lookup port's registers arrive 35 ps ahead of the
       mean that the input budget counts from
     - ``top-closure-10d``
   * - flat setup, func SS
     - -11.9 ps on the lookup inputs
     - flat timing counts the input budget from the mean of all registers,
       and the partitions' registers arrive 20.8 ps after the top's
     - ``top-flat-10d``
   * - flat hold on ``result_valid`` and ``result_tag``, func and shift
     - -26.1 ps at SS, -10.3 ps at FF
     - the same offset of the mean, for the output budget. At FF the own
       clock report does not show that offset (the partitions' registers
       arrive 5.2 ps before the top's), so the FF figure is not yet explained
     - ``top-flat-10d``
   * - port registers against their mean
     - 41.9 ps at SS and 37.1 ps at FF, against the plan's 30 ps
     - lookup port registers at 527 ps at the west end and result
       registers up to 577 ps at the east end (SS)
     - ``top-closure-10d``, ``check-top-clock``
   * - whole sign-off of the top
     - SIGNOFF FAIL with 26 checks passed, setup open, levels and record
       failed
     - the partition's run was not yet in the build folder. After
       ``bank-closure-10``, levels, power and drop passed on the same layout
       and the figures were recorded, but no whole run has been made since
     - ``top-closure-10d``
   * - clean build
     - none
     - the runs above were incremental builds by make, not one
       ``make signoff`` from a clean checkout
     - ``top-closure-10d``, ``bank-closure-10``
   * - later flow
     - none
     - the top's ECO changed after ``top-closure-10d`` (commit ``15b8155``)
       to bring the port registers to the mean arrival and take surplus hold
       buffers off setup misses. No layout of that flow is recorded, and
       ``make handoff`` on it routes a new top whose figures are not these
     - none
   * - SRAM figures
     - see `Estimates on the SRAM model`_
     - typical-only abstract model
     - ``bank-closure-10``, ``top-closure-10d``
