WINDHOEK-VRX interface
======================

This document gives what is seen at the ports and registers of ``vrx``, the
receive engine of one network-emulation tile. The design behind it is in the
specification. Every number that a testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 888.889 ps (1.125 GHz) in function mode, 10 ns in scan shift
   * - ``ctl_clk``
     - in
     - control clock, 1777.778 ps (562.5 MHz), divided by two from ``clk``, rising
       edges aligned with every other ``clk`` rising edge; 10 ns in scan
       shift, with rising edges aligned to those of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - control reset, active low, synchronous to ``ctl_clk``

Both resets are sampled by a port register and then distributed by two more
register stages, so the logic enters reset three cycles of its own clock after
the pin falls and leaves it three cycles after the pin rises. The outputs
listed below are 0 from the fourth cycle after the pin falls.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - outputs while asserted
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every ``clk`` register, the context cache, all per-queue state and
       configuration (by the sweep that follows), the counters, staging,
       waiting packets, reads in flight, MSI-X coalescing
     - ``rx_tready``, ``dmar_cpl_ready``, ``dmar_req_valid``, ``dmaw_valid``
       and ``msix_valid`` are 0
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - the AXI4-Lite slave and its side of the request/acknowledge pair
     - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
       ``csr_rvalid`` are 0

Eight cycles cover the three-stage reset pipeline, the sending port registers
(whose clock gates are forced open while reset is asserted) and the
four-phase handshake between the two clocks.

After ``rst_n`` rises the block writes the initial state into all 256 entries
of both context SRAMs (the sweep, 256 cycles). ``STATUS.READY`` is 0 until the
sweep ends. Meanwhile ``rx_tready`` and ``dmar_req_valid`` stay 0 and an
access to a per-queue register, a counter or ``DOORBELL`` is held (AXI4-Lite
ready or valid low) until the sweep has ended, about 260 ``clk`` cycles at
most. ``ID``, ``SCRATCH`` and ``STATUS`` answer at once.

``rst_n`` alone leaves the AXI4-Lite slave running. An access in flight across
it completes once the sweep has ended (a write lands in the swept state, a read
returns the swept value). A write carried out before the reset took effect
is swept too, and its answer can come up to 4 ``clk`` cycles after the pin
falls. ``ctl_rst_n`` alone leaves all traffic running. A register access
already passed to the core side is carried out there, and its answer is
discarded.

The tile must assert ``rst_n`` only while the DMA read and write channels of
this block are idle or are reset with it, and only between packets on the
ingress stream or with its packet source reset too, so that the first beat
after ``rst_n`` starts a packet. The block takes that beat as a first beat,
so the rest of a cut packet would have its payload read as a queue ID and a
length. The tile must assert ``ctl_rst_n`` only while the AXI4-Lite
master is idle or is reset with it. A completion whose tag is not
outstanding is dropped and counted in ``CNT_CPL_UNEXPECTED``.

Packet ingress (AXI4-Stream slave, west edge)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``rx_tvalid``
     - 1
     - in
     - beat valid
   * - ``rx_tready``
     - 1
     - out
     - beat accepted when both are 1
   * - ``rx_tdata``
     - 512
     - in
     - packet bytes, byte 0 of the beat in bits [7:0]
   * - ``rx_tkeep``
     - 64
     - in
     - byte enables; not used, the length in ``rx_tuser`` decides
   * - ``rx_tlast``
     - 1
     - in
     - last beat of the packet
   * - ``rx_tuser``
     - 22
     - in
     - [7:0] queue ID, [21:8] packet length in bytes; sampled on the first beat

A packet of length L takes ceil(L/64) beats, every beat but the last full. A
packet of length 0 or above 9,216 is accepted and discarded, and counted in
``CNT_DROP_LENGTH``. Such a packet is not counted in
``CNT_LENGTH_MISMATCH``, whatever its ``rx_tlast``. Where ``rx_tlast`` comes earlier than ceil(L/64) beats,
the block pads the packet with zero bytes (holding ``rx_tready`` low while it
does); where it comes later, the extra beats are discarded. Both count in
``CNT_LENGTH_MISMATCH`` and the packet is delivered with length L.

