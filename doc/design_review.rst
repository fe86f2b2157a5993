Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and a second review worked six more cases through the revised plan. The
order protocol model found one more case, listed as P1. Each row gives the
failing case, its severity (S serious, M minor), the fix now in the design or
the reason for none, and the run that covers it. Bench runs are
named by their ``test`` plusarg, and "open" marks a test or run that does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 4 36 36 19

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - R1
     - S
     - Unit clock gates open only on an upstream valid, which is low during
       reset, so the synchronous reset never reaches the FIFO pointers, free
       map, pending bits or credit counters below them.
     - Every gate's enable is forced on while its domain's reset is asserted.
       Resets are held for at least four ``clk`` cycles.
     - ``test=resets``, and the four-state Icarus run after reset (``make xcheck``)
   * - R2
     - S
     - A read at S0 misses the writes of the four operations ahead of it. A
       repriced, two passive and another repriced NEW on one queue lose the
       first order from the list, and a QUOTE followed by a BAND of one
       symbol loses the quote. Holding S0 instead would cut the rate to 2
       orders in 5 cycles.
     - No holds. S2 merges the newest matching write of S3 and of the three
       writes before it, for the symbol table, descriptors, link words and
       records, for every kind of operation.
     - ``test=appends``, and the slice pipeline model
   * - R3
     - S
     - With every free slot in the tail's link bank, an append has no legal
       slot and the slice deadlocks behind it. An unlink whose neighbours
       share a bank needs two writes on one port.
     - A repriced order takes the lowest-numbered free slot and is REJECTED
       (slice full) only when none is free. The two-entry write queue first
       planned here is replaced by the packed link layout of S2, in which no
       operation writes a link bank twice.
     - ``test=fullslice``, ``test=appends``, and the slice pipeline model
   * - R4
     - S
     - A buy whose limit equals the level is legal when the band sets the
       level and locked when the ask sets it, and the sweep cannot tell the
       two apart (A 105, U 95 then U 100, against A 98, U 110 then A 100).
     - The price check gives each side's first illegal price (``min(A, U +
       1)`` for buys). The sweep compares limits with it, and every release
       is re-tested in the price check.
     - ``test=edges``
   * - R5
     - S
     - A queued release overtaken by a cancel unlinks the slot's next owner.
       A cancel sent before the gateway saw RELEASED removes the order that
       now holds the slot. A level change during a sweep leaves the sweep's
       prices stale.
     - Candidate bits per slot, cleared when the slot is freed. A RELEASE
       re-reads the live tables and is re-tested. A CANCEL whose order id
       does not match the record is REJECTED (unknown order). A change during
       a sweep sets the pending bit again.
     - ``test=crossing``, and the order protocol model
   * - R6
     - S
     - One MOVED per resting order makes a rescan of 512 orders take at least
       512 cycles on the one event port, and under one order per cycle the
       scan never drains.
     - MOVED is one event per queue, since all repriced orders of a symbol
       and side share the level. The sweep only marks candidates, two slots
       a cycle, in 256 cycles plus one for each CANCEL or RELEASE that needs
       the link tables. The drain rate is stated in the interface
       specification.
     - ``test=rescan``, ``test=workload``
   * - R7
     - S
     - While matching withholds credits, the event FIFOs fill, S1 to S3
       stall, and the update FIFO overflows behind them, losing a band
       change.
     - An operation leaves S0 only with its event place reserved, so S1 to S3
       never stall. UPDATE ranks first at S0 and needs no place.
     - ``test=credits``
   * - R8
     - S
     - The first QUOTE after reset merges with a band that was never written,
       and orders are priced against random L and U.
     - Band valid and quote valid per symbol in flops, with defaults for the
       missing pair.
     - ``test=resets``, ``test=quotes``
   * - R9
     - S
     - An AXI reset alone returned the listing base to 0 under a running
       core, so the copy's orders were rejected and other listings' updates
       landed in its entries.
     - The copy is the static input ``copy_id``. Configuration registers sit
       in the core domain, and an AXI reset alone clears only the slave's
       handshake state.
     - ``test=resets``
   * - R10
     - M
     - A core reset alone restarted the event credit count at 16 while
       matching still held its credits, so matching could receive 32 events
       for 16 places.
     - The count restarts at 0, and matching grants its credits after reset.
     - ``test=resets``
   * - R11
     - M
     - A TICK_SIZE write under resting orders changes levels without an
       update, so one queue holds two prices.
     - A TICK_SIZE write is carried out only when CTRL bit 0 is clear,
       ``ord_ready`` is low, every order taken has been answered on the evt
       port and RESTING is 0. Any other TICK_SIZE write is answered with
       SLVERR.
     - ``test=axi``, ``test=tickguard``
   * - R12
     - M
     - Orders priced 0 or 0xFFFFFF collide with the no-bid and no-offer
       values.
     - The validator rejects them as malformed.
     - ``test=malformed``
   * - R13
     - M
     - An update costs its slice two order cycles, its read and its merged
       write.
     - None possible, because the 256x128 symbol table has no write mask and
       the requirements exempt symbol-table writes. The interface
       specification states the two-cycle cost.
     - ``test=workload``
   * - R14
     - M
     - Quote ticks on symbols with no resting orders set pending bits, so a
       real band change waits behind up to 255 empty sweeps.
     - A symbol is pending only when a side's first illegal price moves
       toward a non-empty queue of that side. Pending symbols are taken
       round-robin.
     - ``test=quotes``
   * - R15
     - M
     - Two scan lanes would make a sweep 256 cycles.
     - None needed, because the requirements accept 2 to 4 lanes. Two lanes
       came nearer to the planned cell count at synthesis (50,853 cells
       against 51,197 with four), so a sweep takes 256 cycles plus stalls.
       The full-slice rescan measures 287 cycles from the update at the pins
       to MOVED at the pins.
     - ``test=rescan``
   * - R16
     - M
     - A cancel's record read after S3 puts CANCELLED at 15 or 16 cycles.
     - The record is read at S0, and a cancel takes 13 cycles like any order.
     - ``test=latency``
   * - R17
     - M
     - An order credit loop of 7 to 9 cycles against 8 credits holds one
       slice below one order per cycle.
     - The order FIFO depth, and so the credit count, is the credit round
       trip of 6 cycles plus two, so each slice has 8 entries.
     - ``test=workload``
   * - R18
     - M
     - ``axi_aclk`` was not balanced to the core tree at the register block,
       which costs about 300 ps of hold padding on every configuration bit.
     - The AXI tree is balanced to the core tree at the register block.
     - the register block's AXI and core registers 16.7 ps apart at WC
       and 6.3 ps at BC, and functional-mode hold passing in the top's
       sign-off (run T11)
   * - R19
     - M
     - About 370 south pins do not fit the 10 um centre channel.
     - They are spread under the two middle slices and run over the south
       row on M7. With 194 scan chains the south edge now carries about 490
       pins.
     - routing and DRC in the top's sign-off (runs T8 to T11)
   * - R20
     - M
     - Hold buffers on about 1,300 macro inputs add about 380 um2 beyond an
       outline sized for 53% at placement.
     - The outline is set for 53% after routing, with placement held to 51%.
     - ``make layout-figures``: 53.01% on run S10
   * - R21
     - M
     - The slice's drop run fed every M6 strap, though the top lands only on
       some of them, and the drop along M6 between landings can exceed 1.0%.
     - The slice's supply pins are exactly the straps on which the top lands.
     - sign-off's drop: slice 0.68% (run S10), top 0.58% (run T11)
   * - R22
     - M
     - The idle-power ratio named no corner, and leakage at SS is about seven
       times that at TT.
     - Both powers are measured at sign-off's power corner.
     - ``make idle-power``: 6.68% at TT (runs T8 and S8)
   * - S1
     - S
     - A buy rests at the announced level 100. The ask rises to 105 and a
       second buy joins at 105 during the sweep. The ask returns to 100
       before the announcement, which then sees no change, and the second
       buy stays at 105 against an ask of 100.
     - A joined-elsewhere flag in the queue descriptor is set when an order
       joins at a level other than the one last sent. A MOVED is then sent
       even if the level has returned, and the MOVED clears the flag.
     - ``test=crossing``
   * - S2
     - S
     - With the tail and all free slots in one link bank, three appends in
       consecutive cycles leave three writes for one write port, which
       overflows the two-entry write queue. Three adjacent cancels do the
       same.
     - The link words are packed four slots to a word: next pointers in
       ``u_link_0``, previous pointers and sides in ``u_link_1``, symbols and
       limits in ``u_link_2`` and ``u_link_3``. No operation writes a bank
       twice, and the write queue is gone.
     - ``test=appends``, ``test=fullslice``, and the slice pipeline model
   * - S3
     - S
     - A repriced NEW writes its record at S3 in the same cycle as a CANCEL
       of another slot in the same record macro reads at S0, and the macro
       has one port.
     - Record writes go into a four-entry queue that writes whenever S0 does
       not read that macro, and the forward covers it. It cannot overflow,
       because each entry comes from a NEW that left the port free.
     - ``test=appends``, ``test=fullslice``, and the slice pipeline model
   * - S4
     - S
     - A CANCEL with the right handle and order id but the other side
       unlinks the slot from the wrong queue. The right queue then points to
       a freed slot, which a later append corrupts.
     - A CANCEL carries listing, side, handle and order id, and is REJECTED
       (unknown order) unless all of them match the slot, with no queue
       changed.
     - ``test=crossing``
   * - S5
     - S
     - With ``rst_n`` low alone, the AXI slave still takes a CTRL write. The
       write is either lost under an OKAY or never answered.
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the
       core is in reset. An access taken but not carried out when core reset
       began is answered with SLVERR.
     - ``test=resets``
   * - S6
     - S
     - The ask rises and the symbol waits behind 255 pending sweeps. Ten
       cycles later the ask falls back below the announced level, but the
       MOVED waits for the sweep, so the buys cross the ask for about 82 us.
     - Only a MOVED to a more aggressive level waits for the sweep and its
       releases. Every other MOVED is sent at once, since it cannot pass any
       resting order's limit.
     - ``test=crossing``
   * - P1
     - S
     - A buy joins a queue below the level last sent, and the level rises
       back to the sent value before the lower level is announced. Compared
       with the level last sent, the new level is no more aggressive, so
       MOVED goes out at once and moves the new buy above its limit before
       the sweep releases it.
     - The slice compares a new level with the queue's floor price, the
       least aggressive price at which any of its orders rests. This MOVED
       is more aggressive than the floor and waits for the sweep and its
       releases.
     - ``test=crossing``, and the order protocol model
