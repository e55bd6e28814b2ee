WINDHOEK-VRX specification
==========================

WINDHOEK-VRX (``vrx``) is the receive side of one network-emulation tile. It
takes steered packets from a 512-bit AXI4-Stream, stages them in eight
two-port SRAMs, and writes each packet into the guest's mergeable receive
buffers on a packed virtqueue: a 12-byte virtio-net header first, then the
payload cut at buffer boundaries, then one used descriptor. There are 256
queues, all with in-order use. The block is built flat in ASAP7 at 1.125 GHz.
Ports, registers and memory formats are in the interface document.

Data flow
---------

A packet moves west to east. The ingress takes its beats into staging and
passes its queue ID, length and staging location to the run tracker. The run
tracker looks the queue up in its context cache, takes buffers from the
queue's window of four prefetched descriptors, and hands the packet, with its
buffers, to the scatter. A packet whose window is empty while a read for it is
on its way is parked, and later packets of other queues pass it. The scatter
reads the beats back out of staging, puts the header in front, cuts the stream
at buffer boundaries, rotates it onto the 64-byte blocks of the destination
and issues DMA writes. After the last payload beat the writeback posts the
used descriptor on the same channel and, coalesced, an MSI-X request. The
descriptor fetch refills each window from the guest's ring as slots free up.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - memories
   * - ``vrx_ingress``
     - AXI4-Stream slave, first-beat decode, length check, staging beat
       allocation, staging writes and links
     - none
   * - ``vrx_staging``
     - 128 beats, byte lanes 8i to 8i+7 in SRAM i, and the link from each
       beat to the next beat of its packet
     - 8 x 128x64 two-port
   * - ``vrx_run_tracker``
     - operation pipeline, context cache, admission, park table, window use,
       run per queue, refill requests, context sweep
     - 1 x 256x128 (configuration), 1 x 256x64 (ring state)
   * - ``vrx_desc_fetch``
     - read requests, completion intake, availability check, window writes
     - 4 x 256x128 window, slot j in SRAM j, address = queue ID
   * - ``vrx_scatter``
     - header, buffer cuts, 512-bit byte rotation, strobes, DMA write port
     - none
   * - ``vrx_writeback``
     - used descriptors held per queue and block, MSI-X coalescing
     - none
   * - ``vrx_csr``
     - AXI4-Lite slave on ``ctl_clk``, request/acknowledge to ``clk``,
       counters
     - none

Wrappers: ``vrx_sram_2p_128x64`` (fakeregfile_128x64), ``vrx_sram_256x128``
(fakeram_256x128), ``vrx_sram_256x64`` (fakeram_256x64) and
``vrx_clock_gate`` (ICGx1_ASAP7_75t_L).

Queue state
-----------

Each queue has a configuration word in the 256x128 context SRAM and a ring
state word in the 256x64 context SRAM. The configuration word is written only
by register writes and is read by every operation, so it is never cached.

.. list-table:: Configuration word (256x128)
   :header-rows: 1

   * - bits
     - field
   * - [59:0]
     - ring base address [63:4]
   * - [75:60]
     - ring size (0 acts as disabled)
   * - [76]
     - enable
   * - [87:77]
     - MSI-X vector
   * - [95:88]
     - coalescing count
   * - [111:96]
     - coalescing timeout
   * - [127:112]
     - wait timeout

.. list-table:: Ring state word (256x64)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``seq``
     - window sequence of the next buffer to use; its slot is ``seq[1:0]``
   * - [10:8]
     - ``fill``
     - buffers in the window, 0 to 4, from slot ``seq[1:0]`` on
   * - [25:11]
     - ``pos``
     - ring position of the next buffer to use, which is also the next used
       position
   * - [26]
     - ``wrap``
     - wrap counter at ``pos``
   * - [29:27]
     - ``reach``
     - slots filled or claimed by reads of the current generation, from
       ``fill`` up to 4 or the ring size, whichever is smaller, from slot
       ``seq[1:0]`` on
   * - [31:30]
     - ``gen``
     - read generation, raised at every flush
   * - [32]
     - ``doorbell``
     - a doorbell came while a read was in flight
   * - [33]
     - ``empty``
     - the ring was seen empty, with no doorbell since
   * - [34]
     - ``error``
     - queue in error
   * - [63:35]
     -
     - reserved, 0

A queue in the cache also holds its run, the packet that is still waiting for
buffers: ``open``, ``run_seq``, ``run_pos``, ``run_wrap`` (where the packet's
first buffer was) and ``run_count``. An entry with ``open`` set is never
evicted, so the run is not stored in the SRAM.

The next read position is ``pos + reach`` (modulo the ring size, with the
wrap counter flipped past the end), because the reads of the current
generation cover the positions right after the window, in ring order.

Window
------

The window of a queue is four slots, one in each window SRAM at the queue's
address. A slot holds one descriptor and the sequence number under which it
was fetched:

.. list-table:: Window slot word (256x128)
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - buffer address
   * - [79:64]
     - buffer length, saturated to 65,535
   * - [95:80]
     - buffer ID
   * - [103:96]
     - sequence number (slot index in its two low bits)
   * - [127:104]
     - 0

The slot of a descriptor is its sequence number modulo four, not its ring
position, so a ring of any size works (review row R10). After reset the sweep
writes every slot with a sequence number whose two low bits differ from the
slot's index, so a slot that was never filled can never match. Each window
SRAM has its own sweep counter beside it, which counts in step with the run
tracker's, because one counter driving all six SRAMs was the slowest path of
the routed base (run 029). A slot's data is used only when the queue's state
says that the slot is valid and the stored sequence number is the one expected
there. That second test is what keeps a packet from using a descriptor that
changed after its speculative read (review row R2).

The operation pipeline
----------------------

All per-queue state changes in one place, the loop stage of the run
tracker's pipeline. Every operation on a queue passes through it, one a cycle:

.. list-table::
   :header-rows: 1

   * - operation
     - source
     - effect at the loop
   * - packet
     - ingress, first beat
     - admission, buffer use, command to the scatter, or parking
   * - parked packet
     - park table, chosen a cycle ahead
     - as a packet
   * - more buffers
     - scatter, waiting at a buffer boundary
     - buffer use for the queue's open packet, reply to the scatter
   * - rollback
     - scatter, wait timeout
     - ring state back to the open packet's first buffer, window flushed,
       generation raised
   * - completion
     - descriptor fetch, in ring order per queue, beside a packet when it
       only adds descriptors
     - ``fill`` grows by the available count; younger reads discarded when
       the read brought fewer than it claimed; ring marked empty when it
       found a descriptor not available
   * - doorbell
     - register write
     - ``empty`` cleared, and ``doorbell`` set when a read is in flight
   * - register access
     - register read or write of a per-queue register
     - state read, reset, error cleared, configuration written
   * - refill
     - the run tracker, for a queue whose refill was deferred
     - none of its own; the refill rule below asks for the read

The stages are:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - issue: one operation is chosen
   * - 1
     - speculative reads of both context SRAMs and all four window SRAMs at
       the queue ID
   * - 2
     - SRAM data registered
   * - 3
     - precompute: for each of the four possible head slots, the prefix sums
       of buffer lengths, the buffer count that covers the bytes needed, and
       the slot sequence checks
   * - 4
     - the loop: cache match, state select, head select, buffer use, run and
       window update, allocation on a miss, eviction
   * - 5
     - post: ring positions, used descriptor address, scatter command, refill
       request

The loop matches the registered queue ID against every cache entry and every
entry of the victim buffer. A hit takes the entry's state; a hit in the victim
buffer takes the evicted state; otherwise the state from the SRAM read at
cycle 1 is used and an entry is allocated. Entries are written at the end of
the loop cycle, so the operation one cycle behind already sees them, hit or
miss (review row R1). An evicted entry goes to the victim buffer, is written to
the SRAM in the next free SRAM cycle, and stays visible to the loop for three
more cycles, so no operation whose speculative read came before that write
can take the older SRAM copy.

The victim is a free entry, else the next entry, round robin, that holds no
open packet, no parked packet and no completion issued beside a packet (see
below) that has not yet passed the loop. Only a packet that is admitted or
parked allocates. Every other operation on a queue that is not cached changes
the state in place and writes it through the victim buffer, so doorbells and
completions do not churn the cache. A register read or a refill operation
writes through only when it sends a refill. If no entry can be the victim, a
packet that misses is replayed.

The issue stage gives a packet the cycle whenever one may go. Every packet
needs room in the command queue (commands queued and packets in the pipeline
fewer than four) and fewer than three requests in the refill queue. A new
packet also needs a cycle without a packet before it. A parked packet that
the park table has chosen may issue right after a new packet, but never right
after a parked one, so at most two packets issue in any three cycles, never
three in a row. The parked packet goes ahead of a new one. Otherwise a
pending victim or configuration write takes the SRAM cycle, and otherwise one
other operation issues, in the order rollback, more buffers, completion,
refill, register access, doorbell. Only packets wait for room in the refill
queue (review row C6). Two operations on one queue never issue in consecutive
cycles, which lets the loop use a cache match made a cycle ahead. A packet
that arrives while the packet queue is empty issues in the cycle that it
arrives, which the latency table needs, unless a parked packet takes that
cycle or the one before (see Pipeline and latency).

A completion result that brought every descriptor it claimed, without error,
for a queue that is cached, does not need a cycle of its own. It issues
beside a packet of another queue, reads no SRAM, and reaches the loop with
that packet. There, if its generation is still the queue's current one, it
adds its count to the ``fill`` of its cache entry, a second write of that
entry beside the packet's own update. Nothing else changes, and it sends no
refill, because such a result leaves ``reach`` as it was. Its entry is not
chosen as a victim from its issue until it has passed the loop, and it does
not issue while a new packet, which may allocate, is at the loop. Every other
completion issues alone, as above.

Packet admission
----------------