DMA read (north edge, east part)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``dmar_req_valid``
     - 1
     - out
     - read request valid
   * - ``dmar_req_ready``
     - 1
     - in
     - request taken when both are 1
   * - ``dmar_req_addr``
     - 60
     - out
     - [63:4] of the byte address, 16-byte aligned
   * - ``dmar_req_len``
     - 7
     - out
     - bytes to read: 16, 32, 48 or 64
   * - ``dmar_req_tag``
     - 10
     - out
     - [9:2] queue ID, [1:0] read number
   * - ``dmar_cpl_valid``
     - 1
     - in
     - completion valid
   * - ``dmar_cpl_ready``
     - 1
     - out
     - completion taken when both are 1
   * - ``dmar_cpl_data``
     - 512
     - in
     - the 64-byte block of the request, lane j (bits [128j+127:128j]) holding
       the 16 bytes at address bits [5:4] = j
   * - ``dmar_cpl_tag``
     - 10
     - in
     - tag of the request
   * - ``dmar_cpl_error``
     - 1
     - in
     - the read failed; the data is not used

A request never crosses a 64-byte block or the end of the ring, and returns in
exactly one completion beat. A request covers only positions from the next
used position up to one ring size less one ahead of it (three ahead at most),
so on a ring of fewer than four descriptors no request reaches a position
that memory can still hold from two laps back. Completions may return in any order, also
between reads of one queue. Up to four reads of a queue are in flight, each
with its own read number, and a tag is not used again before its completion
has returned. Within a generation, reads of one queue go out in ring order. A
read takes the first number not in use by its queue, counting up from the
queue's read generation, so with one read at a time the number is the
generation. A flushed window keeps its older reads outstanding until their
completions return, and those completions are then dropped.

DMA write (east edge, lower half)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``dmaw_valid``
     - 1
     - out
     - write beat valid
   * - ``dmaw_ready``
     - 1
     - in
     - beat taken when both are 1
   * - ``dmaw_addr``
     - 58
     - out
     - [63:6] of the 64-byte block written
   * - ``dmaw_data``
     - 512
     - out
     - byte i of the block in bits [8i+7:8i]
   * - ``dmaw_strb``
     - 64
     - out
     - byte i is written when bit i is 1

Every beat is a complete write of its own. Beats are issued in this order for
each packet: the beats of its payload and header, in stream order, then, for a
packet whose buffer count was not known at its first beat, one beat that
rewrites ``num_buffers``, then its used descriptor. The packets of one queue
are written in the order of their first beats at ingress. Packets of
different queues may be written in any order: a packet whose queue has no
buffer yet waits in the block while later packets of other queues are
written, as long as staging, the park table and the context cache have room
for them (see Ordering where requests meet). The DMA engine must make the
beats visible to the host in the order in which they were taken.

A used descriptor beat writes one 64-byte block of a used ring and carries the
used descriptors of up to four packets of one queue, in the lanes that their
ring positions give (strobes 0 elsewhere). A queue's used descriptors are held
until the descriptor in the last lane of their 64-byte block has come, the
next one falls in another block, the queue's coalescing timeout (``QCOAL``)
has run out, its coalescing count is reached, or the queue leaves the context
cache. Every held descriptor is also written whenever staging holds no beat
(the beats of a packet waiting for its first buffer count), so under light
load a used descriptor follows its payload within a few cycles. The used
descriptors of one queue are written in ring order, and the payload of later
packets, of the same queue or others, may be written before them.

MSI-X (south edge)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``msix_valid``
     - 1
     - out
     - interrupt request
   * - ``msix_ready``
     - 1
     - in
     - taken when both are 1
   * - ``msix_vector``
     - 11
     - out
     - vector from the queue's ``QCTRL``

