Protocol models
===============

The displacement engine moves and writes entries through the banks'
pending-write buffers while lookups keep running. This protocol is
model-checked in two Murphi models before its RTL is trusted. The message
model (``model/engine_protocol.m``) follows the operations of the engine, the
banks and the lookups as messages. The pipeline model
(``model/bank_pipeline.m``) follows one bank cycle by cycle. Both are checked
by Rumur (Debian package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16`` and run on two threads.

``make model`` checks both models. It fails when Rumur is missing, when a
model reports an error, a violated property or a cover that is never
reached, and when a model runs past 300 s. ``make model-mutants`` breaks one
rule at a time and expects the named check to fail (see `Mutants`_).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time on two threads
   * - message model
     - 1,672,950
     - about 140 s
   * - pipeline model
     - 1,033,212
     - about 70 s

Message model
-------------

The model holds two operation slots of the engine, a learn queue of one
entry, the bucket locks, and two banks that each hold one table. A bank is
kept as its merged contents (the SRAM seen through the pending-write buffer),
which is exactly what the visibility rule lets lookups and READs see, plus
the number of buffer entries. Commands travel from the engine to the banks
in one ordered channel, and answers and credit pulses travel back in another,
each up to four messages deep. One channel for both banks stands for the
equal engine-to-bank latency of every bank. A bank answers a READ with the
bucket or refuses it for a lookup, takes a WRITE into its buffer, and drains
an entry at any time with a credit pulse to the engine. A lookup samples both
buckets of its key in one step and, on a miss with learning, offers the key
to the learn queue unless the key already waits in the queue or in an
operation.

Every operation follows these rules:

* It reads the key's two buckets first, and then the alternate buckets of
  their residents, one level and then two, while both are full. Every read
  precedes its first write.
* It locks a bucket when it issues the READ, keeps the lock over refused
  reads, and releases every lock when its last write is posted.
* On meeting a bucket locked by another operation it restarts if it is the
  younger or if the holder has posted a write, and otherwise the holder
  restarts. An operation keeps its age when it restarts, and one that has
  posted a write is never restarted.
* It is dropped at its second refused read (16 in the design), counted over
  its whole life.
* A kick path is posted from its far end.
* A ring delete removes queued learned misses of its key and abandons a
  learned insert of its key that has not posted a write.

The tables have three buckets of one slot each (A0 to A2, B0 to B2), so that
a two-level kick path exists with one slot per bucket. Seven keys use the
following map:

.. list-table::
   :header-rows: 1

   * - key
     - buckets
     - at start
   * - 1
     - A0, B0
     - absent, needs a two-level kick path
   * - 2
     - A0, B1
     - in A0
   * - 3
     - A1, B0
     - in B0
   * - 4
     - A2, B1
     - in B1
   * - 5
     - A1, B2
     - in A1
   * - 6, 7
     - A2, B2
     - absent, aimed at both kick targets (key 7 in B2 in the first
       scenario)

Three start states are checked in one run:

.. list-table::
   :header-rows: 1

   * - scenario
     - what may happen
   * - two learned inserts into a crowded table
     - two learned misses of any absent keys, with key 7 already in B2, so
       inserts also fail for lack of a path
   * - learned insert and ring command
     - one learned miss and one ring install or delete of any key
   * - seed write during traffic
     - two learned misses and one seed write at any point

READ refusals, drains, restarts and the order of all messages are free in
every scenario.

The model checks these properties:

* a present key is in one of its buckets in every state, and every copy in
  the tables is of a present key with its current action;
* no key is held twice when no operation, command or answer is in flight;
* a deleted key stays absent until a lookup after the delete's completion
  learns it again, and an installed key keeps the installed action;
* no WRITE reaches a full buffer, and the engine's credit count never
  exceeds the depth;
* every answer arrives at an operation that waits for it, and no READ or
  WRITE reaches a bank during the clear;
* from every state, a state with every operation completed or dropped and
  every channel empty can be reached (a liveness property).

Covers show that two-level and one-level paths, failed inserts, restarts in
both directions, a ring command waiting out a kick path and one restarting a
kick search, abandoned and purged learned misses, dropped answers and
refusal drops are all reached.

The model leaves out hit bits and the snooping of lookup hits, the learn
pipeline between a lookup's bank access and its learn offer (five cycles),
parity, BITMAP reads, the operation slot kept for ring commands, cycle
timing (one command per table side per cycle), and more than two operations
at once.

Pipeline model
--------------

The model is one bank with one bucket of two slots, stepped edge by edge.
Each edge registers at most one lookup (of key 1) and one engine command
(IDLE, READ, BITMAP, or WRITE of any slot, value and hit bit), and a WRITE
only while the engine holds a credit. A slot holds empty, key 1 or key 2.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - *t*
     - input register
   * - *t* + 1
     - SRAM access and search of the buffer as it stands after edge *t*
   * - *t* + 2
     - SRAM output register and delayed buffer data
   * - *t* + 3
     - compare, output register and lookup hit bit

The buffer is two entries deep. A WRITE enters it at *t* + 1, and the oldest
entry drains at any edge whose request in the input register is neither a
lookup nor a READ, leaving the buffer at its SRAM write. A READ beside a
lookup is refused. ``rsp_credit`` pulses at the edge after the drain, the
engine registers it at the east end one edge later, and counts it at the
next.

The properties are checked against the rules of the Himachal-FC interface,
sections Bank pipeline and visibility and Hit bitmap, which the model keeps
as a separate reference built from the registration history:

* a lookup's hit and slot, and a READ's bucket, show every WRITE registered
  before its input edge, the latest per slot, and none registered at or
  after it;
* READ and BITMAP return the hit bits as they stand just after their input
  edge;
* the SRAM under the buffer holds every write in order;
* the hit bitmap equals the reference after every edge;
* the engine's credits plus the buffer entries plus the credits in flight
  equal the depth, so no WRITE is lost;
* the SRAM is never read and written at one edge;
* the buffer can always drain (a liveness property).

The model leaves out CLEAR and the table-clear walk, parity, the action
field (a slot's value stands for key and action), bucket indices and the
other bucket of the bank. It merges buffer and SRAM data at the access stage
rather than at the compare, which gives the same result because the SRAM
output register holds the word read at *t* + 1.

Findings
--------

The first two findings are counterexamples of the message model against the
plan's table clear. The model now holds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 46 50

   * - row
     - trace
     - decision
   * - M1
     - A ring install reads bucket A0. A seed write abandons every operation
       and issues CLEAR. The bank answers the READ, which was registered
       before the CLEAR, and the answer reaches an idle operation slot (or a
       new operation that took the slot).
     - The engine drops every answer and credit pulse from the seed write
       until the banks report the end of the walk.
   * - M2
     - A ring install posts its rewrite to bank A, leaving one credit. A seed
       write restores both credits. The bank registers the WRITE and drains
       it, and its credit pulse raises the count to three, above the depth.
     - Credits are restored when the walk ends, not at the clear request.
   * - M3
     - Learned inserts of keys 6 and 7 both read A2. The older one meets
       the younger's lock and restarts it, and the younger's READ answer
       arrives after the restart. An answer carries no attempt number, so
       had the younger read A2 again, the old answer would have been taken
       for the new read (mutant ``stale-answer``).
     - A restarted, dropped or abandoned operation keeps its slot until the
       answers of all its earlier reads are back, and drops them.
   * - M4
     - A lookup of key 6 misses while a ring delete of key 6 is in flight,
       and the miss is queued. After the delete completes, the learned insert
       writes key 6 (mutant ``learn-beside-delete``).
     - A learned miss of a key that a delete is working on is dropped, as a
       miss of a key already in an operation.
   * - M5
     - An older operation reads a bucket locked by a younger one that has
       posted part of its kick path (reached 1,368 times).
     - The older operation restarts. Because every read precedes the first
       write, a partly executed path never asks for a lock.

The pipeline model found no violation. It confirms that an entry can leave
the buffer at its SRAM write, because the buffer is searched in the same
cycle as the SRAM access, so it need not stay searchable after the write.
A READ registered one edge after a WRITE to its slot sees that write from
the buffer (reached in every run). A lookup's hit bit at *t* + 3 and a WRITE
registered at *t* + 2 fall on the same edge, where the WRITE's bit wins.

Two hazards were found by working through the interface's timing and are
not covered by either model:

* A moved resident's new copy is written with the hit bits known to the
  engine when it issues that WRITE. A lookup registered at the old bank in
  the last few edges before that WRITE is registered, or at the same edge,
  sets only the old slot's bit, and its snoop reaches the engine too late for
  the WRITE. When the old slot is then overwritten, the hit is lost, which breaks
  the rule that a moved resident keeps its hit bit. The engine must write the
  new copy again with its hit bit set when such a snoop arrives before it
  overwrites the old slot. A bench test is one lookup of the resident timed
  into this window and no later lookup, followed by a BITMAP read of the new
  slot.
* A lookup taken a cycle after a delete's WRITE is visible misses the key
  and offers it to the learn queue about six cycles later, after the delete
  has completed in the engine but before its response leaves the ring. The
  key is then learned again although the lookup was taken before the
  response, which the interface, section Engine outcomes, does not allow.
  Either the engine keeps refusing learned misses of the key until the
  response has left, or the interface says that a lookup taken while the
  delete is in progress may learn the key again.

Mutants
-------

``make model-mutants`` runs each of these and passes only when the model
fails with the named error.

.. list-table::
   :header-rows: 1

   * - mutant
     - rule broken
     - error seen
   * - ``stale-answer``
     - a restart does not wait for outstanding answers
     - answer for a bucket the operation did not ask for
   * - ``no-locks``
     - locks are ignored
     - a present key is in one of its buckets
   * - ``restart-posted``
     - the older operation wins even against a posted holder
     - an operation that has posted a write was restarted
   * - ``near-end-first``
     - a kick path is posted from its near end
     - a present key is in one of its buckets
   * - ``no-purge``
     - a delete leaves queued misses of its key
     - deleted key inserted again
   * - ``learn-beside-delete``
     - a learned miss is queued beside a delete of its key
     - deleted key inserted again
   * - ``credits-at-request``
     - credits are restored at the clear request
     - credit counter above the buffer depth
   * - ``answers-in-clear``
     - answers are taken during the clear
     - answer for an operation that does not wait for one
   * - ``no-credit-check``
     - the engine posts without a credit
     - write to a full pending-write buffer
   * - ``search-after-enter``
     - a lookup sees a WRITE registered at its own edge
     - visibility rule
   * - ``read-skips-buffer``
     - a READ does not search the buffer
     - READ bucket breaks the visibility rule
   * - ``youngest-drains``
     - the youngest entry drains first
     - buffer and SRAM hold every write in order
   * - ``read-beside-drain``
     - the buffer drains beside a READ
     - SRAM read and written at one edge
   * - ``short-hit-window``
     - writes at *t* and *t* + 1 do not hold off a lookup's hit bit
     - hit bitmap follows the interface's rules
   * - ``bitmap-clears-hit``
     - a BITMAP read clears a hit set at its clearing edge
     - hit bitmap follows the interface's rules
   * - ``engine-ignores-credits``
     - the bank model's engine posts without a credit
     - credits count exactly the free entries
