Maladra-RPU interface
=====================

This document gives everything that can be seen at the ports and registers of
``rpu_top`` and ``rpu_slice``. A testbench and a reference model can be written
from it alone. Bit numbers count from 0 at the least significant bit. A cycle is
one period of ``clk``. An edge is a rising edge of ``clk``, and a signal is
sampled at an edge.

Operation
---------

One copy of the subsystem owns 2,048 listings. The static input ``copy_id``
selects them: a listing belongs to the copy when ``listing[12:11] == copy_id``,
and its local number is then ``local = listing[10:0]``. The local number picks
the slice, ``local[2:0]``, and the symbol within the slice, ``local[10:3]``.

Orders arrive on the west port, band and quote updates on the north port, and
order events leave on the east port. Each order gives at least one event. The
slice that owns the listing checks a NEW order against the band and the
protected quote of its symbol. A passive order is passed back as ACCEPTED. An
order that would lock or cross, or that lies outside the band on its
aggressive side, is given a slot and rests in the slice at the repriced price.
It is reported as REPRICED with its handle. When the band or quote of its
symbol moves, the resting order is either moved with its queue (MOVED) or, once
its own limit is legal again, released (RELEASED) and its slot freed. A CANCEL
removes a resting order (CANCELLED).

Formats
-------

Prices are 24-bit unsigned integers in price units. A bid of 0 means that there
is no bid, and an ask of 0xFFFFFF means that there is no offer.

Order word
~~~~~~~~~~

``ord_data[127:0]``:

============  ===========  =====================================================
bits          field        use
============  ===========  =====================================================
127:124       opcode       1 NEW, 2 CANCEL; every other value is malformed
123:108       sequence     ignored in an order, written in an event
107:106       reason       ignored in an order, written in an event
105:94        handle       CANCEL: the handle from the order's REPRICED event;
                           ignored for NEW
93:81         listing      13-bit listing number
80            side         0 buy, 1 sell
79:56         price        limit price (NEW); ignored for CANCEL
55:32         quantity     NEW; ignored for CANCEL
31:0          order id     chosen by the gateway
============  ===========  =====================================================

A handle is ``{slice[2:0], slot[8:0]}``. A CANCEL must carry the listing, side,
handle and order id of the order that it cancels.

Update word
~~~~~~~~~~~

``bq_data[63:0]``:

============  ============  ====================================================
bits          field         use
============  ============  ====================================================
63:62         kind          1 BAND, 2 QUOTE; 0 and 3 are ignored
61            reserved      ignored
60:48         listing       13-bit listing number
47:24         first price   BAND: lower band edge L. QUOTE: bid B
23:0          second price  BAND: upper band edge U. QUOTE: ask A
============  ============  ====================================================

A BAND update replaces L and U of its symbol, and a QUOTE update replaces B and
A. The other pair is kept. A symbol for which no BAND has been taken since
reset uses L = 0 and U = 0xFFFFFE, and a symbol with no QUOTE since reset uses
B = 0 and A = 0xFFFFFF. These defaults also hold for the missing pair when only
one kind has been taken.

Event word
~~~~~~~~~~

``evt_data[127:0]`` uses the positions of the order word:

============  ===========  =====================================================
bits          field        use
============  ===========  =====================================================
127:124       type         1 ACCEPTED, 2 REPRICED, 3 MOVED, 4 RELEASED,
                           5 CANCELLED, 6 REJECTED
123:108       sequence     event count of this copy, see below
107:106       reason       REJECTED: 0 malformed, 1 outside this copy,
                           2 slice full, 3 unknown order. 0 otherwise
105:94        handle       see the table below
93:81         listing      see the table below
80            side         see the table below
79:56         price        see the table below
55:32         quantity     see the table below
31:0          order id     see the table below
============  ===========  =====================================================

Fields that the table below leaves out are zero, except that ACCEPTED and
REJECTED return bits 105:0 of the order exactly as they arrived.

==========  ==================================================================
type        contents
==========  ==================================================================
ACCEPTED    bits 105:0 of the NEW order, unchanged
REPRICED    bits 105:0 of the NEW order, with the handle set to the slot that
            the order now holds and the price set to the repriced price
MOVED       listing, side, and the new price of every resting order of that
            queue (a queue holds the repriced orders of one symbol and side)