A request is raised only after the used descriptor beat that it announces has
been taken on ``dmaw``. A request that comes due by count or timeout first has
the queue's held used descriptors written, and announces them too. Taking a
beat does not mean that it is visible to the host, so the tile must deliver
each MSI-X request behind every DMA write that this block had issued before
it.

Register access (AXI4-Lite slave, south edge, ``ctl_clk``)
-----------------------------------------------------------

The slave has the five channels of AXI4-Lite with 16-bit addresses and 32-bit
data: ``csr_awvalid``, ``csr_awready``, ``csr_awaddr[15:0]``, ``csr_wvalid``,
``csr_wready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_bvalid``,
``csr_bready``, ``csr_bresp[1:0]``, ``csr_arvalid``, ``csr_arready``,
``csr_araddr[15:0]``, ``csr_rvalid``, ``csr_rready``, ``csr_rdata[31:0]``,
``csr_rresp[1:0]``. There is no protection input. The slave serves one access
at a time, a write when a write and a read are both waiting. A write is
waiting from the cycle in which its address or its data is valid. Address
bits [1:0] are ignored. ``wstrb`` applies to writable fields. Every access
answers OKAY, except an address outside the map, which answers SLVERR with
read data 0 and no effect. Every address that no table below lists is
outside the map, the holes at 0x014 to 0x01C and 0x040 to 0x0FC of the
global block included.

While traffic keeps the run tracker busy, an access to a per-queue
register or ``DOORBELL`` has no fixed bound, since the run tracker takes it
between packets, rollbacks, requests for buffers, completions and refills.
It can wait several thousand ``clk`` cycles.

