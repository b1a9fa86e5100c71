Himachal-FC integration notes
=============================

Himachal-FC is delivered as one hard block, ``himachal_fc``, which holds eight
placements of the hardened bank partition ``hfc_bank`` around a band of top
logic. A chip places the top level as a macro. The partition's views are
delivered with it, because the top's timing views and checks are built on
them. Ports and protocols are specified in the Himachal-FC interface, and the
floorplan, clocking and budgets are derived in the Himachal-FC design plan.

Every figure below names the run that produced it, as in the run table. The
layouts are those of release 1.0 (commit ``d134a69``, tag ``v1.0``), built by
one ``make signoff`` and one ``make handoff`` from a clean checkout. The
partition run ``bank-release-1.0`` and the top run ``top-release-1.0`` both
gave SIGNOFF PASS, and flat timing of both levels on that layout is run
``top-flat-1.0``. The sign-off's DRC, LVS and equivalence checks cover part
of each level, as the last section states. What remains open is listed
there.

Views
-----

``make handoff`` builds the views of both levels from the routed layouts into
``build/handoff/``, with one folder for each level, and writes
``build/handoff/MANIFEST`` with the size and SHA-256 checksum of each of the
29 files. The pin order and port budgets are also committed under
``handoff/``, and ``make handoff`` fails if a rebuilt copy differs from the
committed one. In the table, ``<corner>`` is ``SS``, ``TT`` or ``FF`` and
``<mode>`` is ``func`` or ``shift``.

.. list-table:: Hand-off files of release 1.0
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
     - extracted from the routed layout in the session of that corner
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
       at SS and FF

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
the band, with one tap for each bank column that feeds the two partitions
facing it. The top's own registers are balanced to the partitions'
registers, whose arrival is that of the partition's clock pin plus the
partition's own insertion delay.

The top's figures come from its own clock report (``check-top-clock``) on
``top-release-1.0``, and the partition's from ``check-bank-clock`` on
``bank-release-1.0``. Arrivals are in ps from the clock pin of the level,
midway between early and late.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - level
     - figure
     - SS
     - TT
     - FF
   * - top
     - ``clk`` registers (9,584), mean and range
     - 562.0 (517.8 to 577.3)
     - 414.5 (376.7 to 427.9)
     - 327.5 (291.8 to 339.2)
   * - top
     - ``clk`` skew
     - 59.6
     - 51.3
     - 47.4
   * - top
     - ``ring_clk`` registers (219), mean and skew
     - 207.3, 2.0
     - 153.9, 1.8
     - 122.0, 2.1
   * - top
     - partition clock pins (8), range
     - 352.7 to 368.6
     - 252.3 to 263.8
     - 195.9 to 204.5
   * - top
     - partitions' registers (pin mean plus the partition's insertion)
     - 582.4
     - 415.9
     - 322.1
   * - top
     - top registers minus partitions' registers
     - -20.5
     - -1.4
     - +5.4
   * - top
     - port registers of the lookup and result ports (167), mean and range
     - 554.5 (550.0 to 575.6)
     - 401.9 (396.7 to 426.5)
     - 312.5 (307.0 to 337.9)
   * - top
     - port register farthest from the port registers' mean (at most 30)
     - 21.1
     - 24.6
     - 25.5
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

The top's sign-off (``top-release-1.0``) counts port budgets from a mean
``clk`` arrival of 561.4, 415.3 and 328.8 ps at SS, TT and FF, and a mean
``ring_clk`` arrival of 206.3, 153.1 and 121.4 ps. Its port skew, the
distance of the farthest lookup or result port register from that mean, is
16.3, 21.1 and 22.9 ps at SS, TT and FF, within its bar of 44.4 ps (5% of the
period). The own report measures from the port registers' own mean instead,
so its figures differ.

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

The top's sign-off times the partitions through their Liberty views, and
the reference register of its budgets is one of the top's own. Its clock and
the port registers' clocks share the top's tree from the pin to where they
part, and sign-off credits that common path back. In flat timing of both
levels the reference is a partition's register. Its clock leaves the pin on
the partitions' trunk, which shares no cell with the tree of the top's
registers, so a port path keeps the full 5% derate on both clock branches
and gets no common-path credit. Flat timing therefore sees less margin at
the lookup and result ports than the top's sign-off does.

The top's ECO covers that loss. It delays the clock of port registers that
arrive 8 ps or more ahead of the mean, takes surplus hold buffers off paths
with less than 20 ps of setup slack, and pads each core output until its
hold, timed without the common-path credit, has 20 ps at SS and 5 ps at FF.
Every port meets in flat timing of ``top-flat-1.0``, as the table shows. A
chip that times the block flat against these budgets loses the same credit.

