Slice design
============

The slice keeps the repriced orders of 256 symbols in 512 slots. All its work
goes through one in-order pipeline that takes one operation per cycle. This
document describes the pipeline, its tables and the rules that keep it exact at
one operation per cycle. What the ports show is given in the interface
specification.

Units
-----

====================  ========================================================
unit                  job
====================  ========================================================
``slice_ingress``     order FIFO (credit return) and update FIFO (16 entries,
                      overflow counted and dropped)
``price_check``       symbol-table port, defaults, level, first illegal
                      price, repricing and release tests
``relink_engine``     link and queue tables, record tables, append and
                      unlink, free-slot choice, the write forward and the
                      record write queue
``relocation_scan``   pending-symbol map, sweep lanes, candidate map,
                      announce map, choice of RELEASE, ANNOUNCE and SWEEP
``event_builder``     event FIFO, place reservation and credits to the top
====================  ========================================================

Operations
----------

=========  ==========================  ===========================================
kind       comes from                  tables read at S0
=========  ==========================  ===========================================
UPDATE     update FIFO                 symbol table
NEW        order FIFO                  symbol table, descriptor of its queue
CANCEL     order FIFO                  descriptor of its queue, link entry and
                                       record of its slot
RELEASE    candidate map               symbol table, both descriptors of the
                                       symbol, link entry and record of the slot
ANNOUNCE   announce map                symbol table, descriptor of the queue
SWEEP      pending-symbol map          symbol table
=========  ==========================  ===========================================

SWEEP starts a sweep. It carries the symbol through the price check, which
gives the first illegal price of both sides to the scan at S2.

Every kind but UPDATE and SWEEP makes at most one event, and leaves S0 only
with a place in the event FIFO reserved for it. A RELEASE or ANNOUNCE that
makes no event gives its place back at S3.

At S0 the choice is, highest first: a RELEASE, ANNOUNCE or SWEEP that has
waited 16 cycles; UPDATE; NEW or CANCEL, in arrival order; RELEASE, ANNOUNCE
and SWEEP in turn. An UPDATE passed over in this way waits in the update FIFO,
which drops an update only when 16 wait. An operation that reads the symbol table cannot be taken in a
cycle in which an UPDATE in S3 writes it.

Pipeline
--------

=======  =========================================================================
stage    work
=======  =========================================================================
S0       the slice's operation register; drives the table addresses
SRAM     the macros' own input registers; the read takes this cycle
S1       every macro output registered, before any logic
S2       forward merge, price check, slot choice, the decision and the event
S3       table writes, flop-map updates, event into the event FIFO
=======  =========================================================================

Each S0 read misses the writes of the four operations ahead of it. The merge
takes the newest matching write of S3 and of the three writes before it, for
the symbol table, the descriptors, the link words (lane by lane) and the
records. To keep S2 shallow, part of it is done at S1: the symbol table is
fully merged at S1, including the write of the operation then in S2. The flop maps (free slots, band and quote valid, queue empty)
are read at S2, with the S3 write merged in. This keeps every operation exact as
if the operations ran one at a time.

Tables
------

=================  ===============  =============================================
instance           organisation     contents
=================  ===============  =============================================
``u_symtab``       256 x 128        L, U, B, A and the listing of each symbol
``u_record_0``,    256 x 128 each   record of each slot: order id, quantity,
``u_record_1``                      limit, listing, side. Slot bit 0 selects the
                                    macro, slot bits 8:1 the word
``u_link_0``       128 x 64         next pointer of four slots a word
``u_link_1``       128 x 64         previous pointer and side of four slots a word
``u_link_2``,      128 x 64 each    symbol and limit of two slots a word (lanes 0
``u_link_3``                        and 1 in ``u_link_2``, 2 and 3 in ``u_link_3``)
``u_queue_0``      128 x 64 each    descriptor of each queue: head, tail,
to ``u_queue_3``                    floor price, and the joined-elsewhere flag.
                                    Queue ``{symbol, side}``, bank
                                    ``{symbol[0], side}``, word ``symbol[7:1]``
=================  ===============  =============================================

Slot ``s`` sits in link word ``s[8:2]`` at lane ``s[1:0]``. An append writes the
old tail's next pointer (``u_link_0``), the new slot's previous pointer and side
(``u_link_1``) and its symbol and limit (``u_link_2`` or ``u_link_3``). An unlink
writes the previous slot's next pointer and the next slot's previous pointer.
So no operation writes a link bank twice, and the link tables need no write
queue. The tail's next pointer and the head's previous pointer are never read.

The record macros have one port, which S0 uses to read a record for a CANCEL
or RELEASE. A repriced NEW's record write therefore goes into a write queue of
four entries, which writes a macro in any cycle in which S0 does not read it.
It cannot overflow, because each entry comes from a NEW that left S0's record
port free. The forward covers the queue, and the last three writes that it
made.

Memory contents are never reset. Free slots, band valid and quote valid, queue
empty, pending symbols, candidates and announcements are flop maps, and a table
entry is read only where a flop says that it was written after reset.

Slot choice
-----------

A repriced order takes the lowest-numbered free slot, from the free map with
the S3 operation's change merged in.

Sweeps and announcements
------------------------

The floor price of a queue is the least aggressive price at which any of its
orders rests (for buys the lowest, for sells the highest). It is the level last
sent while the joined-elsewhere flag is clear. An append to an empty queue sets
the floor to its level and clears the flag. An append to a non-empty queue at
a level other than the floor sets the flag and the announce bit, and moves the
floor to the new level when that level is less aggressive. A MOVED sets the
floor to the level sent and clears the flag.