A packet of length L needs L + 12 bytes of buffers. At the loop the first
rule that applies decides it. A new packet is one from the ingress, a parked
packet one that the park table has sent through the pipeline again.

.. list-table::
   :header-rows: 1

   * - condition at the loop
     - new packet
     - parked packet
   * - its queue has parked packets (older ones, for a parked packet)
     - parked behind them
     - never the case, only the oldest is chosen
   * - queue disabled (enable 0 or size 0) or in error
     - dropped, ``CNT_DROP_DISABLED``
     - dropped, ``CNT_DROP_DISABLED``
   * - its wait timer has expired
     -
     - dropped, ``CNT_DROP_TIMEOUT`` (counted by the scatter)
   * - an open packet on the same queue
     - replayed until that packet has taken its last buffer or has been
       dropped (review row R3, second review case 3)
     - stays parked
   * - the queue misses and no cache entry can be the victim
     - replayed
     - never the case, its queue is cached
   * - a usable buffer
     - admitted
     - admitted
   * - no buffer in the window (``fill`` 0) and ``empty`` set
     - dropped, ``CNT_DROP_EMPTY``
     - dropped, ``CNT_DROP_EMPTY``
   * - otherwise (a read is on its way, or a buffer came after the
       speculative read)
     - parked
     - stays parked, in its place

The usable buffers are the valid window slots from the head whose stored
sequence numbers match, stopping at the first that does not. An admitted
packet takes as many as cover L + 12 bytes. If they do not, it takes all of
them and the queue's run is opened. A dropped packet still sends a command,
with the drop flag, and the scatter frees its beats in staging. A packet
dropped on its wait timer also carries the expired flag.

Parking needs a free park entry and the queue's cache entry (allocated on a
miss as for an admission). When the park table is full, or the queue misses
and no cache entry can be the victim, the packet is replayed
as before: it goes back to the head of the packet queue, and every younger
new packet in the pipeline is cancelled and replayed too, so new packets
reach the loop in ingress order. A parked packet in the pipeline is not
cancelled (finding P2).

The scatter asks for more buffers for an open run whenever it reaches the end
of its last buffer, every 8 cycles while it waits. Each answer carries up to
four buffers. When the wait exceeds the queue's wait timeout the scatter
drops the rest of the packet (counted in ``CNT_DROP_TIMEOUT``), writes no used
descriptor and sends a rollback. The rollback sets ``seq``, ``pos`` and
``wrap`` back to the run's first buffer, empties the window and raises
``gen``, so the buffers are fetched again and used by the next packet. A read
in flight at that moment keeps its tag busy in the descriptor fetch and its
completion is dropped (second review case 5).

Parked packets
~~~~~~~~~~~~~~

The park table has ``PARK_ENTRIES`` entries, a parameter of ``vrx`` (16 as
built, 8 to 32 allowed). An entry holds what the loop needs to decide the
packet again: its length, the staging address of its first beat, the cache
entry of its queue (which gives the queue ID), its deadline and the next
entry of its queue, with three flags: first of its queue, in the pipeline,
and timed out. A matrix of age bits orders all entries. The parked packets
of one queue form a list from the oldest, and the queue's cache entry keeps
the last entry of the list and a copy of the queue's ``QWAIT``.

A queue's cache entry is never evicted while the queue has parked packets,
like one with an open packet, so at most ``CACHE_ENTRIES`` queues have
parked packets at a time. Whether the queue of an operation has parked
packets is looked up at the precompute stage, in the table and in the park
that the loop decided a cycle before, and registered for the loop, so
nothing is added to the loop's own path. The loop's decisions reach the
table through registers: a packet parked at the loop takes its entry, and a
packet admitted or dropped there frees its entry, at the second clock edge
after its loop cycle. A packet that stays parked keeps its entry and its
place. Because of the delay, an operation of the queue that reaches the loop
two cycles after the queue's last parked packet left it, the earliest that
one can, still finds the queue parked: a new packet parks and is decided again,
and a ``QSTATE`` read sees ``BUSY`` at 1.

Each cycle the table chooses, from registered state only, the oldest entry
that is first of its queue, is not in the pipeline, and whose queue can be
decided or which has timed out. A queue can be decided when its cache entry
holds no open packet and shows a buffer in the window (``fill`` not 0), the
ring found empty, the queue in error, or no read of the current generation
on its way (``reach`` equal to ``fill``, as for a disabled queue or a refill
that found no room). The choice is registered and issues in the next cycle
if a parked packet may issue then and no operation of its queue issued in
the cycle before. Otherwise it is made again. A choice made in the cycle
that a parked packet issues may still name that packet, which is harmless
because no parked packet issues in the next cycle. The chosen packet reads
the SRAMs and the window like a new packet and is decided at the loop by the
table above.

A new packet that arrives while its queue has parked packets parks behind
them on arrival, without an issue cycle, when it can do so without passing
a packet of its own queue. This needs the packet queue to hold packets not
yet issued (so the bypass of an idle packet queue stays as it is), no packet
of its queue in the packet queue or the pipeline, no parked packet leaving
the table in that cycle, and two free park entries, which leaves one for a
park at the loop. Its deadline is counted from its arrival with the cache
entry's copy of ``QWAIT``. A configuration write loads the copy of every
entry that holds its queue in the write's SRAM cycle, and a park at the loop
loads it with the ``QWAIT`` that the packet read at issue. When the write
reached the SRAM after that read, the park loads the written value instead,
so the copy follows the queue's register as the interface requires. When a
park at the loop reaches the table in the same cycle,
the loop's packet is the older and takes the place ahead. A packet that
cannot park on arrival enters the packet queue and parks at the loop.

Only a queue's oldest parked packet is chosen, and a new packet of a queue
with parked packets parks behind them, so each queue's packets are admitted
or dropped, written and used in ingress order. Across queues the order is
free: in the normal case a packet of one queue parks for about a round trip
while packets of other queues are admitted past it.

Every parked packet leaves the table. Most leave when their read returns
and the window holds a buffer, or when the ring is found empty. A failed
read or a faulty descriptor puts the queue in error, and the packet is then
chosen and dropped. ``QCMD.RESET`` marks every parked packet of its queue
timed out a cycle after it passes the loop, so they are dropped even when the
queue is enabled and given new buffers before they are chosen. A packet
already in the pipeline then is decided on the reset ring state, which shows
the ring empty, and is dropped as empty. A disabled queue asks
for no read, so its parked packet is chosen when the read in flight returns,
or at once when none is out, and dropped.

A parked packet is also dropped after the queue's wait timeout, and nothing
of it is written. The block counts ticks of 16 cycles. When a packet parks,
at the loop or on arrival, its deadline is the current tick plus ``QWAIT``
(0 counts as 1), and its entry is marked timed out at the end of that tick.
Only an entry that held a packet before that edge is marked, so a packet
that parks in the last cycle of a tick never inherits the deadline of the
entry's previous packet, or the unreset deadline of an entry unused since
reset.
So a packet times out between ``QWAIT`` x 16 + 1 and (``QWAIT`` + 1) x 16
cycles after it parked. A timed-out packet that is first of its queue is
chosen whatever its queue shows, and one behind older packets of its queue
once it becomes the first. At the loop it is dropped before its buffers are
looked at, and counted as disabled instead when its queue is disabled or in
error. A packet already in the pipeline when it times out is decided by its
buffers, and if it stays parked it is dropped on its next pass. The timer
of a younger packet of the same queue cannot expire first unless ``QWAIT``
was lowered meanwhile, and such a packet then waits for the older one.

The command of a packet dropped on its timer carries the drop and the
expired flags, and the scatter counts it in ``CNT_DROP_TIMEOUT`` when it
takes the command. The scatter's own timeouts come only while it waits with
an open packet, never in a cycle in which it takes a command, so the counter
goes up by one at most in any cycle.

Refill
------

Reads of a queue's current generation cover the window slots from ``fill``
up to ``reach``, at the ring positions that follow the window. A packet that
takes k buffers lowers both ``fill`` and ``reach`` by k. After any
operation, at the post stage, a queue that is enabled, not in error, not
``empty``, with ``reach`` below the limit L, claims every slot up to L,
where L is 4 or the ring size N, whichever is smaller. Its read starts at
``pos + reach``, asks for ``L - reach`` descriptors, and is cut at the
64-byte block and at the ring end, so it may ask for fewer than it claims.
``reach`` is set to L in the loop, so the next operation on the queue sees
the claim. Every read therefore stays within ``pos + N - 1``, counting every
descriptor that it asks for, and none starts at or runs past the head's
position one lap ahead. There the memory can still hold the descriptor of
two laps back, whose AVAIL bit matches the wrap counter expected. On a ring
of two, for example, a full window (``reach`` 2) claims nothing more, and
each packet that takes a buffer frees one slot for a one-descriptor read.

A queue therefore has up to four reads in flight, one for each slot that
frees while the others are out. For example, when four one-buffer packets
take a full window in quick succession, each sends a one-descriptor read, and
all four buffers are back one round trip later. With one read in flight, as
before this rule, the first packet's read asked for one slot and the read
for the other three went out only when it returned, two round trips in all
(review row C1).

Reads and their tags
~~~~~~~~~~~~~~~~~~~~

The descriptor fetch keeps a table of 24 outstanding reads. A request issues
when an entry is free and its queue has a free read number. The table is
shared by all queues, so while 24 reads are outstanding no queue's refill
goes out. For example, when the DMA engine holds the reads of six parked
queues whose windows were each emptied by four one-buffer packets, the table
is full, and a packet of any other queue that needs a refill parks until one
of those reads returns. The tag is the queue ID and the read number (0 to
3): the first number, counting up from the request's generation, that no
read of the queue holds. With one read at a time the number is the
generation. A read holds its number from issue until its result has gone
back to the run tracker, or, for a flushed read, until its completion has
returned. Each entry also counts the older reads of its queue that are still
in the table.