Test and scan (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``test_mode``
     - 1
     - in
     - 1 in scan test; 0 in function mode
   * - ``scan_en``
     - 1
     - in
     - shift enable, also forces every clock gate open
   * - ``scan_in``
     - 16
     - in
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - chain outputs; chains 14 and 15 hold the ``ctl_clk`` registers

Registers
---------

Bits outside the listed fields read 0, and writes to them are ignored.

Global registers, at 0x0000 to 0x00FF:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_5801
   * - 0x004
     - ``STATUS``
     - RO
     - [0] READY, the context sweep has ended
   * - 0x008
     - ``CONFIG``
     - RO
     - [4:0] cache entries
   * - 0x00C
     - ``SCRATCH``
     - RW
     - [31:0] free for software, reset 0 by ``ctl_rst_n``; ``rst_n`` alone
       keeps it
   * - 0x010
     - ``DOORBELL``
     - WO
     - [7:0] queue ID; acts only when ``wstrb[0]`` is 1; reads 0
   * - 0x020
     - ``CNT_RX_PACKETS``
     - RO
     - packets admitted
   * - 0x024
     - ``CNT_DROP_LENGTH``
     - RO
     - packets of length 0 or above 9,216
   * - 0x028
     - ``CNT_DROP_DISABLED``
     - RO
     - packets dropped because their queue was disabled or in error, when
       first decided or while waiting for their first buffer (a packet whose
       wait timeout had also run out included)
   * - 0x02C
     - ``CNT_DROP_EMPTY``
     - RO
     - packets dropped because their queue's window held no buffer while its
       ring was seen empty with no doorbell since, when first decided or while
       waiting for their first buffer
   * - 0x030
     - ``CNT_DROP_TIMEOUT``
     - RO
     - packets dropped after the queue's wait timeout, in mid-packet or while
       waiting for their first buffer
   * - 0x034
     - ``CNT_CPL_UNEXPECTED``
     - RO
     - completions whose tag was not outstanding
   * - 0x038
     - ``CNT_DESC_ERROR``
     - RO
     - failed reads and faulty descriptors
   * - 0x03C
     - ``CNT_LENGTH_MISMATCH``
     - RO
     - packets whose ``rx_tlast`` disagreed with their length

Counters are 32 bits, wrap, and are cleared by ``rst_n``. A dropped packet
counts in exactly one of the four drop counters.

Per-queue registers, 32 bytes a queue at 0x1000 + 0x20 x Q, for Q = 0 to 255:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``QBASE_LO``
     - RW
     - [31:4] ring base address bits [31:4]; [3:0] read 0
   * - 0x04
     - ``QBASE_HI``
     - RW
     - ring base address bits [63:32]
   * - 0x08
     - ``QSIZE``
     - RW
     - [15:0] ring size in descriptors, 1 to 32,768 (0 acts as disabled)
   * - 0x0C
     - ``QCTRL``
     - RW
     - [0] ENABLE; [26:16] MSI-X vector
   * - 0x10
     - ``QCOAL``
     - RW
     - [7:0] packets per interrupt (0 acts as 1); [31:16] coalescing timeout in
       ``clk`` cycles, which also bounds how long a used descriptor is held
       before it is written (0: no holding, and a request for every used
       descriptor beat taken, so used descriptors merged into one beat raise
       one request)
   * - 0x14
     - ``QWAIT``
     - RW
     - [15:0] buffer wait timeout, in units of 16 ``clk`` cycles (0 acts as
       1), both for a packet waiting for its first buffer and for one waiting
       in mid-packet; software must set it above the DMA read round trip, or
       every packet that waits for a fetch is dropped
   * - 0x18
     - ``QSTATE``
     - RO
     - [14:0] next used position; [15] used wrap counter; [18:16] buffers in
       the window; [19] reads of the current generation in flight or waiting
       to go out; [20] ring seen empty; [21] packet waiting for buffers in
       mid-packet; [22] error; [23] held in the context cache; [24] BUSY, a
       packet or a read of the queue is still in the block, counted from
       the packet's first beat on ``rx_``
   * - 0x1C
     - ``QCMD``
     - WO
     - [0] RESET, set the queue's ring state to its initial value;
       [1] CLEAR_ERROR; acts only when ``wstrb[0]`` is 1; reads 0

A ``QSTATE`` read shows the state before the read itself. A read of a queue
that is not cached can send that queue's refill, so its bits 19 and 24 show
the read in flight only from the next ``QSTATE`` read on.

``BUSY`` is 1 while a packet of the queue is in the block, from the
handshake of its first beat on ``rx_`` until the moment its used descriptor
beat is taken on ``dmaw`` (a used descriptor held back for merging
included), wherever it waits in between, and while a read of the queue, of
any generation, is requested or outstanding. A packet dropped on its wait
timeout in mid-packet counts until its last payload beat is taken. A packet
dropped at its first beat, or dropped while waiting for its first buffer,
counts until that drop, and nothing of it is written. Every packet taken at
ingress before a ``QSTATE`` read is seen by it. A packet counts as taken
before the read when its first beat is taken on ``rx_`` (``rx_tvalid`` and
``rx_tready`` both 1) at or before the ``clk`` edge at which the read's
address is taken (``csr_arvalid`` and ``csr_arready`` both 1). A packet taken
after that edge may or may not be seen. ``BUSY`` may still read 1 for one
``clk`` cycle after the queue's last waiting packet has gone.

A packet whose queue has no usable buffer while a read for it is on its way
waits in the block for its first buffer, and every later packet of its queue
waits behind it. A waiting packet's timeout runs out between
``QWAIT`` x 16 + 1 and (``QWAIT`` + 1) x 16 ``clk`` cycles after it began to
wait (cycle 4 of the latency table in the specification, section Pipeline
and latency, when no other packet is ahead of it). The packet is then dropped when it is
next decided, normally a few cycles later, or, while an older packet of its
queue still waits, once that one has been admitted or dropped.

All configuration fields reset to 0 through the sweep, so every queue starts
disabled. The initial ring state is: next position 0, wrap counters 1, window
empty, no read in flight, ring seen empty, no error. A ring must start on a
16-byte boundary.

Queue reset
-----------

A queue is reset with ``QCMD.RESET`` only when nothing of it is left in the
block. Software does this in three steps:

1. Write ``QCTRL`` with ENABLE 0 and wait for the write response. From then
   on every packet of the queue is dropped when it reaches the run tracker
   (at its first beat unless earlier packets wait ahead of it) and counted
   in ``CNT_DROP_DISABLED``, and no new read is requested for it. Packets that
   wait for their first buffer are dropped and counted the same way, when
   the read that they wait for returns or at once when none is out, and a
   packet that arrives behind them waits and is dropped after them.
2. Read ``QSTATE`` until ``BUSY`` reads 0.
3. Write ``QCMD`` with RESET 1, then set up the ring and enable the queue
   again.

``BUSY`` falls once the DMA write channel has taken the queue's last beats
and the DMA engine has returned its reads. A packet that waits for buffers
at step 1 either gets them from a read already in flight or is dropped when
its wait timeout (``QWAIT``) expires, since a disabled queue is not refilled.
A packet that reaches the run tracker only after a later write of ENABLE 1
has applied is admitted and written, even when its first beat came after
the ENABLE 0 response.

Taking a beat on ``dmaw`` does not make it visible to the host. The tile
must therefore deliver the ``QSTATE`` read response behind every DMA write
that the block issued before it, as for MSI-X requests, so that no write of
the queue lands after the driver has seen ``BUSY`` at 0 and taken its
buffers back. An MSI-X request for used descriptors written before the reset
can still be raised after it, and the driver must accept it.

Memory formats
--------------

These follow Virtual I/O Device (VIRTIO) Version 1.2, section Packed
Virtqueues, with the features VIRTIO_F_RING_PACKED, VIRTIO_F_IN_ORDER and
VIRTIO_NET_F_MRG_RXBUF. All fields are little-endian.

Packed descriptor, 16 bytes, as the driver writes it and as a used descriptor:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - available descriptor
     - used descriptor written by the block
   * - 0 to 7
     - addr
     - buffer address
     - not written (strobes 0)
   * - 8 to 11
     - len
     - buffer length
     - bytes written into the packet's last buffer
   * - 12 to 13
     - id
     - buffer ID
     - ID of the packet's last buffer
   * - 14 to 15
     - flags
     - WRITE (bit 1) set, NEXT (bit 0) and INDIRECT (bit 2) clear; AVAIL
       (bit 7) equal to the driver's wrap counter, USED (bit 15) its inverse
     - AVAIL and USED both equal to the used wrap counter, every other bit 0

A descriptor is available when its AVAIL bit equals the wrap counter that the
block expects at its position and its USED bit differs from it. An available
descriptor with NEXT or INDIRECT set, WRITE clear, or length 0 is a faulty
descriptor: the queue enters error, and the count goes up.

In-order use follows section Packed Virtqueues, In-order use of descriptors:
one used descriptor is written for each packet, at the ring position of the
packet's first buffer, and the used position then moves past all of the
packet's buffers. Every buffer of the packet but the last is filled to its
length.

Each packet is written as a 12-byte virtio-net header followed by the packet
bytes, as in Virtual I/O Device (VIRTIO) Version 1.2, section Network Device,
Device Operation, Receiving Packets. The header is all zero but for
``num_buffers`` (bytes 10 and 11), which gives the number of buffers that the
packet used. When that count is not known at the packet's first beat, the
header goes out with the count known then, and bytes 10 and 11 are written
again, alone, before the used descriptor. That rewrite is one beat, or two
beats of one byte each where the two bytes fall in different 64-byte blocks or
different buffers.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a register write and a packet to the same queue
     - the write applies to every operation that starts four or more ``clk``
       cycles after the write's acknowledge leaves the core side; earlier ones
       may see the old value. A packet's operation starts when it reaches the
       run tracker
   * - a descriptor completion and a packet consuming the same window
     - the packet uses only buffers that were in the window both when its
       speculative read was made and when its run update is made; buffers
       that arrive in between go to the next packet
   * - a doorbell and a read in flight for the same queue
     - when the next read of the queue that finds a descriptor not available
       returns, the block reads again instead of marking the ring empty
   * - two reads of one queue whose completions return out of order
     - descriptors join the window in ring order: the younger read's
       descriptors become usable only after the older read's
   * - a read that brings fewer available descriptors than it asked for,
       while younger reads of the queue are out
     - the younger reads are flushed, and their descriptors are read again
       from the first one missing
   * - a read that stops at a 64-byte block or the ring end before the
       window's last free slot, and packets that take buffers of the queue
       while it is out
     - no younger read of the queue goes out until its completion has been
       taken, and the next read starts at the first descriptor that it did
       not bring
   * - a completion after its window was flushed (rollback, queue reset or
       the case above)
     - dropped, uncounted, and its tag stays busy until then
   * - eviction of a queue and a packet of that queue in flight
     - the packet sees the evicted state, not the older copy in the SRAM
   * - two packets to one queue, back to back
     - the second sees the first's run update and buffer use, hit or miss
   * - a used descriptor and later packets of its queue
     - the used descriptor is written after its own packet's payload and
       before any later used descriptor of the queue; the later packets'
       payload may be written first while it is held
   * - a held used descriptor and the queue's MSI-X request
     - the request goes out only after the beat that carries the descriptor
       has been taken on ``dmaw``; a request due by count or timeout has the
       held descriptors written first and announces them
   * - a held used descriptor and the eviction of its queue from the context
       cache
     - the held descriptors are written, and the queue's coalescing entry
       keeps counting
   * - packets of different queues
     - written in any order. A packet whose queue's window is empty while a
       read for it is on its way waits in the block, and later packets of
       other queues are admitted and written past it while staging, the park
       table and the context cache have room. A later packet waits too when
       its beats find staging full, when all ``PARK_ENTRIES`` entries of the
       park table (16) are taken and it would park, or when it needs a cache
       entry and every entry holds a queue with an open or parked packet.
       ``rx_tready`` can then stay 0 until a waiting packet is admitted or
       dropped, at the latest at its queue's wait timeout
   * - a packet to a queue whose earlier packet waits for its first buffer
     - the later packet waits behind it, and is admitted or dropped, written
       and used after it
   * - a packet to a queue whose earlier packet still waits for buffers in
       mid-packet
     - the later packet waits before its run update until the earlier one has
       taken its last buffer or has been dropped
   * - a descriptor completion and a packet that waits for its first buffer
       of that queue
     - the packet takes the buffer if the completion reached the run
       tracker's loop before the packet's speculative read; otherwise it goes
       on waiting and tries again
   * - ``QCTRL.ENABLE`` cleared, or a failed read or faulty descriptor, and a
       packet of that queue waiting for its first buffer
     - the packet is dropped (``CNT_DROP_DISABLED``) and nothing of it is
       written. After a clear of ENABLE it may still be admitted when its
       buffer came before the write applies (see the register write row)
   * - the wait timeout of a packet waiting for its first buffer, and a
       completion that brings the buffer
     - either outcome: the packet is admitted if it tries again before the
       timeout, dropped (``CNT_DROP_TIMEOUT``) if after
   * - the wait timeout of a packet that waits behind an older packet of its
       queue
     - the packet is dropped (``CNT_DROP_TIMEOUT``) once the older one has
       been admitted or dropped
   * - ``QCMD.RESET`` and packets or reads of that queue in flight
     - not defined while ``QSTATE.BUSY`` is 1, except that a packet waiting
       for its first buffer is dropped and nothing of it is written. It
       counts in ``CNT_DROP_DISABLED`` when the queue is disabled or in
       error when the packet is dropped, in ``CNT_DROP_EMPTY`` when the
       packet was already being decided again as the reset applied, and
       otherwise in ``CNT_DROP_TIMEOUT``. Software clears
       ``QCTRL.ENABLE`` and writes ``QCMD.RESET`` only after ``BUSY`` has
       read 0 (see Queue reset); the reset then meets no packet or read of
       the queue
   * - a register access and ``rst_n``
     - held until the sweep ends, then carried out on the swept state
   * - a DMA write or read and ``rst_n``
     - not allowed (see Clocks and resets)