.. list-table:: Timing at sign-off and in flat timing (ps)
   :header-rows: 1

   * - analysis
     - setup, SS
     - hold, worst corner
     - run
   * - partition sign-off
     - +45.9
     - +12.7 (FF)
     - ``bank-release-1.0``
   * - top sign-off, partitions as views
     - +6.8 (TT +89.5, FF +129.1)
     - +7.6 (TT, SS +8.9, FF +10.3)
     - ``top-release-1.0``
   * - top sign-off, shift mode
     - +508.6
     - +7.6 (TT)
     - ``top-release-1.0``
   * - flat, whole design
     - +4.2 (``result_error``)
     - +5.4 (FF, SS +9.6), result outputs
     - ``top-flat-1.0``
   * - flat, worst bank request path
     - +44.4 (bank 0)
     - +30.5 (bank 0, FF)
     - ``top-flat-1.0``
   * - flat, worst bank return path
     - +25.1 (bank 0)
     - +46.4 (bank 3, FF)
     - ``top-flat-1.0``

Setup is that of mode ``func`` except in the shift row. Flat timing runs at
SS and FF only.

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
     - ``bank-release-1.0``
   * - top, ideal supplies at the bump feed points
     - 194.2 mW (39.0 mW in the top's own cells)
     - 1.17% (8.2 mV)
     - 1.11% (7.8 mV)
     - 2.0%
     - ``top-release-1.0``

In ``top-release-1.0`` the partitions' supply pins lie 3.8 to 4.3 mV down on
VDD and 5.2 to 6.4 mV up on VSS. The worst points are clock buffers in the
band near the engine at the east end. The package and the chip's grid above
M9 are not in these figures.

Resets
------

``rst_n`` (core domain) enters at the west edge and ``ring_rst_n`` (ring
domain) at the north edge. Both are active low, asserted asynchronously and
released by a two-flop synchronizer on their own clock, so the chip needs no
timing relation between a reset and its clock. The SDCs bound the assertion
path to one period of the clock and have no hold check on it (recovery slack
+774.5 ps at func SS, ``top-release-1.0``). The synchronized core reset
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
       after ``rst_n`` rises, ``sim-top-reset`` on ``top-release-1.0``)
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
``check-chains`` and ``sim-top-scan`` on ``top-release-1.0``.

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
       (``bank-release-1.0``)
   * - SRAM power
     - 2.0 mW a macro in the workload, the macro's gated Liberty power
       (1.292 mW on average in ``bank-release-1.0``) plus 0.707 mW added
       in the partition's sign-off configuration
     - partition 19.4 mW (``bank-release-1.0``), top 194.2 mW
       (``top-release-1.0``)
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
   * - balance of the top's registers with the partitions'
     - mean clock arrival in flat timing 538.3 ps at the top's registers and
       569.9 ps at the partitions' at SS (307.8 and 313.6 ps at FF), 563.2 ps
       (SS) and 312.4 ps (FF) over all registers
     - the ECO balances the two groups on the layout session's figures, in
       which the partitions' registers arrive at the pin plus the
       partition's own insertion delay (221.8 ps at SS). Flat timing reads
       that insertion 12.5 ps shorter in place, and the top's registers
       23.7 ps earlier than the layout session does (562.0 ps) on the same
       extraction, for a cause not yet found. A delay buffer is worth 32 to
       43 ps, so the balance cannot land closer than half of that. Every port
       and bank path meets in flat timing all the same
     - ``top-flat-1.0``, ``top-release-1.0``
   * - hand-off views
     - none
     - the views are not signed off themselves. No sign-off run reads the
       top's own Liberty or LEF, and the top's Liberty is written from the
       ``func`` constraints alone
     - ``top-release-1.0``
   * - exceptions in the top's Liberty
     - none
     - the Liberty leaves out the exceptions written with ``-to`` or
       ``-through`` (for example the false path to ``scan_out`` in
       ``func``), as the layout tool warns when it writes the view. A chip
       that times the top through its Liberty must apply them from the
       top's SDC
     - ``top-release-1.0``
   * - SRAM figures
     - see `Estimates on the SRAM model`_
     - typical-only abstract model
     - ``bank-release-1.0``, ``top-release-1.0``
   * - DRC coverage
     - DRC ran on 37 of the partition's 182 windows and on 407 of the top's
       2,035 windows, with 12 and 17 rules not judged. Five draws of the
       partition covered 74 windows and two of the top 576, with no marker
       in a judged rule
     - the sign-off checks a sample of 10 um windows, and counts without
       judging the rules that stock blocks also break, such as the spacing
       of M4 and M5 wires and the via arrays under the supply straps
     - ``bank-drc-1.0-s0`` to ``s4``, ``top-drc-1.0-s0`` and ``s1``
   * - LVS
     - passed at both levels
     - LVS traced the GDS's metal and vias to the cells' pins, and no device
       was extracted
     - ``bank-release-1.0``, ``top-release-1.0``
   * - equivalence with the RTL
     - partition proved; top compared, not proved
     - equivalence was compared with ``scan_en`` at 0 only. In the top, 20 of
       31,667 compare points (the hash outputs) rest on 20,000 random cycles,
       not a proof, and the partition's 12 ``scan_out`` bits were not
       compared
     - ``bank-equiv-1.0``, ``top-release-1.0``