Completions may return in any order. Each is checked as before: the
descriptors in ring order, up to the first that is not available or is
faulty. That available prefix is written into its window slots at once.
The slots lie at or beyond ``fill``, so no packet uses them before the
older reads of the queue have gone back. The result (queue, generation,
slots claimed, descriptors available, short, error) waits in the table
until no older read of its queue is left there. One result goes back each
cycle, and each one moves the younger reads of its queue one place up. So
the completion operations of a queue reach the loop in ring order, and the
slots of each start exactly at ``fill``. A completion takes three cycles in
the descriptor fetch (port register, table match, check and window write).
The port register takes the next completion in the check cycle, so one
completion goes in every other cycle. When a window read takes the check
cycle, the checked slot words wait one cycle in a copy of their own, and the
next completion's check waits until that write is done.

At the loop, a completion of the current generation adds its available
count to ``fill``. When the read brought as many descriptors as it claimed,
nothing else changes. When it brought fewer, because it was cut, found a
descriptor not available, failed or found a faulty descriptor, ``reach``
falls back to the new ``fill``. If younger claims lay beyond it, they are
discarded: the loop raises the generation and flushes the queue's reads, as
a rollback does, and the refill rule claims the same slots again at the new
generation. Streams of one-buffer packets seldom cut a read, since each of
their reads asks for one descriptor.

A cut read leaves a gap between the descriptors that it asks for and the
slots that it claims, and a younger claim of its queue starts beyond that
gap. Its read would break ring order and would be discarded anyway, so it
never goes out. The last post stage, which cuts the reads, keeps one bit per
queue, set when it cuts one, and while the bit is set every younger refill of
the queue leaves there without a read. Its claim still counts in ``reach``,
so the cut read's result finds younger claims and discards them as above. The
bit clears when a result of the current generation that brought fewer than it
claimed passes the loop, or when the queue is flushed. For example, on a ring
whose position 1 is the last lane of a 64-byte block, a read from position 1
claims three slots and asks for one. A packet that then takes a buffer claims
the slot for position 4, but that refill leaves unread. When the read
returns, ``reach`` falls back, the generation is raised, and the next read
starts at position 2.

When the read found a descriptor not available (``short``) and did not
fail, the queue is marked ``empty``, except where a doorbell came while a
read of the queue was in flight. Then ``doorbell`` is cleared and a new read
goes out instead. Descriptors are therefore accepted strictly in ring order
(second review case 4). A failed read (``dmar_cpl_error``) or a faulty
descriptor puts the queue in error.

Flushes and stale reads
~~~~~~~~~~~~~~~~~~~~~~~

A rollback, a queue reset or a discard raises the generation and flushes the
queue. The descriptor fetch marks every read of the queue in its table
stale. A stale read keeps its number until its completion returns, which is
then dropped before any window write. A stale read that has already
returned and waits to go back is dropped at once. Refill requests of the
queue still in the post stages, in the refill queue or in the descriptor
fetch's request queue are marked stale as well and leave without a read,
and the queue's cut bit clears.
Only the flushing operation's own refill, in the post stage's first cycle
when the flush arrives, goes out. A completion result whose generation is not
the queue's current one changes nothing, which covers a result that left the
descriptor fetch before the flush. ``QCMD.RESET`` sets the ring state to its
initial value except ``seq``, which keeps counting, so no slot written before
the reset can match afterwards.

The rules of this section for several reads are model-checked in the model
of several reads and held used descriptors (see that section). The pipeline
model still has one read in flight.

Refill queue
~~~~~~~~~~~~

The refill queue between the post stage and the descriptor fetch has eight
entries. An operation learns at the precompute stage whether its refill may
go there: the requests already queued, one for the operation at the loop,
one for each refill still being formed in the post stages, and its own must
fit. An operation without room passes the loop as usual but claims no slots,
and its queue's pending bit is set. There is one pending bit per queue.
While the refill queue has room, the issue stage takes the pending queues in
turn, round robin by queue ID, and issues each as a refill operation, which
clears its bit. A refill operation changes nothing at the loop, so the
refill rule above asks for the read if the queue still needs one, at the
current generation and from the current ``pos + reach``. A refill operation
that finds no room in its turn sets the bit again.

Room for refills is never a condition for a completion. The descriptor
fetch frees an entry of its read table only when the run tracker takes the
entry's result (or when a stale read's completion returns). If a completion
had to wait for the refill queue, which drains into that table, both units
would wait for ever once the table was full: no entry frees while the run
tracker takes no result, two requests wait in the descriptor fetch and three
or more in the refill queue (review row C6).

Queue reset
-----------

A queue reset is safe only when no packet or read of the queue is left in
the block, which ``QSTATE.BUSY`` shows (ring protocol finding M2). Software
disables the queue, reads ``QSTATE`` until ``BUSY`` is 0, and only then
writes ``QCMD.RESET``. Once the queue is disabled no packet is admitted and
no read is requested for it, so ``BUSY`` falls when the packets and reads
already in the block have left. Its parked packets are dropped when their
read returns, or at once when none is on its way (see Parked packets).

``BUSY`` is looked up for the queue of a register read while the read is at
the loop, from a copy of the loop's queue ID, and the result is registered
into the read answer. It is the OR of these lookups, each a compare of the
queue ID in every valid entry. A packet is looked up from the handshake of
its first beat on ``rx_`` until it is dropped or its used descriptor beat is
taken, and the table lists the places in the order in which it passes them:

.. list-table::
   :header-rows: 1

   * - unit
     - entries looked up
     - what they hold
   * - ingress
     - port register, a cycle ahead
     - a first beat taken on ``rx_`` that has not gone on yet, also while a
       short packet ahead of it is padded
   * - ingress
     - packet record queue, a cycle ahead
     - staged packets that the run tracker has not taken
   * - run tracker
     - packet queue, a cycle ahead
     - new packets from their hand-over until they commit at the loop,
       waiting to issue, in the pipeline, or sent back by a replay
   * - run tracker
     - park table, and the park that the loop decided a cycle before
     - parked packets, also while one passes the pipeline again
   * - run tracker
     - command register and command queue behind the loop
     - admitted packets (drop flag clear) that the scatter has not taken
   * - scatter
     - packet registers
     - the admitted packet being written, waiting for buffers, rewriting
       ``num_buffers``, or dropped on its timeout until its rollback is taken
   * - scatter
     - merge and shift stages, skid and port registers
     - payload beats not yet taken on ``dmaw``
   * - scatter
     - used descriptor register
     - a used descriptor that the writeback has not accepted
   * - writeback
     - used descriptor queue, and the beats handed to the scatter
     - used descriptors until ``wb_taken`` reports their beat
   * - run tracker
     - post stages and refill queue
     - refill requests that the descriptor fetch has not taken
   * - descriptor fetch
     - request queue and table of outstanding reads
     - reads of any generation, flushed or not, until their completion is
       looked up

The ingress and the packet queue are compared a cycle ahead, against the queue
ID at the precompute stage (``busy_queue_early``), and the result is
registered, which keeps these compares off the path from the west edge into
the read answer. The read thus sees these three places as they were in the
cycle before it reached the loop, and the others as they are in its own cycle.
No packet is missed, because packets only move down the table. A packet that
the run tracker takes from the record queue at the edge in between was still
in the record queue in the cycle before. A packet leaves the packet queue only
when it commits at the loop, and no operation of its queue reaches the loop in
the next cycle. A packet admitted at the loop is in the command register at
the next clock edge, and a packet parked at the loop is seen by the lookup
from the next cycle on, so a register read that reaches the loop in any later
cycle finds it. A parked packet keeps its entry until the second edge after
the loop admits it, which moves it to the command register at the first, or
drops it. ``BUSY`` may therefore still read 1 in the cycle after the queue's
last parked packet has left the table (see Parked packets). A packet that
parks on arrival joins a queue that already has parked packets, so the lookup
sees the queue parked without a gap.
Every hand-over between the entries above (port register to record queue,
record queue to packet queue or park table, command queue to scatter, scatter
to the used descriptor register, that register to the writeback, writeback to
the DMA write pipeline) happens at one clock edge, so in every cycle until its
used descriptor beat is taken the packet is in at least one of them. The used
descriptor beat follows the packet's payload and ``num_buffers`` beats down
the same pipeline, so when it is taken every write of the packet has been
taken. A packet dropped on its wait timeout has no used descriptor behind its
beats, which is why payload beats carry their queue ID through the pipeline to
the port register. Reads are followed the same way, from the post stage that
requests them to the table entry that their completion frees. A completion
that has been looked up only writes window slots and then passes the loop,
ahead of any later register access and with a generation that a reset would
make stale.

None of the lookups adds logic to the loop. ``BUSY`` says that a write was
taken on ``dmaw``, not that it is visible, so the tile delivers the register
read response behind every DMA write that the block issued before it, as it
does for MSI-X requests.

Staging
-------

Staging holds 128 beats. The ingress takes a free beat for every beat that it
writes, the lowest free one in a map of 128 bits. The choice is made a cycle
ahead, so a beat freed in one cycle can be taken again two cycles later at
the earliest, and an arriving beat waits in the ingress while none is free.
Every beat after the first of a packet is linked to the beat before it:
staging keeps, for each beat, the address of the next beat of its packet and
a valid bit, which is set when that next beat is written and cleared when
the beat itself is written or when the scatter follows the link. The address
of a packet's first beat goes with its record to the run tracker, into the
park table if it parks, and into its command to the scatter.

The scatter reads a packet from that address and follows the links. When it
has loaded the last beat written so far, it waits for that beat's link. It
frees each beat once the beat is loaded into its window, or as a drop passes
it, so beats are freed in any order, and a parked packet holds only its own
beats while later packets are read and freed.

