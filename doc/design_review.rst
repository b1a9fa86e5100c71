Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it, and the first full pass through sign-off
was reviewed the same way. Each row below is a fault that was shown with a
failing case, the change made, and the test or run that covers it. Rows R1
to R11 come from the first review of the plan, rows S1 to S6 from a second
reading, rows C1 to C7 from the review of the first full pass, rows K1
to K5 from the review of the release 1.1 clock plan, and rows E1 to E4 from
the review of engineering change 1, the lookup bypass. Bench runs
are named by their ``+test`` value and layout runs as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the engine in the middle of the band, buckets and learned misses
       cross the band twice. The busiest cut then carries about 2,700 wires,
       which needs about 135 um of band and channels of about 25 um.
     - high
     - The engine sits at the east end beside the return chain registers and
       the merge. Lookup fields come from the west end and engine fields from
       the east end, and the key bus runs once to the east end. The cut is
       about 1,550 wires.
     - band wire count at every cut in the plan, section Floorplan; the
       top's global route, which counts the nets at each cut (run record of
       the top's back end)
   * - R2
     - Hash seeds in the ring domain return to their reset values on a ring
       reset, so about half the stored flows hash elsewhere and are learned a
       second time. The core also read multi-bit ring registers without a
       synchronizer.
     - high
     - Every setting the core reads is a core-domain register, written
       through the bridge and cleared only by the core reset. A seed write
       clears the tables.
     - ``ring_reset``: seed write, load, ring reset, every flow still hits;
       sign-off crossings check of the top (run, crossings not yet listed)
   * - R3
     - Two inserts whose kick searches share a bucket both write the slot
       that each read as free, and a resident is lost. A ring delete or
       install racing a kick can resurrect or erase a flow.
     - high
     - Every operation locks each bucket it reads until its last write is
       posted. On a conflict the younger operation restarts and never
       waits, with the exception of row S2.
     - model of the engine messages; ``learn`` and ``review``
   * - R4
     - A ring reset during a DELETE lets the DELETE's completion answer the
       next command, and every later response is shifted by one.
     - high
     - Replaced by the handshake of row S4: a command from before a ring
       reset is finished and discarded in the core end before a new one is
       taken.
     - ``ring_reset``, ``review``
   * - R5
     - After a core reset the ring side can issue an INSTALL into a bucket
       that the walk has not cleared yet, report success, and lose the entry
       to the walk. A short core reset could also be missed by a ring-domain
       synchronizer.
     - high
     - A core-ready level falls with the core reset and rises only when the
       walk ends. It is synchronized into the ring domain, and commands are
       answered NOT_READY until it rises. The walk lasts about 57 ring
       cycles, so a short reset is always seen.
     - ``core_reset``
   * - R6
     - A learned miss queued before a ring install of the same key writes the
       default action, the install then finds the key present and stops, and
       the flow keeps the wrong action.
     - medium
     - A ring install of a present key rewrites its action in place.
       Learned inserts keep the present-key rule, so the installed action
       wins in either order.
     - ``review``
   * - R7
     - Latency was defined from sampling edge to launch edge, which gives 10
       for the planned table, so a bench written from it expects 12 cycles.
     - medium
     - Latency is defined at the ports: a request in cycle *n* has its result
       in cycle *n* + 11.
     - ``latency``, figure ``lookup_latency_cycles`` from every bank
   * - R8
     - A bench that sends every lookup to one bank starves that bank of
       engine reads and writes, the learn queue fills, and ring commands for
       other banks find no operation slot.
     - medium
     - An operation whose reads are refused 16 times is dropped and counted,
       and one operation slot is kept for ring commands.
     - ``review``
   * - R9
     - The SRAM's Liberty charges clock energy on every edge, so an ungated
       SRAM models about 3.2 mW and no per-macro figure can bring it to
       2.0 mW.
     - medium
     - Each SRAM's clock is gated with its access enable in the wrapper. The
       partition's configuration adds the remainder that brings each SRAM to
       2.0 mW in the workload.
     - partition sign-off power and ir, with each SRAM at 2.0 mW (run)
   * - R10
     - A result register clocked at the balanced latency was thought to miss
       the 283.8 ps output path.
     - none
     - Not a fault, because port budgets count from the mean clock arrival at
       the port registers. The west and east port registers must arrive
       within 30 ps of their mean.
     - top sign-off clocks check (run on the routed top)
   * - R11
     - The top's units may need 25,000 to 30,000 cells rather than 17,000.
     - note
     - No change to the plan. Cells are counted at the first synthesis and
       the planned size is corrected if it is still off after the pending
       buffer depth is set.
     - first synthesis counts in the run records
   * - S1
     - An engine read that does not search the pending-write buffer sees a
       slot as free while a write to it is still pending, so a second insert
       overwrites the first flow, and a late learned miss can insert a key
       twice.
     - high
     - Engine reads search the pending-write buffer exactly as lookups do,
       and the youngest pending write of each slot is merged into
       ``rsp_bucket``. The visibility rule is stated for READ and lookup
       alike.
     - model of the bank pipeline; ``second_review``
   * - S2
     - The age rule can restart an operation that has already moved a
       resident to its new place. It then writes its key elsewhere and the
       resident stays in both tables.
     - high
     - An operation that has posted a write is never restarted. Any
       operation that meets its locks restarts instead, whatever its age.
       All locks of a path are taken before its first write.
     - model of the engine messages; ``second_review``
   * - S3
     - A seed write starts the table clear while the engine and ring
       commands keep running, so an acknowledged install can be erased by the
       walk and an insert hashed with the old seed can survive it.
     - high
     - A seed write lowers core-ready and ``lookup_ready``, the engine
       abandons its operations and learn queue, the banks discard their
       pending writes, and then the seed changes and the walk runs. The
       write is acknowledged when the walk ends.
     - ``second_review``
   * - S4
     - One sequence bit cannot tell commands before and after a ring reset
       apart, because the bit restarts at the same value, so an old
       completion can answer a new command.
     - high
     - The bridge uses a four-phase handshake. After a ring reset the ring
       end keeps its request low for two ring cycles and raises it again only
       when the acknowledge is low. A core end that sees the request fall
       finishes the old command, discards its response and raises no
       acknowledge.
     - ``ring_reset``, ``second_review``
   * - S5
     - A learned miss waiting in the queue is inserted after a ring delete of
       the same key has completed, so the flow returns with a withdrawn
       action.
     - medium
     - A ring delete removes every queued learned miss of its key, and
       abandons every learned insert of the key in flight that has not
       posted a write, before it completes.
     - model of the engine messages; ``second_review``
   * - S6
     - Hit bits stay with the slot when a flow is moved, so the bitmap shows
       a new flow as used and the moved flow as idle, and software ages out
       an active flow.
     - medium
     - READ returns the four hit bits and every WRITE carries one. A move
       writes the bit with the resident, including hits that arrive during
       the move, and a new insert writes zero.
     - ``second_review``
   * - C1
     - The top's static drop at the bumps is 3.94% on VDD and 5.30% on VSS,
       against its 2.0% share. Most of it lies in the M8 and M9 mesh, before
       the partitions' pins.
     - high
     - The mesh is 1.6 um straps every 5.4 um in each rail, each rail's bumps
       stand on a 100 um grid centred on the die, and each bump's 16 um pad
       is fed along the straps under it (plan, Power grid).
     - drop estimate top-drop-9 (run record Top closure); sign-off
       ir of top-release-1.0
   * - C2
     - Nine top pins are over the 320 ps slew limit after the ECO's last
       sizing round, on the band's longest wires.
     - medium
     - The ECO ends by upsizing the drivers of every net over a slew,
       capacitance or fanout limit and routing again, until none is left.
     - the ECO's electrical rounds; sign-off electrical of top-release-1.0
   * - C3
     - Flat timing of both levels misses where sign-off on the partition's
       views meets: the views leave out the 5% derate in their setup and hold
       checks, and the top's registers arrive 47 ps ahead of the partitions'.
     - high
     - The views keep the derates. Flat timing extracts both levels as
       sign-off does. The ECO brings early port registers to the mean clock
       arrival, takes surplus hold buffers off setup-critical paths, and
       pads the outputs' hold for flat timing, whose reference register
       shares no clock cell with the top's tree. The balance of the two
       register groups stays open (31.6 ps apart at SS in flat timing).
     - run record Partition views against flat timing; run record Top
       closure (Port budgets at the top's ports); ``make flat-timing`` and
       ``make check-top-clock`` on top-release-1.0
   * - C4
     - A ring reset asserted while a response is due still lets the station
       send that frame.
     - medium
     - The station's ring outputs are gated by the ring reset from the moment
       ``ring_rst_n`` falls.
     - ``ring_reset_out``
   * - C5
     - The layout rebuilds the return crossbar's OR4 gates into OR2 chains,
       so the placed netlist is not the one made from the RTL.
     - medium
     - The chains are written in the crossbar's RTL and kept through
       synthesis, and the layout no longer edits the netlist.
     - sign-off equiv and routing of top-release-1.0
   * - C6
     - Six of the top's 30 mutants survive: kick locks (5, 20), age matrix
       (9), kick path start side (17), move-window snoop (6) and the bridge's
       not-ready branch (14).
     - medium
     - New bench checks race learned misses against a two-level kick, hit a
       second mover's slot through the move window and sweep a core reset
       over a seed write. Three remain (age matrix, path start side, lock
       window owner), with the reasons in the run
       record Top closure.
     - ``learn``, ``second_review``, ``core_reset``; sign-off mutants
   * - C7
     - The partition's coverage rose from 97.4% to 100% of its lines without
       a change meant to do that.
     - low
     - None needed: a bench change (``0158f25``) reaches the pending buffer's
       last entry. The figure counts every procedural line of the partition.
     - sign-off coverage of the partition; run record Top closure
   * - K1
     - The layout tool's macro insertion-delay support balances on the
       partition view's ``max_clock_tree_path`` (278.7 ps at SS), which the
       SRAM clock pins behind their gates set, where the registers' mean is
       221.8 ps alone and 215.8 ps in place. The tree builder also replaces
       earlier trees and forks blocks and registers at the root.
     - high
     - The trunk and one trim buffer a branch are built and held first. The
       tree builder builds the top's register trees on the branch nets
       alone, and the balance counts the partitions' insertion delay in
       place at each corner (plan, Clock tree).
     - flat clock report (``make flat-clock``) and own clock report of
       top-trunk-12b and top-release-1.1
   * - K2
     - The ECO added the partition's insertion delay, timed alone with the
       partition SDC's BUFx2 driving cell and without derates, to late,
       derated pin arrivals, and timed the top on the router's own
       extraction.
     - high
     - Every balance figure is a midway arrival, with the insertion delay in
       place, on the open extractor's parasitics that sign-off uses. Traced
       on the first trunk layout, the router's own extraction read the top
       register 9.7 ps later and the partition's clock pin 7.0 ps later
       than flat timing; on the open extractor's parasitics both agreed
       within 0.1 ps (run record Clock trunk).
     - ``trace`` lines of the ECO and of ``make flat-clock``, top-trunk-12a
       and top-release-1.1
   * - K3
     - The gap between the groups moves about 26 ps from SS to FF (flat
       -31.6 to -5.8 ps), so a balance set at SS alone leaves FF out of the
       window.
     - high
     - With both groups behind the trunk, only the branches below the taps
       differ. Delay buffers and trim sizes are chosen on the larger of the
       SS and FF gaps of each branch.
     - ``make flat-clock`` at SS and FF, top-trunk-12b and top-release-1.1
   * - K4
     - The limiting paths are port paths, whose common-path credit depends on
       the register that ``at_mean_arrival`` picks.
     - high
     - Port paths are budgeted with the credit of ``trunk_middle`` alone,
       which every pick shares with the port registers. The ECO's output
       hold padding counts only that credit, and every run prints the
       reference register and the shared node. Inputs get no credit from
       any pick, so the ECO centres each lookup input's hold buffers
       between its setup at SS and its hold at FF.
     - ``make flat-clock`` (credit on the worst port, request and return
       paths), ECO log, top-release-1.0 against top-release-1.1; lookup
       inputs in top-release-1.1b against top-trunk-12e-signoff and
       top-release-1.1 (run record Clock trunk, Lookup inputs and request
       paths)
   * - K5
     - Sizing a tap to trim the balance moves that column's banks against
       the others; the port clock buffers already sit at the largest size.
     - medium
     - Each top-only branch has a trim buffer, BUFx5 when built and sized in
       the ECO from BUFx2 to BUFx12f in steps of 2 to 12 ps; the taps are
       never sized.
     - ECO log (trim sizes and gaps), own clock report (port registers'
       window)
   * - E1
     - The plan copied the changed registers' fan-in cones from a fresh
       synthesis into the database. The learn offer feeds the learn queue's
       write and accept logic, so all 2,304 queue entry flops and about 70
       other registers change their next state, and their cones hold about
       6,000 cells (24 key compares of 104 bits and the load muxes) in the
       crowded east end, unsized and without the release's repairs.
     - high
     - The change is made at net level: one scan flop for ``CONTROL`` bit 2
       on the existing write enable, one gate on the merged hit net ahead of
       all its loads, one on the merged learn net, one on bit 2 of the read
       path, with an inverter and the flop's load cell. The RTL patch is
       written the same way, and equivalence with the patched RTL proves the
       edit.
     - the change's sign-off (``top-eco1-release-1.2``): ``frozen`` with
       ``cells_added`` 6 against the planned six and ``nets_rerouted`` 161
       against the change record; ``rtl`` against the patched RTL; ``equiv``
       against the resynthesized patched RTL, all 9,820 registers proved,
       with the project's own equivalence run beside it (run records
       Engineering change 1 and Repair)
   * - E2
     - Bypass is set and software writes ``SEED_A``: ``lookup_ready`` still
       falls for the drain and the 256-address walk (about 270 cycles), so
       the bypass does not serve a seed change. Holding ``lookup_ready`` high
       instead would let one hot flow starve the walk at its two banks, and
       the write would never be answered.
     - medium
     - The bypass does not change the table clear: a seed write lowers
       ``lookup_ready`` for the walk with or without it, and the purpose is
       stated for debug and for installs and deletes. ``CONTROL`` is unchanged
       through the clear.
     - bench case ``bypass_seed`` in run ``bypass_resets`` (a lookup every
       cycle, ``lookup_ready`` low for the walk, results resume as bypassed
       misses with their default actions, ``CONTROL`` still 0x0005), on the
       RTL and on the changed netlist (``top-eco1-release-1.2``, bench and
       gatesim)
   * - E3
     - The final database is filled, so placing any new cell removes
       fillers, and the frozen placement check fails on a removed start
       cell. The ECO's route also strips the wires of every net that the
       router names in a violation, so nets outside the patch can be
       rerouted.
     - medium
     - Each new cell takes the span of fill that its fillers cover exactly,
       so only those 38 fillers go and none is added; no other instance
       moves. The nets whose routing differs from the repaired top's are
       found from the DEFs, and the frozen exceptions are generated from
       them and the change record, each group with its reason (144 nets
       rerouted by the router beside the 17 of the edit).
     - ``frozen`` in ``top-eco1-release-1.2``: ``cells_moved`` 0,
       ``cells_removed`` 0 (the check counts no filler), placement kept;
       ``make check-eco1-exceptions`` and its failing copy
   * - E4
     - The new flop joins a 309-flop top chain, which then has 310 flops and
       no longer inverts. The scan shift simulation and the chain check read
       each chain's length and inversion from the frozen stage's record, and
       the hand-off scan table would still say 309 and inverting, so chip
       test would miscompare every bit of that chain.
     - low
     - The change writes its own stitch record from the changed netlist
       (chain 103 on the repaired top: 310 flops, not inverting), and the
       scan checks and the hand-off scan table read it.
     - ``sim-top-scan`` and ``check-chains`` on the changed top
       (``make eco1-checks``), ``check-scan-record`` (the tracer rebuilds
       the repaired top's record), ``scan-table-eco1`` (the hand-off table held
       to the record)
