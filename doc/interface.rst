Himachal-FC interface
=====================

Himachal-FC is the flow cache of one switch pipe. It accepts one lookup per
core cycle on its west edge and returns the result exactly 11 cycles later on
its east edge. A 16-bit register ring on the north edge carries configuration,
entry installs and deletes, and hit-bitmap reads. This document gives
everything that can be seen at the ports of the top level ``himachal_fc`` and
of the bank partition ``hfc_bank``. Timing in cycles refers to rising edges of
``clk`` unless ``ring_clk`` is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion, synchronized inside
   * - ``lookup_valid``
     - in
     - 1
     - west
     - request valid, taken only while ``lookup_ready`` is high
   * - ``lookup_key``
     - in
     - 104
     - west
     - IPv4 5-tuple
   * - ``lookup_action``
     - in
     - 20
     - west
     - default action, returned on a miss
   * - ``lookup_learn``
     - in
     - 1
     - west
     - insert the flow with the default action if it misses
   * - ``lookup_tag``
     - in
     - 8
     - west
     - returned unchanged with the result
   * - ``lookup_ready``
     - out
     - 1
     - west
     - high when requests are taken
   * - ``result_valid``
     - out
     - 1
     - east
     - one cycle for every request taken, up to a core reset
   * - ``result_hit``
     - out
     - 1
     - east
     - the key was found
   * - ``result_action``
     - out
     - 20
     - east
     - the stored action on a hit, the default action on a miss
   * - ``result_tag``
     - out
     - 8
     - east
     - the request's tag
   * - ``result_learn``
     - out
     - 1
     - east
     - the missed flow will be inserted (see `Result encoding`_)
   * - ``result_error``
     - out
     - 1
     - east
     - a slot read for this lookup failed its parity check
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous assertion, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - north
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ring word valid
   * - ``ring_out_data``
     - out
     - 16
     - north
     - ring word
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 128
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 128
     - north
     - scan chain outputs

All lookup and result ports are registered next to their pins, and
``lookup_ready`` is also held low by the core reset (see `Lookup timing`_).
Ring ports are registered in the ring domain, and the ring outputs are also
held low by the ring reset (see Bridge and resets). Scan chain ``12 * b + c`` of the top is chain
``c`` of bank ``b`` (chains 0 to 95), and chains 96 to 127 hold the top's own
registers. In functional mode ``scan_en`` is low and the scan ports have no
function.

Lookup timing
~~~~~~~~~~~~~

A request is taken when ``lookup_valid`` and ``lookup_ready`` are both high at
a rising edge of ``clk``. If it is taken at edge *n*, the result is launched at
edge *n* + 10 and is sampled by the receiver at edge *n* + 11, so a request
presented in cycle *n* has its result in cycle *n* + 11. The latency is the
same for every bank and every outcome. Results leave in the order the requests
were taken, one for each request except those that a core reset discards (see
`Bridge and resets`_), and ``result_valid`` is low in every other cycle. A
request presented while ``lookup_ready`` is low is ignored and has no
result.

``lookup_ready`` falls as soon as ``rst_n`` falls, through the asynchronous
assertion of the core reset synchronizer and a gate at the port, without
waiting for a ``clk`` edge. It is therefore low at every rising edge of
``clk`` at which ``rst_n`` is low, and no request is taken at such an edge.
It is low while the core is in reset, during the table clear that follows a
core reset, and during the clear that follows a seed write (see `Bridge and
resets`_). Apart from its fall with ``rst_n`` it changes only at a rising
edge of ``clk``.