The scatter may have loaded and freed a packet's last beat written so far
while it waits for that beat's link. That beat is free like any other, so the
packet's next beat can take the same address and is then linked to itself.
Staging clears a link's valid bit in the cycle in which the scatter follows
it, so after following a beat's link to itself the scatter waits for the new
beat's own link. A link written in that same cycle is the new beat's and is
kept. A packet that the scatter has started therefore goes on with a single
free beat, since each of its beats frees the beat that the next one takes,
however many beats the parked packets hold.

The ingress sets ``rx_tready`` for the next cycle when a free beat is left
besides the one that it takes in this cycle, so a beat accepted now can be
written in the next cycle. A beat that finds no free beat before the scatter
has started its packet waits until the scatter starts that packet or frees a
beat of another. When parked packets hold all 128 beats, a new packet's first
beat waits until one of them is admitted or dropped and the scatter has read
or dropped its beats.

The ingress also counts the beats held, taken less freed. The count is 0
exactly when staging holds no beat at all, a parked packet's included, which
is what the writeback's ``staging_empty`` means.

Scatter
-------

The scatter handles one packet at a time, in the order in which the run
tracker admits or drops them, which is ingress order within each queue. It
reads the packet's beats from staging along their links. The stream it
writes is the 12-byte header followed by the L packet bytes. For each output
beat, at destination address A inside the current
buffer, it writes min(64 - A mod 64, bytes left in the buffer, bytes left in
the stream) bytes, so an aligned buffer takes one beat per cycle. The byte
rotation takes two cycles (the 32, 16 and 8-byte steps, then the 4, 2 and
1-byte steps).

The header's ``num_buffers`` is known at the first beat when the packet was
admitted complete. Otherwise the header carries the count known then, and
after the last payload beat the scatter writes bytes 10 and 11 again. The
used descriptor then goes to the writeback, which posts it on the same
channel.

Writeback
---------

A used descriptor beat carries one 64-byte block of a used ring, four lanes of
16 bytes, so it can carry the used descriptors of up to four packets of one
queue. With eight queues taking turns, consecutive packets of a queue are
eight packets apart, so the writeback holds each queue's used descriptors
until a beat is worth sending. It keeps the descriptor fields (lane, buffer
ID, length, wrap counter) and builds the beat when it sends it.

Used descriptors from the scatter enter a two-entry intake queue, and the
head goes into its queue's hold slot. There is one slot per context cache
entry (``CACHE_ENTRIES``, eight as built), so every cached queue can hold a
block at once. A slot holds the
used descriptors of one queue that fall in one 64-byte block, with the block
address, the queue's MSI-X vector and coalescing settings, and a timer. A
descriptor joins its queue's slot when it falls in the same block, with the
same wrap counter, in a lane above every lane held there. In-order use puts
the next used descriptor at the next used position, so a run of single-buffer
packets fills the lanes in turn. A descriptor that cannot join, because the
ring moved on to another block, releases the slot and waits at the head of
the intake queue until the held beat has gone to the scatter. A queue without
a slot takes an empty one. When all slots hold descriptors, it waits for one
to empty, and unless a slot is already released or on offer, it releases the
next slot in turn.

A slot is released, and sent as one beat, when

* its lane 3 is held, so the block is complete up to its last lane;
* its timer, loaded with the coalescing timeout when its first descriptor is
  held, runs out (a timeout of 0 means no holding);
* the queue's MSI-X request is due: the held descriptors and those already
  counted in the queue's coalescing entry reach the coalescing count, or that
  entry's timer has run out;
* the run tracker evicts the queue's context cache entry (``evict_valid``);
* a descriptor of its queue cannot join, or a queue without a slot needs it;
* staging holds no beat at all, a parked packet's beats included.

The last rule keeps holding for load. When staging is empty the write channel
has free cycles, a beat sent in one costs no bandwidth, and holding would only
delay the used descriptor and its interrupt. Under load staging is never
empty, and the other rules decide.

Released slots are offered to the scatter one at a time, in turn. A slot on
offer takes no more descriptors, so the beat stays unchanged until the scatter
takes it (``wb_ready``), and a descriptor of its queue waits in the intake
queue meanwhile. The scatter puts the beat into the DMA write stream between
packets. A used descriptor reaches the writeback only after the last beat of
its packet was issued, and every beat that carries it is issued later, so it
always follows the payload that it announces. The descriptors of one queue
leave in ring order, because a queue has one slot and a beat leaves the slot
before the next descriptor of the queue is held there.

Up to four beats handed to the scatter wait, in order, for ``wb_taken``, and
each is then counted into its queue's coalescing entry. A used descriptor is
busy for ``QSTATE.BUSY`` from its handshake with the scatter until its beat is
reported by ``wb_taken``: ``busy_used`` is 1 when a descriptor of
``busy_queue`` is in the intake queue, in a slot, or in a beat not yet
reported.

MSI-X coalescing
----------------

The writeback keeps one coalescing entry per context cache entry, like the
hold slots. When a used descriptor beat is
taken on ``dmaw``, the entry of its queue counts it (allocating an entry when
there is none). An entry raises its MSI-X request when its count reaches the
queue's coalescing count, or when its timer, started by the first descriptor
counted, reaches the coalescing timeout. A beat that its hold timer released
raises the request as soon as it is counted, so a used descriptor's interrupt
comes at most about one timeout after the scatter handed it over. When all
entries are in use and one more queue needs one, the oldest entry raises its
request early. An early interrupt costs the guest a little time, and none is
ever lost.

An entry whose request is due, by count or by timer, holds the request while
its queue still has a used descriptor in the intake queue, in a hold slot or
in a beat handed to the scatter and not yet counted. Its timer stays at 0
meanwhile, so the queue's slot is released at once, and the beat is counted
into the entry without restarting it. The request is pushed in the cycle
after the last such beat is counted, and it announces every one of them. For
example, with a count of 8 and a timeout of 400, a beat of positions 0 to 3
starts the entry's timer and position 4 is held 100 cycles later in a new
slot. When the timer runs out, the slot is released, its beat is written and
counted, and only then does the request go out, so it announces position 4
too. Descriptors that reach the writeback while the request waits are marked
late, and the request neither waits for them nor releases their slot, so a
queue that keeps receiving packets cannot hold its request back. The mark is cleared when the request is pushed, and a
late descriptor counted before then is still announced by it.

Clocks and crossing
-------------------

``ctl_clk`` is ``clk`` divided by two, rising edges aligned, and both are
timed as synchronous. Only ``vrx_csr`` runs on ``ctl_clk``. It passes each
access to the ``clk`` side by a four-phase request/acknowledge pair whose
payload is held by the requesting side until the acknowledge comes back, so
every path between the clocks is an ordinary one-period ``clk`` path.

Each sending port register (``dmaw_``, ``dmar_req_``, ``msix_`` and the
AXI4-Lite R and B channels) is clocked through its own clock gate, enabled by
ready OR NOT valid OR reset. The reset term lets a reset clear a port register
that wakes up valid while its receiver holds ready low (second review case 1).
A one-beat skid register in front of each lets the logic upstream stall on a
registered copy of ready.

Pipeline and latency
--------------------

.. list-table:: A packet's first beat to its first DMA write beat
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - 0
     - ingress
     - first beat in the port register
   * - 1
     - ingress, run tracker
     - decode; speculative SRAM reads at the queue ID
   * - 2
     - run tracker
     - SRAM data registered; beat 0 written to staging
   * - 3
     - run tracker
     - precompute for each head slot
   * - 4
     - run tracker
     - loop
   * - 5
     - run tracker, scatter
     - post stage; command, staging read address
   * - 6
     - scatter
     - staging read data
   * - 7
     - scatter
     - rotation, first half
   * - 8
     - scatter
     - rotation, second half, strobes
   * - 9
     - scatter
     - DMA write port register, ``dmaw_valid``

The table holds for a packet with no other packet ahead of it: it arrives at
an empty packet queue, so it issues in its arrival cycle, and no parked
packet issues in that cycle or the cycle before. A parked packet chosen for
its arrival cycle goes first, since parked packets go ahead of new ones, and
one that issued in the cycle before leaves the spacing cycle that a new
packet needs. Either delays the new packet by one or two cycles, to 11 or 12
cycles. Parked packets whose queues cannot be decided yet, the usual case
while their reads are on their way, are never chosen and do not delay it
(design review row Q6).

Throughput
----------

The data path moves one beat a cycle, and the run tracker starts a new
packet every two cycles at most, with a parked packet in the cycle between.
The window bounds each queue: a buffer that a packet takes is back in the
window one refill round trip later, about D + 14 cycles, where
D is the DMA read round trip. Of the 14, six go from the claim at the loop to
the read request and eight from the completion to the loop, when nothing
waits. So packet i + 4 of one queue can start no earlier than about D + 14
cycles after packet i. With D = 48 and eight active queues taking turns that
is 32 packets per 62 cycles.

A 64-byte packet with its header needs two DMA write beats, and its used
descriptor a quarter of a beat at best (four ring-adjacent descriptors in one
beat), so on one write channel the sustained rate is at most 100 / 2.25 = 44.4
packets per 100 cycles. The target of 50 cannot be met on this interface.
Holding reaches the quarter beat with queues taking turns. At 44.4 packets
per 100 cycles, eight queues of single-buffer packets fill a queue's block in
about 4 x 8 x 2.25 = 72 cycles, well inside the workload's timeout of 400, and
a coalescing count of 8 releases a block early only where the ring's base is
not 64-byte aligned, which costs one more beat per eight packets at most.
With the count below 4 or the timeout below about 72 cycles, holding gains
less.