RELEASED    handle, listing, side, order id, and the order's own limit price,
            which is legal again. The slot is free
CANCELLED   handle, listing, side, and the order id and quantity held for
            the slot. The slot is free
REJECTED    bits 105:0 of the order, unchanged, and the reason
==========  ==================================================================

The sequence field of the first event after a core reset is 0, and it counts
up by one for every event sent, wrapping from 0xFFFF to 0.

Repricing rule
--------------

The subsystem is built with one of two repricing rules. The frozen design
uses the base rule below. The one-tick-inside rule is its ECO and differs only
in the price at which a repriced order rests. Both rules reprice the same
orders and release them at the same moments.

For a NEW order with limit ``p`` against the symbol's ``L``, ``U``, ``B`` and
``A``, the base rule gives:

=====  ===============================  ===================  ====================
side   repriced when                    repriced price       first illegal price
=====  ===============================  ===================  ====================
buy    ``p >= A`` or ``p > U``          ``min(A, U)``        ``min(A, U + 1)``
sell   ``p <= B`` or ``p < L``          ``max(B, L)``        ``max(B, L - 1)``
=====  ===============================  ===================  ====================

Any other NEW order is passive and is passed back as ACCEPTED. The comparisons
are made on values one bit wider than a price, so ``U + 1`` and ``L - 1`` do
not wrap (``L - 1`` for ``L = 0`` lies below every price). The repriced price
of a side is the level of its queue. A resting buy is legal again when its limit
is below the buy side's first illegal price, and a resting sell when its limit
is above the sell side's first illegal price. Note that a buy whose limit equals
the level is legal when the band sets the level (``U < A``) and locked when the
ask sets it.

A repriced order takes the lowest-numbered free slot of its slice. A NEW
order that must rest when all 512 slots are held is REJECTED with reason slice
full.

One tick inside
~~~~~~~~~~~~~~~

Under the one-tick-inside rule, an order that locks or crosses rests one tick
inside the far-side price, and the band still bounds it. The tick ``T`` is the
value of TICK_SIZE (bits 23:0). The repricing test and the first illegal price
are those of the table above, and only the level changes:

=====  ===================  ================================================
side   level                far side moved one tick inside
=====  ===================  ================================================
buy    ``min(A', U)``       ``A' = A - T`` when ``A > T``, ``1`` when
                            ``0 < A <= T``, ``0`` when ``A = 0``
sell   ``max(B', L)``       ``B' = B + T`` when ``B + T < 0xFFFFFF``,
                            ``0xFFFFFE`` when ``B < 0xFFFFFF <= B + T``,
                            ``0xFFFFFF`` when ``B = 0xFFFFFF``
=====  ===================  ================================================

The level is still the price of every order of the queue, so REPRICED, MOVED
and the sweeps use it as they use the base rule's level. A buy whose limit
equals the level is passive whenever ``T > 0``, since the level then lies below
the first illegal price, except against an ask of 1. The sums are taken
without wrapping.

You can expect these results at the edges:

- A far side that lies within one tick of the end of the price range gives
  the last price that an order can carry, 1 for a buy and 0xFFFFFE for a sell.
  A buy against an ask of 1 therefore rests at 1 and still locks. An ask of 0
  or a bid of 0xFFFFFF is kept as it is.
- A tick size of 0 gives exactly the base rule's levels.
- With a spread of one tick, a locking buy rests at the bid and a locking
  sell at the ask.
- With a locked or crossed quote, each side rests one tick inside the other
  side's price, so a buy may rest below the bid and a sell above the ask.
- When ``U`` lies inside the tick (``A - T < U < A``), the buy level is
  ``A - T``, below ``U``. An order that is only out of band (``U < p < A``)
  then also rests at ``A - T``, because a queue has one level. When
  ``U <= A - T``, it rests at ``U`` as under the base rule. Sells mirror this
  with ``L`` between ``B`` and ``B + T``.
- With ``U`` inside the tick, a rising ask can raise the buy level without
  moving the first illegal price, so MOVED follows at once and no sweep
  starts. A band change that lets ``U`` leave the tick can release orders
  without moving the level.

=========================  =====  ============================  ================  ================
case                       T      L, U, B, A                    buy rests at      sell rests at
=========================  =====  ============================  ================  ================
ask within a tick of 0     10     0, 0xFFFFFE, 0, 8             1 (base 8)
ask equal to the tick      10     0, 0xFFFFFE, 0, 10            1 (base 10)
ask of 0                   10     0, 0xFFFFFE, 0, 0             0 (base 0)
bid within a tick of top   10     0, 0xFFFFFE, 0xFFFFF5, none                     0xFFFFFE (base
                                                                                  0xFFFFF5)
bid of 0xFFFFFF            10     0, 0xFFFFFE, 0xFFFFFF, none                     0xFFFFFF
tick size 0                0      100, 1000, 400, 500           500               400
one-tick spread            1      default, 400, 401             400 (base 401)    401 (base 400)
locked quote               1      default, 500, 500             499 (base 500)    501 (base 500)
crossed quote              1      default, 610, 600             599 (base 600)    611 (base 610)
U inside the tick          5      0, 97, 50, 100                95 (base 97)
U at the end of the tick   5      0, 95, 50, 100                95
U outside the tick         5      0, 94, 50, 100                94
L inside the tick          5      103, 1000, 100, 200                             105 (base 103)
spread of one tick         5      default, 300, 305             300 (base 305)    305 (base 300)
=========================  =====  ============================  ================  ================

A write to TICK_SIZE is carried out only while order entry is closed, every
order taken has been answered and no order rests (see Registers). A tick change
therefore never moves a resting order and gives no MOVED. Every NEW order taken after the
write's response is priced with the new tick size, and the first such order
can be taken in the first cycle in which ``ord_ready`` is high again. Updates
that arrive during the write are taken as usual.

Validation at the top
---------------------

The top checks each order in this order, and the first failing check gives the
REJECTED reason:

1. malformed: the opcode is neither NEW nor CANCEL; a NEW has price 0 or
   0xFFFFFF; a CANCEL has ``handle[11:9] != listing[2:0]``.
2. outside this copy: ``listing[12:11] != copy_id``.

Every other order goes to its slice. A CANCEL is then REJECTED with reason
unknown order unless its slot holds a resting order with the same order id,
listing and side. A CANCEL that is not rejected removes that order and gives
CANCELLED.

An update whose kind is not BAND or QUOTE, whose listing lies outside the copy,
or that arrives while update entry is disabled (CTRL bit 1 clear), is dropped
without a trace. Every other update goes to its slice.

Events of one order
-------------------

The events of one order come in this order: one of ACCEPTED, REPRICED or
REJECTED; after REPRICED, any number of MOVED events of its queue; then at most
one RELEASED or CANCELLED. No event of an order follows RELEASED or CANCELLED.
A CANCEL gives exactly one event, CANCELLED or REJECTED.

The events of one slice leave the subsystem in the order in which the slice
made them. Events of different slices, and REJECTED events made at the top,
may be interleaved in any order.

Band changes, releases and MOVED
--------------------------------

When an update moves a side's first illegal price toward that side's resting
orders (up for buys, down for sells) and the queue of that side is not empty,
the slice sweeps every slot and releases each resting order of the symbol whose
limit is legal again. Each such order gives RELEASED, with its own limit as the
price. A release is made only for an order that is still resting and still
legal when the release is carried out, against the band and quote of that
moment.

When a queue's level differs from the level last sent for it, the slice sends
MOVED with the new level. A queue also gets a MOVED when an order joined it at
a level other than the one last sent, even if the level has since returned to
the sent value. MOVED is sent:

- at once, when no order of the queue rests at a price less aggressive than
  the new level (for buys, no order below it; for sells, no order above it);
- otherwise only after the sweep that the change started, and the releases that
  the sweep found, are complete, so that no order is sent a price beyond its
  limit.

An order rests at the price of its REPRICED event until a MOVED of its queue
gives it another. After a MOVED, every order of the queue rests at that level.

If the symbol changes again while a MOVED is waiting, the MOVED carries the
level at the time that it is sent. A level that returns to the sent value with
no order having joined at another level gives no MOVED. The level sent to a
queue that was empty is the REPRICED price of the order that joined it.

A slice sweeps one symbol at a time and takes the symbols that wait for a
sweep in round-robin order. A sweep reads two slots per cycle and takes 256
cycles when no CANCEL or RELEASE needs the link tables; each such operation
delays it by one cycle. A change during a sweep of the same symbol starts
another sweep of it later. A sweep that waits is made even if its queue has
emptied meanwhile.

Throughput
----------

The west port takes one order per cycle while ``ord_ready`` is high. Each slice
takes one operation per cycle. NEW and CANCEL orders and updates are operations,
and so are the slice's own releases and MOVED announcements.

- An update costs its slice two cycles of the symbol table, its read and its
  write. A NEW that would use the table in the write's cycle waits one cycle.
  A slice takes up to four updates in consecutive cycles and then none for
  four cycles while their writes take the table, one every two cycles on
  average. A slice holds up to 16 updates that wait. An update that arrives
  while 16 wait is dropped and counted in DROPS.
- Updates go ahead of orders in a slice. Releases and MOVED announcements use
  the cycles that orders and updates leave free. A release or announcement, or
  the start of a sweep, that has waited 16 cycles is taken in the next cycle in
  which the symbol table is free, ahead of updates and orders. The updates
  behind it wait in the slice's update FIFO. Under a full order load, releases
  and announcements therefore drain at one per 17 cycles at least, and at one
  per cycle when no order or update waits.
- Updates that arrive for a slice at one every two cycles take every cycle of
  its symbol table, so its NEW orders wait until the updates slow. An order
  whose slice holds no order credit waits at the west port, and the orders
  behind it wait with it.
- The east port sends one event per cycle while matching grants credits.

One order per cycle is therefore sustained into the subsystem and into any one
slice while no update waits in that slice, no release or announcement waits in
any slice, and matching returns one credit per cycle.

Latency
-------

With no contention (every queue on the way empty, event credits in hand, no
update, release or announcement waiting), an order taken at the ord port at
edge ``e`` passes 13 registers and gives its event on the evt port in the cycle
that starts at edge ``e + 12``, so that matching samples it at edge ``e + 13``.
This holds for every slice and for NEW and CANCEL alike. A REJECTED event made
at the top (malformed or outside this copy) takes fewer cycles.

An update taken at edge ``e`` is used by every NEW order of the same symbol that
was accepted at edge ``e`` or later. A NEW order accepted before the update may
be priced either with or without it.

Ports of rpu_top
----------------

=================  =====  ======  =================================================
port               dir    width   use
=================  =====  ======  =================================================
clk                in     1       core clock, 800 MHz
rst_n              in     1       core reset, active low, synchronous to ``clk``
axi_aclk           in     1       AXI clock, ``clk`` divided by 2, rising edges
                                  on every other rising edge of ``clk``
axi_aresetn        in     1       AXI reset, active low, synchronous to
                                  ``axi_aclk``
copy_id            in     2       which 2,048 listings this copy owns; static
ord_valid          in     1       order word valid
ord_ready          out    1       port takes an order at this edge if valid
ord_data           in     128     order word
bq_valid           in     1       update word valid; cannot be refused
bq_data            in     64      update word
evt_valid          out    1       event word valid; one credit is spent
evt_data           out    128     event word
evt_credit         in     1       one credit returned by matching
axi_awvalid        in     1       AXI4-Lite write address
axi_awready        out    1
axi_awaddr         in     8       byte address
axi_wvalid         in     1       AXI4-Lite write data
axi_wready         out    1
axi_wdata          in     32
axi_wstrb          in     4       byte strobes
axi_bvalid         out    1       AXI4-Lite write response
axi_bready         in     1
axi_bresp          out    2       0 OKAY, 2 SLVERR
axi_arvalid        in     1       AXI4-Lite read address
axi_arready        out    1
axi_araddr         in     8       byte address
axi_rvalid         out    1       AXI4-Lite read data
axi_rready         in     1
axi_rdata          out    32
axi_rresp          out    2       0 OKAY, 2 SLVERR
scan_en            in     1       scan shift enable; 0 in functional mode
scan_in            in     N       one input for each scan chain
scan_out           out    N       one output for each scan chain
=================  =====  ======  =================================================

``ord_*`` and ``bq_*`` and ``evt_*`` and ``copy_id`` are timed against
``clk``, and ``axi_*`` against ``axi_aclk``. The chain count ``N`` is given in
the plan. ``scan_out`` is driven low until the chains are stitched.

The order port is a valid and ready port. An order is taken at an edge at which
``ord_valid`` and ``ord_ready`` are both high. ``ord_ready`` is driven from a
register, and an order that is offered must stay on the port until it is taken.

The event port is credit based. After a core reset the subsystem holds no
credit. Each cycle in which ``evt_credit`` is high gives one credit, and each
cycle in which ``evt_valid`` is high spends one. The subsystem holds up to 255
credits, and matching must not grant more than that.

Registers
---------

The register block is an AXI4-Lite slave with 32-bit data. Addresses are byte
addresses, and bits 1:0 of an address are ignored. The registers sit in the
core domain.

=======  ==========  ======  ==========  ==============================================
offset   name        access  reset       contents
=======  ==========  ======  ==========  ==============================================
0x00     CTRL        RW      0x3         bit 0 order entry enable, bit 1 update entry
                                         enable
0x04     TICK_SIZE   RW      0x1         bits 23:0 tick size, sent to every slice
0x08     STATUS      RO      0x1         bit 0 no order rests in any slice; bit 1 some
                                         slice has a sweep, release or MOVED pending
0x0C     COPY        RO      copy_id     bits 1:0 the ``copy_id`` input
0x10     ORDERS      RO      0           orders taken at the ord port
0x14     EVENTS      RO      0           events sent on the evt port
0x18     REJECTS     RO      0           REJECTED events sent
0x1C     UPDATES     RO      0           updates sent to a slice
0x20     DROPS       RO      0           updates dropped because 16 waited in a slice
0x24     RESTING     RO      0           orders resting in all slices, 0 to 4096
=======  ==========  ======  ==========  ==============================================

The counters are 32 bits wide and wrap. Only a core reset clears them. Bits
that the table does not name read 0, and writes to them are ignored.

- While CTRL bit 0 is clear, ``ord_ready`` is low. While CTRL bit 1 is clear,
  updates are dropped. A write to CTRL takes effect no later than the edge at
  which its response becomes valid: from the cycle that starts there,
  ``ord_ready`` follows bit 0 and updates follow bit 1.
- A write to TICK_SIZE is carried out only when, in the ``clk`` cycle in which
  the slave carries it out, CTRL bit 0 is clear and was clear in the cycle
  before, so that ``ord_ready`` is low, every order taken at the ord port up
  to the edge that starts the cycle has been answered in an earlier cycle (its
  ACCEPTED, REPRICED, CANCELLED or REJECTED event sent on the evt port), and
  RESTING is 0. No order is then on its way to a slice or inside one.
  Otherwise the write is answered with SLVERR and changes nothing. With no
  other access waiting, the slave carries out a write in the ``clk`` cycle
  that starts at the first ``axi_aclk`` edge after the edge at which its
  address and data have both been taken. The base repricing rule does not
  read the tick size, and the one-tick-inside rule reads it as ``T``.
- A write honours ``axi_wstrb`` byte by byte.
- A write to a read-only register, or a read or write of an offset not in the
  table, is answered with SLVERR. Such a read returns 0, and such a write changes
  nothing.

The slave carries out one access at a time. A write is taken once both its
address and its data have been taken; ``axi_awready`` and ``axi_wready`` each
fall once their half is taken. When a read address and a complete write are
both waiting, the write is carried out first, so a read offered in the same
cycle as a write to the same register returns the written value. While a write
response waits to be taken, the slave takes no new write, so a read offered
then is carried out first.

Resets
------

Both resets are synchronous, active low, and held for at least four ``clk``
cycles. "The first cycle after reset" is the cycle that starts at the first
edge at which the reset is sampled high.

Core reset alone (``rst_n`` low, ``axi_aresetn`` high):

- The slices, the distribution, the egress, the counters and the
  configuration registers are cleared. Every order and update inside the
  subsystem is lost, resting orders included, and no event is sent for them.
- ``ord_ready`` is low in every cycle that starts at an edge at which
  ``rst_n`` is sampled low, and high in the first cycle after reset.
- Updates offered in every cycle that starts at an edge at which ``rst_n`` is
  sampled low are dropped. An update offered in the first cycle after reset is
  taken.
- ``evt_valid`` is low during reset. The event credit count is 0 after reset.
  A credit granted in the first cycle after reset is counted, and a credit
  granted in a cycle that starts at an edge at which ``rst_n`` is sampled low
  is not counted. The sequence field starts again at 0.
- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low in every
  ``axi_aclk`` cycle that starts at an edge at which ``rst_n`` is sampled low.
  The slave sees the core reset at its own edges, so an access taken at the
  first ``axi_aclk`` edge of a core reset, and every access that the slave took
  and had not carried out when the core reset began, is answered with SLVERR
  and has no effect. Responses already waiting are kept. The readies are high
  again from the first ``axi_aclk`` edge at which ``rst_n`` is sampled high, so
  the slave takes an access in the first AXI cycle after a core reset.

AXI reset alone (``axi_aresetn`` low, ``rst_n`` high):

- Only the slave's handshake state is cleared. The configuration registers and
  counters keep their values, and orders, updates and events carry on.
- Every AXI output is low while ``axi_aresetn`` is low. An access in progress
  is abandoned, and a write whose data had been taken may or may not have taken
  effect.
- In the first AXI cycle after the AXI reset, the slave takes an access if the
  core is not in reset.

Both resets together clear everything above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two NEW orders, one queue, back to back
     - both rest, in arrival order; the second sees the first's slot as held
   * - NEW orders and passive orders interleaved on one queue, one per cycle
     - every repriced order joins the queue
   * - CANCEL of a queue's tail, then a NEW on that queue
     - the NEW becomes the tail after the cancelled order is removed
   * - two CANCELs of neighbouring orders, back to back
     - both are removed and the queue stays linked
   * - CANCEL of an order that the slice is releasing
     - exactly one of CANCELLED and RELEASED; a CANCEL that finds the slot free, or held by another order, is REJECTED (unknown order)
   * - CANCEL with the right handle and order id but another listing or side
     - REJECTED (unknown order); no queue changes
   * - NEW after a CANCEL that freed the last free slot
     - takes that slot; the slot's next order never answers to the old order id
   * - update of a symbol, then a NEW of it
     - see Latency
   * - two updates of one symbol, back to back
     - the second is merged with the first; a QUOTE and then a BAND keep both
   * - band change of a symbol during its sweep
     - another sweep follows
   * - quote changes on symbols with no resting order
     - no sweep
   * - write and read of one register in one cycle
     - the write is carried out first, unless a write response is waiting,
       when the read is carried out first
   * - write to TICK_SIZE while orders rest, or while an order taken before entry closed is unanswered
     - SLVERR, no change
   * - write to TICK_SIZE while updates arrive, order entry closed, every order answered and nothing resting
     - carried out, updates taken; the first NEW after entry opens again uses the new tick size

Ports of rpu_slice
------------------

The slice sees orders and updates that the top has already checked and sent to
it, and makes events without the slice number or the sequence field.

==================  =====  ======  ================================================
port                dir    width   use
==================  =====  ======  ================================================
clk                 in     1       core clock
rst_n               in     1       core reset, one stage after the top's pin;
                                   the slice registers it once more
scan_en             in     1       scan shift enable
scan_in             in     M       one input for each of the slice's chains
scan_out            out    M       one output for each of the slice's chains
ord_valid           in     1       order word valid; the top holds a credit for it
ord_data            in     107     bit 106 set for CANCEL and clear for NEW,
                                   and bits 105:0 of the order word
ord_credit          out    1       one order has left the slice's order FIFO
bq_valid            in     1       update word valid
bq_data             in     62      bit 61 set for QUOTE and clear for BAND,
                                   and bits 60:0 of the update word
evt_valid           out    1       event word valid; one credit is spent
evt_data            out    111     the low three bits of the type in bits
                                   110:108, and bits 107:0 of the event word
                                   with handle bits 11:9 zero in REPRICED,
                                   RELEASED and CANCELLED
evt_credit          in     1       one credit returned by the column stage
cfg_tick_size       in     24      TICK_SIZE, read only by the one-tick-inside
                                   rule
stat_resting        out    10      slots held, 0 to 512
stat_busy           out    1       a sweep, release or MOVED is pending
stat_update_drop    out    1       one update was dropped at the update FIFO
==================  =====  ======  ================================================

The top builds the order and update words only for what passes the checks in
Validation at the top, so the slice takes every word that it is given. After
reset the slice holds no event credit, and the column stage grants its buffer
depth by ``evt_credit`` pulses. The top holds as many order credits for a slice
as its order FIFO has entries. The top adds the slice number as handle bits
11:9 of REPRICED, RELEASED and CANCELLED events, and at the east port it
restores the 4-bit type with a zero top bit and inserts the sequence field.