Result encoding
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - ``result_hit``
     - ``result_action``
     - ``result_learn``
   * - key found in table A or B
     - 1
     - stored action (table A's copy if both hold the key)
     - 0
   * - miss, ``lookup_learn`` low or learning disabled
     - 0
     - ``lookup_action``
     - 0
   * - miss, flow accepted for learning or already waiting to be learned
     - 0
     - ``lookup_action``
     - 1
   * - miss, learn queue full and the flow not already waiting, or core not
       ready
     - 0
     - ``lookup_action``
     - 0

``result_error`` is 1 when any valid slot of either bucket read for the lookup
has even parity broken. A slot with broken parity never matches. It is not
free either, and stays, counted in ``OCCUPANCY``, until a seed write or core
reset clears the tables.

While the lookup bypass is set (``CONTROL`` bit 2), every result is encoded as
the first miss row of the table above, whatever the tables hold (see `Lookup
bypass`_).

``result_learn`` = 1 means that the flow will be inserted with the default
action of the lookup that first queued it, unless the key is found present,
the tables have no room for it within two levels of kicks, its reads are
refused too often, a ring delete of the key cancels it (see `Engine
outcomes`_), or a seed write or core reset empties the learn queue first.
Learned misses of a key already waiting in the learn queue or in an operation
are not queued again.

A learned miss of a key while a ring DELETE of that key is under way, up to
its DONE response, may have ``result_learn`` 0, and is then not counted in
``LEARN_DROPS``.

Lookup bypass
~~~~~~~~~~~~~

``CONTROL`` bit 2 (``bypass``) takes the cache out of the lookup path while
lookups go on. Release 1.2 adds it. Release 1.1 reads the bit as 0 and
ignores writes to it. While the bit is set, every lookup taken still has its
result 11 cycles later, in order, with ``result_hit`` 0, ``result_action``
equal to its own ``lookup_action`` and ``result_learn`` 0, and no learned
miss is offered to the engine, whatever ``lookup_learn`` and ``CONTROL`` bit 0
say. Everything else goes on as with the bit clear. The banks still read and
check every slot, so ``result_error``, ``PARITY_ERRORS`` and the hit bits of
matching slots are set as before, and installs, deletes, bitmap reads, kicks
and learned misses already queued complete normally. The bit serves debug
and the rewriting of entries by ring commands, while the pipe forwards on
the default actions.

A lookup taken at edge *n* reads the bit once, as it stands after edge
*n* + 8, and that one value decides both its result and its learn offer. A
result is therefore always either a normal result or a bypassed one, never a
mixture, and a learn is never offered for a lookup whose result is bypassed.
A ``CONTROL`` write changes the bit at one edge *w* of ``clk``, so lookups
taken before edge *w* - 8 see the old value and those taken at or after it
the new value.
Seen from the ring, every lookup taken before the write's header is sampled
on ``ring_in`` sees the old value, and every lookup taken after the write's
DONE response header appears on ``ring_out`` sees the new value. Lookups in
between may show either value, and their results switch once, in order.

The core reset clears the bit, and a ring reset leaves it as it was. A seed
write clears the tables with ``lookup_ready`` low for the walk whether or not
the bit is set, and leaves ``CONTROL`` as it was, so lookups taken after the
clear are still bypassed if the bit was set.

Entry format
------------

A slot is one 128-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 103:0
     - key
     - IPv4 5-tuple
   * - 123:104
     - action
     - next-hop index
   * - 124
     - valid
     -
   * - 125
     - parity
     - XOR of bits 124:0, so that the word has even parity
   * - 127:126
     - reserved
     - written as zero

An empty slot is written as all zeros.

Hashes
------

Each table has a seeded hash that maps the key to 10 bits: bits 9:8 select the
bank within the table and bits 7:0 are the bucket index. Table A uses
``SEED_A`` and banks 0 to 3, table B uses ``SEED_B`` and banks 4 to 7.

The hash is an H3 hash whose matrix is derived from the 16-bit seed. Bit *j*
(0 to 9) of the hash is the XOR over every key bit *i* (0 to 103) of
``key[i] & m(i, j)``, where

``m(i, j) = seed[(7 * i + 3 * j) mod 16] ^ c(i, j)``

The constants ``c(i, j)`` come from the 16-bit Fibonacci LFSR of the
polynomial x^16 + x^14 + x^13 + x^11 + 1, started at 0xACE1. At step *k*
(0, 1, 2, ...) its output is bit 0 of the state, after which the state ``s``
becomes ``(s >> 1) | ((s[0] ^ s[2] ^ s[3] ^ s[5]) << 15)``. Table A takes
``c(i, j)`` as the output of step ``10 * i + j``. Table B takes
``c(i, j)`` as the output of step ``10 * i + ((j + 5) mod 10)``. Because the
matrix changes with the seed, a new seed changes which keys collide.

The two hashes together map the key linearly onto 20 bits. For about 2% of
seed pairs that map has rank 19 rather than 20, so some pairs of buckets
can never hold the same key (SEED_A 0x0F0F with SEED_B 0xC3A5 is one such
pair). Such a pair still works, with slightly fewer kick paths.

Bank partition ports
--------------------

Every input is registered at the pin on the edge called *t* below, and every
output is driven from a register that is loaded at edge *t* + 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``req_lookup``
     - in
     - 1
     - lookup for this bank
   * - ``req_lookup_bucket``
     - in
     - 8
     - lookup bucket index
   * - ``req_key``
     - in
     - 104
     - lookup key
   * - ``req_op``
     - in
     - 3
     - engine command (table below)
   * - ``req_bucket``
     - in
     - 8
     - engine bucket index
   * - ``req_slot``
     - in
     - 2
     - engine slot for a write
   * - ``req_entry``
     - in
     - 128
     - entry for a write
   * - ``req_hit``
     - in
     - 1
     - hit bit written with the entry
   * - ``req_word``
     - in
     - 6
     - bitmap word index for a bitmap read
   * - ``rsp_valid``
     - out
     - 1
     - lookup result valid
   * - ``rsp_hit``
     - out
     - 1
     - a valid slot with good parity holds the key
   * - ``rsp_slot``
     - out
     - 2
     - matching slot, lowest index if several match
   * - ``rsp_action``
     - out
     - 20
     - action of the matching slot, zero on a miss
   * - ``rsp_error``
     - out
     - 1
     - a valid slot of the bucket has broken parity
   * - ``rsp_refused``
     - out
     - 1
     - an engine read was refused
   * - ``rsp_bucket_valid``
     - out
     - 1
     - ``rsp_bucket`` holds read or bitmap data
   * - ``rsp_bucket``
     - out
     - 512
     - the four slots, slot *s* in bits ``128 * s + 127`` to ``128 * s``
   * - ``rsp_bucket_hits``
     - out
     - 4
     - hit bit of each slot, for a read
   * - ``rsp_credit``
     - out
     - 1
     - one pending-write buffer entry was freed
   * - ``rsp_clearing``
     - out
     - 1
     - the table-clear walk is running
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs

``rsp_*`` outputs other than ``rsp_credit`` and ``rsp_clearing`` are zero in
every cycle in which their valid signal is low, so the return chains can
combine banks with an OR.

Engine commands
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - name
     - effect
   * - 0
     - IDLE
     - none
   * - 1
     - READ
     - read bucket ``req_bucket``; answered at *t* + 3 with
       ``rsp_bucket_valid`` or ``rsp_refused``
   * - 2
     - WRITE
     - post ``req_entry`` to slot ``req_slot`` of bucket ``req_bucket``, and
       set that slot's hit bit to ``req_hit``
   * - 3
     - BITMAP
     - read and clear bitmap word ``req_word``; answered at *t* + 3 with
       ``rsp_bucket_valid`` and the word in ``rsp_bucket[15:0]``
   * - 4
     - CLEAR
     - discard the pending-write buffer, clear the hit bitmap and walk all
       256 addresses
   * - 5 to 7
     -
     - reserved, treated as IDLE

Bank pipeline and visibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup registered at edge *t* reads the four SRAMs at edge *t* + 1 and
searches the pending-write buffer in the same cycle. Its result is loaded into
the output registers at edge *t* + 3. A lookup always has the SRAMs.

A READ registered in the same cycle as a lookup is refused, with no other
effect. Otherwise it reads the SRAMs and the buffer exactly as a lookup does.
READs and lookups are idempotent.

A WRITE registered at edge *w* enters the buffer at edge *w* + 1. The buffer
drains its oldest entry to the SRAM of its slot at any edge at which neither a
lookup nor a READ uses the SRAMs, and the entry leaves the buffer at that edge,
with a pulse on ``rsp_credit`` at the following output edge.

The visibility rule is exact: a lookup or READ registered at edge *t* sees
every WRITE registered at an edge before *t*, and no WRITE registered at *t* or
later. Where several such writes address one slot, the latest one is seen. In
the bucket returned by a READ every slot shows this merged contents.

The buffer holds ``PENDING_DEPTH`` entries (9). The engine keeps a credit
counter of the free entries of each bank and never posts a WRITE to a full
buffer. A WRITE to a full buffer is lost.

Hit bitmap
~~~~~~~~~~

Each bank has one hit bit for each of its 1,024 slots. Bit ``4 * bucket +
slot`` is word ``bit / 16``, bit ``bit mod 16`` in the bitmap word.

* A WRITE registered at edge *w* sets the bit of its slot to ``req_hit`` at
  edge *w* + 1.
* A lookup registered at edge *t* that hits sets the bit of its matching slot
  at edge *t* + 3, unless a WRITE to that slot was registered at *t*, *t* + 1
  or *t* + 2.
* A READ registered at edge *t* returns the bits as they stand just after
  edge *t*.
* A BITMAP read registered at edge *t* returns the word as it stands just
  after edge *t*, and at edge *t* + 1 clears every bit that it returned as
  set, except a bit that a lookup or WRITE sets at that same edge. A hit is
  therefore either returned by one read or left set for the next, never lost
  and never returned twice.
* Reset and CLEAR clear every bit.

The engine orders a BITMAP read against its own operations. The read waits
while an operation holds a lock on a bucket of its word, which is from the
operation's first READ of that bucket until the operation ends, and for a
learned insert that moves residents until the end of its last move's window,
in which a hit on the old slot is still carried to the new copy. Any READ
already on its way to a bucket of the word goes ahead of it. A hit bit that a
move carries to a new slot, or that an in-place rewrite keeps, is therefore
returned either by a BITMAP read issued before the operation read it or by
one issued after the operation ended, never by both, and a hit is never
returned twice. Because the ring carries one transaction at a time, a ring
install or delete never meets a ring BITMAP read.

Table clear
~~~~~~~~~~~

After reset, and after a CLEAR command, ``rsp_clearing`` is high while the
walker writes zeros to all four SRAMs at each address 0 to 255 in turn. The
walker writes at every edge at which no lookup uses the SRAMs. READ and WRITE
commands registered while ``rsp_clearing`` is high are ignored and not
answered. ``rsp_clearing`` falls at the output edge after the last address is
written.

Ring
----

The ring is a chain of stations on ``ring_clk``. A frame is a header word
followed by its payload words, with ``ring_in_valid`` high on every word and
low between frames. The ring carries one transaction at a time: the ring
controller sends one command frame and waits for its response frame before it
sends the next.

The header holds the station address in bits 15:12, the opcode in bits 11:8
and an argument in bits 7:0. Himachal-FC is station 0xC. A frame with another
station address is forwarded to ``ring_out`` one ring cycle later, unchanged.
A command frame for station 0xC is taken off the ring, and a response frame
with station address 0xC is sent when the command completes, after any frame
that is being forwarded. A frame for station 0xC that arrives while a command is outstanding, and any
frame whose header arrives while the station sends a response, is dropped
whole, since the ring protocol does not allow them.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - argument
     - payload words
     - response word
   * - 0x1
     - READ register
     - register address
     - none
     - register value
   * - 0x2
     - WRITE register
     - register address
     - value
     - the payload word as received
   * - 0x3
     - INSTALL
     - 0
     - key bits 15:0, 31:16, 47:32, 63:48, 79:64, 95:80, 103:96 (zero
       extended), action bits 15:0, action bits 19:16 (zero extended)
     - install status
   * - 0x4
     - DELETE
     - 0
     - the seven key words as for INSTALL
     - delete status
   * - 0x5
     - BITMAP read and clear
     - 0
     - bank in bits 8:6, word index in bits 5:0
     - bitmap word

The response is always two words: a header and a response word. The response
header carries station 0xC, a status code in bits 11:8 and the command's
argument in bits 7:0.

.. list-table::
   :header-rows: 1

   * - status code
     - meaning
     - response word
   * - 0x8
     - DONE
     - as in the command table
   * - 0x9
     - NOT_READY: the core is in reset or clearing, nothing was done
     - 0
   * - 0xB
     - BAD_COMMAND: unknown opcode or a frame shorter than its payload, also
       while the core is in reset or clearing, nothing was done
     - 0

Extra payload words beyond those listed are ignored.

.. list-table::
   :header-rows: 1

   * - install or delete status
     - meaning
   * - 0
     - INSTALL: the key was written to a free slot. DELETE: the key was removed.
   * - 1
     - INSTALL: the key was present and its action was rewritten in place.
       DELETE: the key was not present.
   * - 2
     - INSTALL: no free slot within two levels of kicks, nothing was written
   * - 3
     - the operation's reads were refused too often, nothing was written

Registers
~~~~~~~~~

Every register is 16 bits wide, in the core domain, and reset by the core
reset only. Writes to read-only or unused addresses are ignored, and reads of
unused addresses return zero. Counters wrap.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x4846
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - bit 0 learning enabled, bit 1 write inverted parity (error injection),
       bit 2 lookup bypass (see `Lookup bypass`_), other bits read as 0 and
       ignore writes
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bit 0 engine idle (no operation in flight, learn queue empty and no
       ring command in the engine), bits 7:4 operations in flight, bits 15:8
       learn queue occupancy
   * - 0x04
     - ``SEED_A``
     - RW
     - 0x5A17
     - table A seed; a write clears the tables
   * - 0x05
     - ``SEED_B``
     - RW
     - 0xC3A5
     - table B seed; a write clears the tables
   * - 0x08
     - ``INSERTS``
     - RO
     - 0
     - keys written to a free slot, learned or installed
   * - 0x09
     - ``NO_PATH``
     - RO
     - 0
     - inserts dropped with no path within two levels
   * - 0x0A
     - ``REFUSED``
     - RO
     - 0
     - operations dropped because their reads were refused too often
   * - 0x0B
     - ``LEARN_DROPS``
     - RO
     - 0
     - learned misses lost because the learn queue was full
   * - 0x0C
     - ``KICKS``
     - RO
     - 0
     - residents moved
   * - 0x0D
     - ``PARITY_ERRORS``
     - RO
     - 0
     - lookups reported with ``result_error``
   * - 0x0E
     - ``OCCUPANCY``
     - RO
     - 0
     - valid entries in both tables

Bridge and resets
-----------------

Commands cross into the core domain one at a time through a four-phase
request and acknowledge handshake with two-flop synchronizers at both ends.
The ring end holds the command stable from raising the request until it sees
the acknowledge. The core end captures the command when it sees the request
rise, executes it, holds its response and raises the acknowledge. The ring end
then drops the request, and the core end drops the acknowledge.

``core_ready`` is a core-domain level that is low during the core reset and
any table clear. It is synchronized into the ring domain. While the
synchronized level is low, the ring end answers every well-formed command
with NOT_READY at once and raises no request.

A core reset (``rst_n`` low) clears the lookup pipeline, the engine and its
learn queue, the configuration registers, the pending-write buffers and the
hit bitmaps. Results of requests taken before ``rst_n`` falls may still leave
at the first two ``clk`` edges after it falls, and none leaves later. After
its release the banks walk their tables. ``lookup_ready`` rises at the edge
after the walk ends in all eight banks, together with ``core_ready``. A
command that was inside the core end when the core reset came is abandoned,
and the core end answers nothing for it; the ring end, still waiting, sees
the acknowledge stay low and the core-ready level fall, and answers the
waiting command with NOT_READY.

A ring reset (``ring_rst_n`` low) clears the ring station and the ring end of
the bridge, and leaves lookups, the engine and the tables undisturbed. The
ring reset ends at the fifth rising edge of ``ring_clk`` after ``ring_rst_n``
rises. Words sampled before that edge are dropped, and so is a frame that is
still in progress at it (``ring_in_valid`` high at that edge). A frame whose
header is sampled at any later edge is taken, so a command can start in the
first ring cycle after the reset ends. ``ring_out_valid`` and
``ring_out_data`` fall with ``ring_rst_n``, without waiting for a
``ring_clk`` edge, and both are low at every rising edge of ``ring_clk`` from
the first after ``ring_rst_n`` falls up to and including the edge at which
the reset ends. A response or forwarded frame that was due or partly sent
when the reset came is not sent or continued after it.
The ring end keeps its request low for at least two ring cycles after
the reset ends. A command that was in the core end when its request fell is
finished, its response is discarded, and no acknowledge is raised for it. The
ring end raises its next request only when it sees the acknowledge low, and
the core end takes a new command only after it has finished the old one and
seen the request low. A command that was taken before a ring reset therefore
never answers one taken after it.

A seed write lowers ``core_ready`` and ``lookup_ready`` at once. The engine
abandons every operation in flight and empties its learn queue, the banks
discard their pending-write buffers, the new seed takes effect, and the tables
are cleared. The write's DONE response is sent after the clear ends, together
with the rise of ``core_ready``. Lookups taken before the seed write complete
normally with the old seed, and their learned misses are discarded with the
learn queue.

Engine outcomes
---------------

The engine is the only writer of the tables. Every operation first reads the
key's two buckets and locks every bucket it reads until its last write is
posted, so its writes rest only on contents that no other operation changed
since it read them.

* Learned insert: if the key is present nothing is written. If a slot is free,
  one of the free slots of the two buckets is chosen at random and written
  with hit bit 0. If both buckets are full, kick paths are searched breadth
  first, one level and then two, and the path is executed from its far end:
  each resident is written to its new place before its old slot is
  overwritten. A moved resident keeps its hit bit, including hits that arrive
  while it moves.
* Ring install: as a learned insert, except that a present key has its action
  rewritten in place. The entry keeps its hit bit, including a hit that
  arrives while the rewrite is on its way.
* Ring delete: the key's slot is written empty, with hit bit 0. Before the
  delete completes, every learn-queue entry of the key is removed, and every
  learned insert of the key in flight that has not yet posted a write is
  abandoned.
* A lookup sees a key in at least one of its buckets at every cycle while the
  key moves.

Where requests meet on one address or resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and a pending write to the same bucket
     - the lookup sees the write if the write reached the bank first (see
       `Bank pipeline and visibility`_)
   * - lookup of a key that is being moved
     - hits; table A's copy wins while both copies exist
   * - ring install and a learned miss of the same key
     - the key ends with the installed action, in either order
   * - ring delete and a learned miss of the same key
     - learned misses queued before the delete are cancelled, so the key
       does not return with their action; a lookup taken after the delete's
       write has reached the table misses and may learn the key again with
       its own action, even before the DONE response leaves the ring port
   * - ring delete or install and a kick that moves the key
     - serialized by the bucket locks; the delete removes the key and the
       install rewrites it, wherever the kick left it
   * - bitmap read-and-clear and a hit in the same word
     - the hit is either returned by the read or left set after it, never
       lost and never returned twice
   * - bitmap read-and-clear and a move of an entry in the word
     - the read waits while the move's operation holds a lock on a bucket of
       the word, and the entry's hit is returned once (see `Hit bitmap`_)
   * - seed write and traffic
     - see `Bridge and resets`_
   * - well-formed ring command while the core is in reset or clearing
     - NOT_READY, nothing done
   * - a bank receiving a lookup every cycle
     - operations that need that bank are dropped after 16 refused reads and
       counted in ``REFUSED``; a ring command that needs it answers status 3,
       and ring commands for other banks complete, because one operation slot
       is kept for ring commands