With up to four reads in flight per queue, the window's four buffers can all
be on their way back at once. A one-buffer packet sends a one-descriptor
read, so the descriptor fetch takes a completion for every packet. It takes
one every two cycles at most, which bounds one-buffer packets at 50 per 100
cycles, above the write channel's bound. A result that brought every
descriptor it claimed issues beside a packet of another queue and takes no
issue cycle of its own (see The operation pipeline), so a one-buffer packet
and its result need one issue cycle, not two. A read stays in the table
D + 4 cycles when nothing waits, so at 44.4 reads per 100 cycles about 23 of
the 24 entries are busy, and little is left to absorb the waits for the
issue stage or for older reads. A 1,500-byte packet takes 24
beats at ingress, and 24 beats of header and payload plus a quarter of a used
descriptor beat at the write channel, so the ingress rate trails the write
channel by about 1%.

When each packet goes to a queue picked at random, as in the workload, the
queues do not take turns. At 44.4 packets per 100 cycles a round trip of 62
cycles brings about 28 packets, 3.4 per queue on average, and a queue often
gets a fifth before its first buffer is back. Before parked packets, such a
packet stopped every packet behind it, since packets passed the loop in
ingress order, and that set the rate of eight queues of 64-byte packets at
D = 48 (21.45 per 100 cycles). A parked packet stops only its own queue. The
others go on as long as the park table has room, so it must hold the
packets that arrive for queues with empty windows during one round trip. A
parked queue keeps its cache entry, which costs nothing while the active
queues do not outnumber the entries.

Parking costs issue cycles, since a parked packet passes the issue stage
again each time it is chosen. Three rules keep that cost down: a parked
packet may issue right after a new packet, a packet that arrives behind a
parked packet of its queue parks without an issue cycle, and a completion
that only adds descriptors shares a packet's issue cycle.

The workload run of the testbench on this RTL (eight active queues picked at
random, D = 48, ``PARK_ENTRIES`` 16) measured:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - ``small_packets_per_100_cycles``
     - 38.18 (39.05 with ``PARK_ENTRIES`` 32; 21.45 before parked packets)
   * - ``write_beats_per_100_cycles``
     - 100
   * - ``first_write_latency_cycles``
     - 10

The rules were also measured one by one. Each step below was built on its
own, and its figure is the mean of the workload run over six seeds.

.. list-table::
   :header-rows: 1

   * - RTL
     - 64-byte packets per 100 cycles
   * - parked packets alone
     - 33.46
   * - and a parked packet right after a new one
     - 34.07
   * - and the park on arrival
     - 35.43
   * - and completions beside packets
     - 36.92
   * - and the choice from the cache entry's state (finding P3)
     - 37.65

The rate stays below the 42 per 100 cycles set after RTL freeze, and the
issue stage no longer holds it back: once completions share the packets'
cycles, the issue stage is idle in about 30% of cycles. The write channel is
nearly full instead. At 39 packets per 100 cycles it carries a beat in 92%
of cycles (2,024 of 2,200). Used descriptors merge about three to a beat,
not the four of the bound above, so a packet costs about 2.33 beats rather
than 2.25. At that merging 42 packets per 100 cycles would need about 98
beats, so 42 needs nearly perfect merging. Buffers sit unused in their
windows for a median of 12 cycles (mean 25) before a packet takes them, so
most are there before a packet needs them. The rate with queues taking turns
was not measured on this RTL.

Floorplan and clocks
--------------------

The outline is a rectangle, 1.4:1 east-west, at 48% utilization. Until RTL
freeze the core was sized from the netlist as (macros + 1.16 x scan netlist
area + hold buffers + taps) / 0.48. Since then it is fixed (see RTL freeze)
and the floorplan no longer reads the netlist's area.
Ingress sits at the west edge, the window SRAMs in the north-east under the
DMA read pins, the context SRAMs and run tracker north of center, the staging
SRAMs in the south-east beside the scatter and the DMA write pins, and the CSR,
MSI-X and clock entry in the south-west. Signals route on M1 to M7; M8 and M9
carry power.

The SRAMs stand in mirrored pairs whose pin edges face a shared channel,
sized from their pin count. Soft blockages keep the placer out of the window
and context channels, which are left to pin access and hold buffers. The two
staging channels are open, because the scatter's capture registers belong at
the staging read pins: blocked, they settled west of the SRAM columns, and
their read data crossed the west column on M6, the only horizontal layer
over an SRAM (run 016). Global routing keeps half of the M2 tracks for the
cell pins' V1 landings, where the detailed router put most of its
violations when it could use three quarters.

Both clocks enter at the south-west corner. The farthest taps are about 410
um of trunk from the clock pin, so the trunk takes about 160 ps at the slow
corner and leaves about 140 ps below a tap inside the 350 ps insertion limit,
with skew at most 80 ps. The trunk runs on M6 and M7 at twice the layers'
width and spacing, with BUFx16f SLVT buffers every 180 um (0.26 to 0.28
ps/um at SS). The block is cut into 9 x 6 tap regions, each with an SLVT tap
buffer and its clock gates, and most registers sit two buffer levels below
their tap. Flops and the leaf buffers are LVT. SLVT is used for the trunk,
taps and gates (about 250 cells) and where the loop needs it, at most 25% of
cells. Run 015 records how this tree was chosen.

The SRAMs have typical-only Liberty (read 218 ps after the clock, setup and
hold 50 ps). Their timing is taken with a 10% derate, and every figure that
depends on it is an estimate.

RTL freeze
----------

The RTL is frozen at commit 1e28902, the RTL of the first routed block. The
outline that it gives at 48% utilization and 1.4:1 (258.48 x 184.63 um of
core for 22,907 um2 of cells, taps and macros, run 014) becomes a target of
sign-off, a die area between 49,500 and 50,000 um2. The floorplan rounds both
sides down to the 0.432 x 2.16 um grid on which macro pins at a core edge
stay on tracks: 258.336 x 183.60 um of core (1.407:1), and with the margins of
3.024 um and 2.16 um a die of 264.384 x 187.92 um, 49,683 um2. Any later RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit and its run record.

Ring protocol model
-------------------

The ring protocol of one queue is model-checked in Murphi (rumur) before the
run tracker's RTL is written. ``make model`` runs it together with the
other models and fails when any finds an error, a deadlock or a state from
which progress is lost. The model holds the driver, its ring and buffers
in host memory, the DMA engine, the tile's MSI-X path and the block's units,
and they talk only through messages:

* the driver posts descriptors on the packed ring (AVAIL and USED against its
  wrap counter), rings the doorbell, takes used descriptors, and disables,
  resets and enables the queue;
* the run tracker admits packets, hands out buffers and requests refills;
* the descriptor fetch issues reads tagged with queue and generation, and the
  DMA engine returns them in any order;
* the scatter writes payload, the ``num_buffers`` rewrite and the used
  descriptor, asks for more buffers and times out;
* the DMA engine makes writes visible in the order it took them, some time
  after taking them, and the tile delivers MSI-X behind every earlier write.

Every operation of the loop is one step of the model. The loop's cycle
timing, the speculative window read and the context cache are in the pipeline
model.

.. list-table:: Model size
   :header-rows: 1

   * - item
     - model
     - block
   * - queues
     - 1
     - 256
   * - ring size
     - 2 (fewer than the window)
     - 1 to 32,768
   * - window slots
     - 4
     - 4
   * - sequence numbers
     - 8
     - 256
   * - read generations
     - 2
     - 4
   * - packets in the block
     - 2, of 1 to 3 buffers
     - as many as staging holds
   * - DMA writes taken but not yet visible
     - 2
     - any number
   * - MSI-X requests on their way
     - 1
     - any number

A run reaches 9,856,485 states in about two minutes on two threads.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A payload or ``num_buffers`` write lands only in a buffer that the
       driver posted at that ring position and has not taken back, and a used
       descriptor returns only buffers that the device holds.
   * - data
     - Every buffer that a packet takes is the driver's buffer at its ring
       position in the current lap. The driver finds the used descriptor's ID
       at the last of the returned buffers, ``num_buffers`` equal to their
       count, and the packet's parts in ring order.
   * - order
     - Used descriptors land at the next used position, in ring order, with
       the wrap counter of that position. When an MSI-X request reaches the
       guest, every used descriptor that it announces is visible.
   * - messages
     - A completion of the current generation with no read in flight, a
       request for more buffers or a rollback with no open packet, and a tag
       issued while its read is outstanding are errors.
   * - progress
     - From every state a used descriptor can still reach the driver, and no
       state is left without a move. After its first reset the driver keeps
       the queue enabled, so a queue that only a reset would bring back fails.

The model leaves out a second queue, failed reads and faulty descriptors,
byte lengths (every buffer holds one unit, so a packet of n units needs n
buffers), the holding and merging of used descriptors into one beat, the
coalescing count and timer (an interrupt may be raised at any time after a
used descriptor), and packets that the loop drops, which change no queue
state.

Findings
~~~~~~~~

The model found four faults in the rules as first written. The rules below
are now part of this specification, and each case is a testbench case.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - rule
     - testbench case
   * - M1
     - The wait timeout expires after the scatter has asked for more buffers.
       The answer, which may already have taken buffers and closed the run,
       reaches a scatter that has dropped the packet, and the rollback
       reaches a queue with no open packet.
     - The scatter times out only when no request is unanswered. It takes the
       answer first, and a packet that the answer completes is not dropped.
     - wait timeout set to expire while a completion that lets the answer
       finish the packet is on its way
   * - M2
     - Software resets a queue once ``QSTATE`` shows no packet waiting and no
       read in flight. A packet admitted with all its buffers is still in the
       scatter, and it writes into a buffer that the driver has laid out
       again. A read left over from a rollback also stays outstanding.
     - ``QSTATE.BUSY`` is 1 while a packet of the queue is between its first
       ingress beat and its last DMA write beat, or a read of any generation
       is outstanding or waiting for its tag. Software clears ``QCTRL.ENABLE``
       and writes ``QCMD.RESET`` only after ``BUSY`` reads 0. The tile
       delivers a register read response behind every DMA write that the
       block issued before it.
     - queue disabled and reset while one of its packets waits in the
       scatter with ``dmaw_ready`` low; no write may reach the old ring
       after ``BUSY`` reads 0
   * - M3
     - A read stays outstanding while the queue rolls back as many times as
       there are generations. The new read of the same generation waits for
       the tag, and the old completion arrives first and is taken as the
       current read, so the window holds the same buffers twice.
     - The descriptor fetch drops a stale completion before its window
       writes, uncounted. The model keeps the generation of each queue's last
       issued read for this; the RTL flushes the queue's outstanding reads at
       every rollback and queue reset, which drops the same completions.
     - one completion held back over four rollbacks of its queue
   * - M4
     - A packet larger than the ring takes every buffer, the read beyond them
       finds none and marks the ring empty, and the timeout rolls back. The
       queue stays marked empty, so no read goes out, and the driver has no
       free position to post into or reason to ring.
     - The rollback clears ``empty`` and ``doorbell``, so a read from the
       packet's first buffer goes out at once.
     - ring of 4, a 5-buffer packet, then a small packet that must be
       delivered with no new doorbell