An UPDATE sets the symbol's pending bit when it moves a side's first illegal
price toward a non-empty queue of that side (up for buys, down for sells), and
sets the announce bit of each non-empty queue whose level it changes.

The scan takes pending symbols round-robin, one at a time. Its SWEEP operation
clears the pending bit and brings the first illegal prices. The scan then reads
link word 0 to 127, ``SCAN_LANES`` slots per cycle, skipping a cycle whenever S0
reads the link tables. With four lanes it reads ``u_link_1`` to ``u_link_3`` at
one word per cycle. With two, the value set in the package, it reads
``u_link_1`` with ``u_link_2`` for lanes 0 and 1 of a word and then
``u_link_1`` with ``u_link_3`` for lanes 2 and 3, so a sweep takes 256 cycles.
For each slot read that is held, belongs to the symbol and whose limit is legal
against the sweep's first illegal price of its side, it sets the slot's
candidate bit.
Candidates become RELEASE operations, each re-tested against the live tables at
S2. The release pick moves upward through the candidate map once per sweep, so
a candidate that has been taken is never offered again, and the map is cleared
when the next SWEEP starts. A candidate whose slot was freed, or taken by
another order, in the meantime is dropped by the re-test. The scan takes the
next pending symbol once the sweep has read every word, no candidate is left
and no RELEASE is in the pipeline.

An ANNOUNCE decides at S2. The queue gets MOVED when it is not empty and its
level differs from the floor or its joined-elsewhere flag is set. When the new
level is more aggressive than the floor, the MOVED waits while the symbol is
pending, being swept or has releases left. Comparing with the floor, not with
the level last sent, keeps an order that joined below the sent level from being
moved above its limit. Taking an ANNOUNCE clears its announce bit. A MOVED
that has to wait is dropped, and the end of every sweep sets the announce bits
of both queues of the swept symbol again. A MOVED writes the level as the floor
and clears the flag in the descriptor.

Clock gating
------------

Each unit has a gate near the root of its clock subtree, enabled one cycle
ahead from the valid that feeds it, and groups of registers have gates below
it. Every gate's enable is forced on while ``rst_n`` is low, and ``scan_en``
drives every gate's test enable.

One-tick-inside ECO
-------------------

The one-tick-inside rule of the interface specification is an ECO of the
frozen slice. It changes the price check alone, and in it only the levels
that S2 hands on. The ports, the pipeline, the tables, the S1 logic and the
first illegal prices stay as they are, so the repricing and release tests and
the sweeps are those of the frozen slice. The change is the patch in ``eco/``.
You apply it to a copy of the RTL in ``build/eco/rtl`` with ``make eco-rtl``,
which fails when the patch no longer applies without fuzz, and you run the
bench on that copy with ``make bench-eco``. ``make synth-eco`` synthesizes the
patched slice with the frozen slice's settings.

The levels cannot be moved at S1. The frozen merge path from ``u_s1_data``
through the forward and the defaults into the S2 registers has 20.6 ps of
setup slack at WC in S10, and a tick subtraction with a band compare in series
with it costs about 150 ps. The S2 registers therefore keep the base rule's
levels, and the patch computes the rule's levels from them at S2, where their
readers had 439 ps of slack or more in S10. The patch makes these changes:

- A 72-bit register, ``u_s2_far``, takes the ask and bid after the defaults
  and ``cfg_tick_size`` at the edge that loads ``u_s2_word``. Both levels of an
  UPDATE therefore use one tick size. The tick size cannot change while an
  order is on its way to a slice, so the register needs no reset.
- The buy level is ``min(ask - tick, base level)``, stopped at 1, where the
  base level is ``min(ask, U)`` from ``u_s2_word``. The ask moved inside never
  passes the ask, so the base level bounds it as ``U`` would. An ask of 0 has a
  base level of 0. The sell level mirrors this with ``max(bid + tick, base
  level)``, stopped at 0xFFFFFE.
- The sign of ``ask - tick - base level`` comes from a carry-save row and one
  carry chain beside the difference, not after it, and the stop at 1 from the
  difference's borrow and ``ask == tick``. In synthesis this leaves the path
  from ``u_s2_far`` into the relink engine 441 ps of slack, against 303 ps with
  the compare after the difference.
- After an UPDATE, the same functions bound the new far side (the UPDATE's own
  prices for a quote, the read ones for a band) by the base levels of
  ``u_s2_new_rule``, for the level change flags.
- The level ports ``s2_level_buy`` and ``s2_level_sell`` and the two levels
  after an UPDATE carry a ``keep`` attribute, so that synthesis keeps them by
  name. The layout ECO moves the readers of the base levels onto them and keeps
  the readers' own logic.

Yosys proves both level functions equal to the interface specification's
``min(A', U)`` and ``max(B', L)`` for every input (``sat -prove``).

These figures come from synthesis of the whole slice at SS with ideal clocks
and no wires, so they are estimates. Part of the cell count's difference is
ABC mapping the unchanged logic differently. The layout takes only the new
logic and keeps the frozen gates of the unchanged logic.

=============================================  ===========  ===========
figure                                         frozen       ECO
=============================================  ===========  ===========
cells                                          50,316       52,810
cell area (um2)                                12,838.3     13,083.6
flip-flops                                     9,035        9,107
clock gates                                    127          128
slack from the level registers into relink     573.8 ps     440.6 ps
gates of the patch (new logic only)            -            2,135
=============================================  ===========  ===========

The ECO layout stage (``make eco-slice``) copies these 2,135 gates, the 72
flops and the clock gate into the routed slice, moves 144 readers of the 96
base level outputs onto the new levels, and changes the cone of no frozen
register. Its run record gives the timing and routing figures.
