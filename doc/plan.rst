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

Engine command path
~~~~~~~~~~~~~~~~~~~

The engine drives one command word and one write-entry bus for each table
side from registers at the east end (edge *e*). The request crossbar decodes
the bank select after that register, so only the addressed bank sees a
non-idle ``req_op`` (CLEAR goes to all four banks of a side). The bank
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
       restore all credits, then issue CLEAR to all eight banks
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