Undoing any one of these rules in a copy of the model brings its
counterexample back within a few seconds, and so does undoing the rules of
the second review's cases 3, 4 and 6 and the re-read after a doorbell during
a read. The sequence number check on window slots never fires in this model
once stale completions are dropped in the descriptor fetch. It guards the
speculative window read, which the pipeline model checks.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

Where this specification was silent, the model takes these rules, and the
RTL follows them:

* A request for more buffers that finds no usable buffer is answered with a
  count of 0 and changes no state.
* A refill may go out at the post stage of any operation. While its tag is
  still busy with an older read, the request waits in the descriptor fetch.
* ``QCMD.RESET`` sets the generation to 0 with the rest of the ring state.
  This is safe only with ``BUSY``. The RTL raises the generation instead and
  flushes the queue's reads, so a reset made while ``BUSY`` is still 1 does
  not let an old read alias a new one either.
* The DMA engine may sample the ring at any time between taking a read and
  returning it. The model samples at the request, since a later sample can
  only find more descriptors available.
* The driver gives buffer IDs in ring order, so the ID in a used descriptor
  tells it where the packet's buffers end, and it rings after posting.

Model of several reads and held used descriptors
------------------------------------------------

A second Murphi model (``make model`` runs it with the others) holds the
protocol of the ring protocol model with two changes that are being built:
up to one DMA read per free window slot in flight for a queue, and used
descriptors held in the writeback until their 64-byte block is complete. The
DMA engine returns reads in any order. Each read writes its available prefix
into its window slots when it returns, and waits in the read table until it
is the queue's oldest read that is not stale. Only then does its result pass
the loop, where ``fill`` grows. A refill starts at ``pos + fill`` plus the
descriptors that reads of the current generation have asked for and not yet
returned, and asks for every free slot up to the end of the 64-byte block.
The writeback writes a block when the used ring has moved past its end (or the
ring's end), or earlier at any time, which stands for the coalescing timeout,
an MSI-X request that falls due and the eviction of the queue's cache entry.
One DMA write carries every held descriptor that starts in the block, with
strobes for those descriptors alone.

It checks the properties of the ring protocol model and also that no
window write lands in a slot that the window counts, that a result joins at
``seq + fill`` of its generation, that a held used descriptor is never
announced by MSI-X, and that from every state the writeback can empty its
hold. A run reaches 5,639,707 states in 219 seconds on two threads, with no
error (204 to 243 seconds over three runs on a shared machine).

.. list-table:: Model size
   :header-rows: 1

   * - item
     - model
     - block
   * - ring size
     - 2
     - 1 to 32,768
   * - tags per queue
     - 3
     - 4
   * - refill requests waiting for the read table
     - 1
     - up to 10 (refill queue and request queue)
   * - read generations
     - 3
     - 4
   * - packets in the block
     - 2, of 1 or 2 buffers
     - as many as staging holds
   * - used descriptors held
     - 2
     - 4 per queue

To finish within five minutes it leaves out, besides what the ring protocol
model leaves out: disabling and resetting the queue (so ``QSTATE.BUSY`` with
held descriptors is not checked here), packets of three or more buffers (so
case M4 is checked only by the ring protocol model), reads that ask for fewer
slots than are free, and more than one request waiting for the table. With
the queue reset, three-buffer packets, four tags, two waiting requests and
reads of any size up to the free slots, the model ran past 15 minutes (62
million states, not finished). Packets may arrive at any time in the model,
so its progress checks alone cannot show that a hold must end without a
later packet. A copy in which traffic may stop, and starts again only once
nothing is held or on its way, checks that, but it takes 448 seconds
(11,279,414 states, no error), so ``make model`` does not run it.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - rule
     - testbench case
   * - M5
     - A read that finds fewer descriptors than it asked for makes the
       younger reads in the table stale, but a younger request still waits
       in the refill queue. It enters the table after the discard, returns,
       and its result is taken at a ring position beyond the last accepted
       descriptor.
     - A short result raises the queue's generation at the loop, so every
       younger read, in the table or still queued, carries an old generation.
       Its result is dropped at the loop, and the next read of the new
       generation makes it stale in the table.
     - two reads asked for at once, the first issued and returned short while
       the second waits in the refill queue (read requests held), then the
       second returned with available descriptors
   * - M6
     - With the generation raised at short results, a short result and the
       rollback of a packet that took its buffers raise the generation twice
       while a younger request still waits for the read table. With two
       generations it comes back current and is taken out of ring order.
     - The generation count must exceed the raises that can happen while a
       request waits, which is two (a short result, then the rollback of a
       packet that used its prefix; any further raise needs a newer read,
       whose issue makes the waiting one stale). The block's four
       generations suffice. The model needs three.
     - short result, admission of a packet over the prefix, wait timeout and
       rollback, all while a younger request waits with read requests held
   * - M7
     - The last packet before traffic stops leaves its used descriptor alone
       in its 64-byte block. A hold that ends only when the block is complete
       keeps it for ever, and the driver never gets its buffer back.
     - Every hold ends at the coalescing timeout at the latest. With a
       timeout of 0 nothing is held.
     - one 64-byte packet at a ring position that is not the last of its
       block, then no traffic; its used descriptor must be written within the
       timeout

Undoing each rule in a copy of the model brings a counterexample back within
a second: results joining in return order instead of read order, a stale
completion writing the window (a window write into a counted slot), a new
read leaving the queue's reads of older generations live, a short result
without the generation raise (M5), two generations (M6), MSI-X counting a
used descriptor at its handover rather than when its beat is taken (an MSI-X
request for a held descriptor), a doorbell during a read forgotten, and a
rollback that keeps ``empty`` (both deadlocks). In the copy where traffic
may stop, a hold that ends only at a full block deadlocks at once (M7).
Three rules are not needed in this model. With the generation raised, a short result need not make the
younger reads stale in the table, and a rollback need not flush the table,
since the next read makes old reads stale (both copies run to the end with no
error, 6,585,195 and 6,111,243 states). A hold that ends only at a full block
also passes, because a later packet can always complete the block (M7 needs
the copy where traffic stops). The model keeps all three, as the RTL should.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

* A read's result passes the loop only when every older read of its queue
  that is not stale has passed. A read that returns early writes its window
  slots at once, because they lie beyond ``fill`` until its result passes.
* A read is stale once a rollback flushes its queue, once a read of another
  generation of its queue issues, or once an older read of its queue comes
  back short. A stale read keeps its tag until it returns, writes nothing and
  passes no result.
* A short result adds its prefix to ``fill``, sets the descriptors asked for
  to 0 and raises the generation. ``empty`` is set unless a doorbell came
  while a read of the current generation was outstanding or waiting; then
  ``doorbell`` is cleared and a read from ``pos + fill`` goes out.
* A doorbell sets ``doorbell`` when reads of the current generation have
  asked for descriptors not yet returned, and otherwise clears ``empty``.
* A rollback sets ``fill`` and the descriptors asked for to 0, raises the
  generation, flushes the queue's reads and clears ``empty`` and
  ``doorbell`` (M4).
* A block of used descriptors is complete when the used ring has moved past
  its last lane or past the end of the ring. A used descriptor counts for
  MSI-X coalescing when its beat is taken on ``dmaw``, so a held descriptor
  is never announced.

Pipeline model
--------------

The run tracker's pipeline is model-checked in Murphi cycle by cycle, one
rule firing per clock, with its tables: the context SRAM word, a cache entry,
three victim entries, the four-slot window with its sequence numbers, the
open run, and refills through the descriptor fetch. One queue with a ring of
five descriptors, starting at position 3, is modelled in full, so the ring
end and the wrap are crossed. A second queue stands for all others: one of its
operations passes the pipeline and evicts the first queue's entry. A driver
posts and rings, the DMA engine samples the ring when a read issues and
completes it after any delay, and the scatter waits at buffer boundaries, asks
for more, times out and rolls back. A run reaches 2,082,169 states in about
three minutes on two threads, with no error.

It checks that a packet's buffers are posted, in this lap, never given twice
and at the expected ring positions, that no window slot is used stale at the
loop, and that packets always drain. It leaves out more than two packets and
four posts per run, register accesses, queue errors, byte lengths, sequence
numbers wider than 20, more than two generations, and a second read in
flight. The model allocates an entry for every operation that misses, where
the RTL writes non-packet operations through the victim buffer; both keep a
queue's state in exactly one place at the loop.

It found one race: the scatter timed out while its more-buffers request was
still in the pipeline, the request completed the run, and the rollback found
no open packet, so the buffers of the last answer were lost. This is the same
rule as M1 of the ring protocol model. Taking out the victim buffer's third
cycle of visibility, or the replay of a packet whose queue has an open run,
brings a counterexample back at once. The sequence check on window slots
never fires in the model, because completions pass the loop in issue order
after their window writes; it stays as a second defence against a stale
write.

Since parked packets were added, the replay in this model of a packet whose
window is empty stands for the replay of a packet that finds the park table
full. The park model below checks parking itself.

Park model
----------

The parked packets were model-checked in Murphi before their RTL, cycle by
cycle like the pipeline model, and ``make model`` runs this model with the
others. It holds the run tracker's issue stage (a packet at most every other
cycle and only with room for its command, a parked packet ahead of a new one,
then a configuration write, a completion, a register access, a doorbell),
two pipeline stages, the loop, the command queue, the park table with its
choice a cycle ahead, and the replay. Two queues are modelled in full, each
with a ring, a window, one read at a time and a driver that posts and rings.
The DMA engine samples the ring when a read issues and completes or fails it
after any delay. In half of the start states a third queue holds one of the
two cache entries for the whole run with a packet of its own, so the two
queues share the other entry and a packet can find no entry. The scatter
takes commands in order, frees the packet's staging and writes its used
descriptor. Once a run, one parked packet may time out, and one register
access (a clear of ``ENABLE``, a reset of a queue disabled long before, or a
``QSTATE`` read) or one failed read may hit a queue with parked packets.

.. list-table:: Model size
   :header-rows: 1

   * - item
     - model
     - block
   * - queues
     - 2, and one that holds an entry
     - 256
   * - cache entries
     - 2
     - 8
   * - park entries
     - 2
     - 16
   * - window slots, ring size
     - 2, 2
     - 4, 1 to 32,768
   * - reads in flight per queue
     - 1
     - 4
   * - staging
     - 3 packets of one beat
     - 128 beats
   * - command queue
     - 2
     - 4
   * - packets per run
     - 3, of one buffer each
     - any

.. list-table:: Checks
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A packet takes a buffer only where the driver posted it, in this lap,
       at its queue's next ring position, and never one that another packet
       holds. The scatter reads staging only for a packet whose beats are
       there, and no beat is written over.
   * - order
     - Each queue's packets are admitted or dropped in ingress order. Used
       descriptors land at the next used position of their queue. New
       packets leave the packet queue in order.
   * - park table
     - Every parked packet's queue is cached and its entry's count matches
       the table. An entry with parked packets is never evicted. Only a
       queue's oldest parked packet is chosen, never one in the pipeline.
   * - ``BUSY``
     - A ``QSTATE`` read finds ``BUSY`` at 1 while a packet of the queue is
       parked or admitted and not yet written.
   * - progress
     - From every state, also with the run's timeout spent, every packet is
       admitted or dropped and the block empties.

Cover properties show that the runs reach a completion arriving in the cycle
that its queue's parked packet is chosen, a new packet of a queue in the
pipeline while that queue's parked packet is admitted, a new packet admitted
past a parked packet of the other queue, a full park table, a packet without
a cache entry, a replay with a parked packet in the pipeline, and a parked
packet dropped for each cause (disable, reset, error, ring found empty,
timeout). A run reaches 3,455,606 states in 188 seconds on two threads, with
no error (217 seconds in another run on the shared machine).

The model leaves out packets of more than one buffer (so open runs,
more-buffer requests and rollbacks, and the rule that a parked packet waits
behind an open one), more than one read per queue, the victim buffer (the
loop reads the SRAM copy as it is after every earlier write), the refill
queue and its deferred refills, the rule that two operations on one queue
never issue in consecutive cycles, the writeback and MSI-X, beats that
arrive after a packet's first beat, and a park table larger than the cache.
It was written before three rules of the RTL and does not hold them: a
parked packet issued right after a new packet, the park on arrival, and a
completion issued beside a packet.

Findings
~~~~~~~~

P2 and P3 were found in the rules as first written. P4 to P6 are choices
that the rules left open, shown wrong by a copy of the model that makes the
other choice.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - rule
     - testbench case
   * - P2
     - The park table is full and a new packet of the parked queue follows.
       The oldest parked packet becomes eligible and issues two cycles behind
       the new packet, which reaches the loop, finds no park entry and is
       replayed. The replay cancels every younger packet, the parked one
       included, the new packet issues again first, and this repeats for
       ever.
     - A replay cancels only younger new packets. A parked packet in the
       pipeline goes on to the loop, which keeps each queue's order because
       it is older than every new packet of its queue.
     - park table full on one queue with its read held, the oldest parked
       packet's read returned or its timer expired, a new packet of that
       queue right behind; traffic must go on
   * - P3
     - A queue with parked packets goes into error on a failed read, or is
       found empty, or is disabled and reset and then rung. Its window never
       holds a buffer again, so a rule that lets a parked packet go only
       then leaves it parked until its timeout.
     - A parked packet may go again when its queue's cache entry shows a
       buffer, the ring found empty, the queue in error, or no read of the
       current generation on its way.
     - parked packet behind a failed read; behind a read that finds the ring
       empty; queue disabled with a packet parked, with and without a
       doorbell after it; each dropped and counted well before the timeout
   * - P4
     - Two packets of a queue are parked. The ring is found empty and the
       older one is chosen, but a doorbell passes the loop first and sends a
       new read, so the packet stays parked. Put at the back of the table, it
       lets the younger packet be decided first.
     - A packet that stays parked keeps its entry and its place.
     - two packets parked on one queue, a read that finds the ring empty and
       a doorbell with one new descriptor in the same few cycles; packet 1
       is never written after packet 2
   * - P5
     - ``QCMD.RESET`` of a queue with parked packets sets the whole cache
       entry to its initial value, parked count included. The next parked
       packet reaches the loop with a count of 0.
     - The reset sets the ring state only. The queue's parked packets stay
       in the table, and are then dropped.
     - queue disabled with a packet parked and reset at once, then enabled
       again with traffic on it and another queue
   * - P6
     - Only new packets count as packets in flight for the command queue's
       room. A new and a parked packet in the pipeline, with one command
       queued, overflow the command queue.
     - A parked packet counts as a packet for every issue condition.
     - ``dmaw_ready`` held low until the command queue fills while parked
       packets become eligible and new packets of other queues arrive

Undoing each of these rules in a copy brings its counterexample back, and so
does undoing a rule of the change itself: a new packet of a queue with
parked packets admitted past them, the eviction of a parked queue's entry,
and a ``BUSY`` that leaves out the park table.

Decisions of the model
~~~~~~~~~~~~~~~~~~~~~~

* A new packet of a queue with parked packets parks behind them even when
  its queue is disabled, so each queue's packets are decided in ingress
  order. A parked packet is decided by the same rules as a new one.
* A packet is dropped as empty only when the window holds no buffer and
  ``empty`` is set. A packet whose speculative read missed a buffer that
  came in meanwhile parks and tries again, where before it was dropped.
* The park table's choice is masked against the packet that issues in the
  same cycle. While packets keep the every-other-cycle spacing the mask is
  not needed. Without the spacing for parked packets, the model fails
  without the mask and passes with it, so parked packets may be exempted.
  The RTL has no mask. It exempts a parked packet from the spacing only
  after a new packet, and never issues parked packets in consecutive cycles,
  so a choice that still names the packet just issued is never used.
* A parked packet that the timer has expired is dropped when it next
  reaches the loop, before its buffers are looked at. One already in the
  pipeline when its timer expires is decided by its buffers.

Unit interfaces
---------------

Every unit has ``clk`` and ``reset`` (active high, synchronous, from the reset
pipeline in ``vrx_reset``); ``vrx_csr`` also has ``ctl_clk`` and
``ctl_reset``. Units with a sending port register or a gated register group
also take ``scan_en`` for the clock gate's test enable. Handshakes are
valid/ready: a transfer happens in a cycle where both are 1, and valid, once
raised, holds with its payload until that cycle. Packed arrays of four carry
element k in bits [W(k+1)-1:Wk].

.. list-table:: ``vrx_ingress``
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``rx_*``
     - port
     -
     - AXI4-Stream slave
   * - ``ready_in``
     - in
     - 1
     - the context sweep has ended (``init_done``)
   * - ``stage_write``, ``stage_write_address``, ``stage_write_data``
     - out
     - 1, 7, 512
     - one staging beat, at a free beat taken from the free map
   * - ``stage_link``, ``stage_link_address``
     - out
     - 1, 7
     - with ``stage_write``: link the packet's previous beat, at
       ``stage_link_address``, to the beat written
   * - ``stage_free``, ``stage_free_address``
     - in
     - 1, 7
     - a beat that the scatter has loaded or dropped returns to the free map
   * - ``stage_empty``
     - out
     - 1
     - no staging beat is held, a parked packet's included
   * - ``pkt_valid``, ``pkt_ready``, ``pkt_queue``, ``pkt_length``
     - out, in, out, out
     - 1, 1, 8, 14
     - first beat of a staged packet
   * - ``pkt_stage_address``
     - out
     - 7
     - staging address of the packet's first beat
   * - ``count_drop_length``, ``count_length_mismatch``
     - out
     - 1
     - one-cycle event pulses
   * - ``busy_queue_early``
     - in
     - 8
     - queue that reaches the run tracker's loop in the next cycle
   * - ``busy_ingress``
     - out
     - 1
     - registered ``BUSY`` lookup of the port register's first beat and the
       record queue against ``busy_queue_early``

.. list-table:: ``vrx_staging``
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``write``, ``write_address``, ``write_data``
     - in
     - 1, 7, 512
     - write port; a beat written has no link yet
   * - ``link``, ``link_address``
     - in
     - 1, 7
     - with ``write``: the beat at ``link_address``, which may be the beat
       written, is linked to the beat written
   * - ``read``, ``read_address``
     - in
     - 1, 7
     - read port
   * - ``read_data``
     - out
     - 512
     - valid in the cycle after ``read``; the same address is never read and
       written in one cycle
   * - ``lookup_address``
     - in
     - 7
     - beat whose link is looked up
   * - ``lookup_taken``
     - in
     - 1
     - the scatter waits for that beat's link and follows it if valid, which
       clears the link unless one is written in the same cycle
   * - ``lookup_valid``, ``lookup_next``
     - out
     - 1, 7
     - that beat has a link, and the address of the next beat of its packet
       (combinational)

.. list-table:: ``vrx_run_tracker`` (parameters ``CACHE_ENTRIES``, 8 to 16, and ``PARK_ENTRIES``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``init_done``
     - out
     - 1
     - the sweep has ended
   * - ``flush_valid``, ``flush_queue``
     - out
     - 1, 8
     - one-cycle pulse: the queue's reads and refill requests are stale
       (rollback, queue reset, discard)
   * - ``pkt_*``
     - in
     -
     - from the ingress (``pkt_ready`` out)
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1
     - packet command to the scatter, in ingress order
   * - ``cmd_queue``, ``cmd_length``, ``cmd_drop``
     - out
     - 8, 14, 1
     - queue, length, skip the packet's beats
   * - ``cmd_expired``, ``cmd_stage_address``
     - out
     - 1, 7
     - with ``cmd_drop``: a parked packet dropped on its wait timer; staging
       address of the packet's first beat
   * - ``cmd_count``, ``cmd_complete``
     - out
     - 3, 1
     - buffers in this command (0 to 4), all buffers given
   * - ``cmd_buffer_address``, ``cmd_buffer_length``, ``cmd_buffer_id``
     - out
     - 4x64, 4x16, 4x16
     - the buffers, in ring order
   * - ``cmd_used_address``, ``cmd_used_wrap``
     - out
     - 60, 1
     - bits [63:4] of the used descriptor's address, used wrap counter
   * - ``cmd_vector``, ``cmd_coal_count``, ``cmd_coal_timeout``, ``cmd_wait_timeout``
     - out
     - 11, 8, 16, 16
     - from the configuration word
   * - ``more_valid``, ``more_ready``, ``more_queue``, ``more_need``
     - in, out, in, in
     - 1, 1, 8, 14
     - the scatter asks for buffers for ``more_need`` more bytes
   * - ``more_reply_valid``, ``more_reply_count``, ``more_reply_complete``
     - out
     - 1, 3, 1
     - one-cycle answer to each accepted request, count 0 when none is usable
   * - ``more_reply_address``, ``more_reply_length``, ``more_reply_id``
     - out
     - 4x64, 4x16, 4x16
     - the buffers
   * - ``rollback_valid``, ``rollback_ready``, ``rollback_queue``
     - in, out, in
     - 1, 1, 8
     - the open packet was dropped
   * - ``refill_valid``, ``refill_ready``
     - out, in
     - 1
     - read request to the descriptor fetch
   * - ``refill_queue``, ``refill_gen``, ``refill_address``
     - out
     - 8, 2, 60
     - queue, generation, bits [63:4] of the first descriptor
   * - ``refill_count``, ``refill_claim``, ``refill_seq``, ``refill_wrap``
     - out
     - 3, 3, 8, 1
     - descriptors (1 to 4), slots claimed (``refill_count`` to 4), sequence
       of the first, expected wrap counter
   * - ``fetched_valid``, ``fetched_ready``
     - in, out
     - 1
     - completion result from the descriptor fetch, after its window writes,
       in ring order per queue
   * - ``fetched_queue``, ``fetched_gen``, ``fetched_claimed``, ``fetched_available``, ``fetched_short``, ``fetched_error``
     - in
     - 8, 2, 3, 3, 1, 1
     - queue, generation, slots claimed, available prefix written, fewer
       available than asked, failed read or faulty descriptor
   * - ``window_read``, ``window_read_queue``
     - out
     - 1, 8
     - window read; has priority over window writes
   * - ``window_read_data``
     - in
     - 4x128
     - the four slots, valid in the cycle after ``window_read``
   * - ``doorbell_valid``, ``doorbell_ready``, ``doorbell_queue``
     - in, out, in
     - 1, 1, 8
     - a doorbell
   * - ``qreg_valid``, ``qreg_ready``, ``qreg_write``, ``qreg_queue``, ``qreg_offset``, ``qreg_write_data``, ``qreg_strobe``
     - in, out, in, in, in, in, in
     - 1, 1, 1, 8, 3, 32, 4
     - per-queue register access; ``qreg_offset`` is the register's byte
       offset divided by four
   * - ``qreg_done``, ``qreg_read_data``
     - out
     - 1, 32
     - one-cycle pulse when the access has taken effect, with read data
   * - ``evict_valid``, ``evict_queue``
     - out
     - 1, 8
     - one-cycle pulse, the cycle after the loop evicts a queue's cache entry
   * - ``count_rx_packet``, ``count_drop_disabled``, ``count_drop_empty``
     - out
     - 1
     - event pulses
   * - ``busy_queue``
     - out
     - 8
     - queue of the operation at the loop, for the ``BUSY`` lookups
   * - ``busy_queue_early``
     - out
     - 8
     - queue of the operation at the precompute stage, for the ingress's
       registered lookup
   * - ``busy_ingress``, ``busy_payload``, ``busy_used``, ``busy_reads``
     - in
     - 1
     - lookups of the ingress, the scatter, the writeback and the
       descriptor fetch

.. list-table:: ``vrx_desc_fetch`` (parameter ``OUTSTANDING_READS``, 24)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``flush_*``, ``refill_*``, ``fetched_*``, ``window_read*``
     - 
     -
     - as at ``vrx_run_tracker``
   * - ``dmar_req_*``, ``dmar_cpl_*``
     - port
     -
     - DMA read channels
   * - ``busy_queue``, ``busy_reads``
     - in, out
     - 8, 1
     - a read of that queue, of any generation, flushed or not, waits in the
       request queue or is in the read table (combinational)
   * - ``count_cpl_unexpected``, ``count_desc_error``
     - out
     - 1
     - event pulses

.. list-table:: ``vrx_scatter``
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``cmd_*``, ``more_*``, ``rollback_*``
     - 
     -
     - as at ``vrx_run_tracker``
   * - ``stage_read``, ``stage_read_address``, ``stage_read_data``
     - out, out, in
     - 1, 7, 512
     - staging read port
   * - ``stage_link_lookup``, ``stage_link_valid``, ``stage_link_next``
     - out, in, in
     - 7, 1, 7
     - link lookup in staging, for the beat after the one named
   * - ``stage_link_taken``
     - out
     - 1
     - the scatter waits for the link of the beat named, which staging
       clears once followed
   * - ``stage_free``, ``stage_free_address``
     - out
     - 1, 7
     - a beat loaded or dropped, to the ingress's free map
   * - ``used_valid``, ``used_ready``
     - out, in
     - 1
     - used descriptor to the writeback, after the packet's last payload beat
       (and ``num_buffers`` rewrite) has been issued
   * - ``used_queue``, ``used_address``, ``used_id``, ``used_length``, ``used_wrap``
     - out
     - 8, 60, 16, 16, 1
     - queue, bits [63:4] of its address, last buffer ID, bytes in the last
       buffer, used wrap counter
   * - ``used_vector``, ``used_coal_count``, ``used_coal_timeout``
     - out
     - 11, 8, 16
     - carried for the MSI-X coalescing
   * - ``wb_valid``, ``wb_ready``, ``wb_address``, ``wb_data``, ``wb_strobe``
     - in, out, in, in, in
     - 1, 1, 58, 512, 64
     - a used descriptor beat from the writeback, merged into the DMA write
       stream between packets
   * - ``wb_taken``
     - out
     - 1
     - pulse when that beat has been taken on ``dmaw``, in order
   * - ``dmaw_*``
     - port
     -
     - DMA write channel
   * - ``count_drop_timeout``
     - out
     - 1
     - event pulse: a mid-packet timeout, or a command taken with
       ``cmd_drop`` and ``cmd_expired``
   * - ``busy_queue``, ``busy_payload``
     - in, out
     - 8, 1
     - an admitted packet of that queue, its used descriptor or a payload
       beat is in the scatter (combinational)

.. list-table:: ``vrx_writeback`` (parameter ``CACHE_ENTRIES``, hold slots and coalescing entries)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``used_*``, ``wb_*``
     - 
     -
     - as at ``vrx_scatter``
   * - ``staging_empty``
     - in
     - 1
     - ``stage_empty`` of the ingress: no staging beat is held, a parked
       packet's included
   * - ``evict_valid``, ``evict_queue``
     - in
     - 1, 8
     - from ``vrx_run_tracker``
   * - ``busy_queue``, ``busy_used``
     - in, out
     - 8, 1
     - a used descriptor of that queue is in the intake queue, in a hold slot,
       or in a beat not yet reported by ``wb_taken`` (combinational)
   * - ``msix_*``
     - port
     -
     - MSI-X requests

.. list-table:: ``vrx_csr`` (parameter ``CACHE_ENTRIES``, read in ``CONFIG``)
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``csr_*``
     - port
     -
     - AXI4-Lite slave, ``ctl_clk``
   * - ``init_done``
     - in
     - 1
     - from the run tracker
   * - ``doorbell_*``, ``qreg_*``
     - 
     -
     - to the run tracker, ``clk``
   * - ``count_*``
     - in
     - 1
     - the event pulses of every unit, counted on ``clk``

.. list-table:: Wrappers
   :header-rows: 1

   * - module
     - ports
   * - ``vrx_sram_256x128``, ``vrx_sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data``,
       ``read_data`` (valid in the cycle after a read with ``enable`` high and
       ``write`` low)
   * - ``vrx_sram_2p_128x64``
     - ``clk``, ``write``, ``write_address[6:0]``, ``write_data[63:0]``,
       ``read``, ``read_address[6:0]``, ``read_data[63:0]``; write mask tied
       high
   * - ``vrx_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``vrx_reset``
     - ``clk``, ``reset_n`` (port), ``reset`` (after the port register and two
       distribution stages)
