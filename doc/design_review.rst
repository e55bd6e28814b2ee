Design review
=============

Each row is a fault with its failing case, its fix and the test or run that
covers it. Rows R1 to R13 come from the review of the plan and rows S1 to S6
from the second review of the plan. Rows M1 to M4 are counterexamples that the
ring protocol model found in the specification before the RTL was written,
rows M5 to M7 what the model of several reads in flight and held used
descriptors found before their RTL, row P1 what the pipeline model found,
rows P2 to P6 what the model of parked packets found before their RTL, and
row P7 a fault suspected from reading that RTL. Rows Q1 to Q6 come from a
review of the parked-packet change by a reviewer who read only the
requirements, the changed specification and interface, and the RTL. Rows C1
to C14 come from a review of the specification as built, against the
requirements, and rows N1 to N5 from a review of the changes made after RTL
freeze (several reads in flight, held used descriptors, ``QSTATE.BUSY``), by
a reviewer who read only the requirements, the changed specification and the
RTL. Rows F1 to F14 come from a review of the changed floorplan (staging
channels open, half of M2 kept for pin access, the outline fixed while the
netlist grew), by a reviewer who read only the requirements and the changed
plan. Rows G1 to G4 are faults found in the block as laid out, each shown by
a directed case that fails on the RTL or SDC before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The cache was matched at cycle 1 and the run updated at cycle 4. Two
       packets to one queue two cycles apart both missed, both allocated an
       entry and both used the same ring position.
     - high
     - One loop stage (cycle 4) matches, selects the head, updates the run
       and window and allocates on a miss. It also sees the entry that the
       packet one cycle ahead is allocating.
     - testbench: back-to-back packets to one queue, hit and miss; pipeline
       model
   * - R2
     - A refill completion landing between a packet's speculative window read
       and its loop cycle let the packet use a descriptor of a buffer that the
       driver owned again.
     - high
     - A packet uses only slots that were valid at its speculative read and
       in the entry at the loop, with the expected sequence number.
     - pipeline model; testbench: completion timed into that gap
   * - R3
     - A queue without buffers stalled the whole port. Waiting packets filled
       the shared staging, and a ring of 4 with a 5-buffer packet deadlocked.
     - high
     - Admission needs one buffer. Packets to a disabled, errored or empty
       queue are dropped at the first beat, and a packet that waits longer
       than the queue's timeout is dropped in mid-packet with a rollback.
     - testbench: empty ring, ring of 4 with a 5-buffer packet, driver that
       stops posting, recovery after a drop; ring protocol model
   * - R4
     - Four window slots bound each queue by the DMA read round trip D, and no
       D was stated, so the throughput figures depended on the bench alone.
     - high
     - The workload uses D = 48 and 8 active queues, a refill is requested at
       the run update, up to four reads per queue may be in flight, and the
       specification derives the envelope.
     - workload run at D = 48; run with one busy queue of small packets,
       figure listed
   * - R5
     - The throughput windows could pass while the sustained rate missed,
       because staging absorbs the surplus for about 2,300 cycles and the
       write figure hides the ingress overhead.
     - medium
     - Windows start at least 3,000 cycles into saturation, the 64-byte
       figure counts accepted used descriptors, and the ingress figure is
       printed beside it. The 64-byte target stays listed as missed.
     - workload run figures; README targets table
   * - R6
     - ``dmaw_ready`` had to steer about 635 port flops in one cycle, which
       leaves about 280 ps at the ECO's 489 ps budget, and the ECO cannot add
       flops.
     - medium
     - Each sending port register has its own clock gate (ready or not
       valid) and a one-beat skid. The base SDC holds the ``dmaw_`` outputs
       and ``dmar_cpl_`` inputs to 489 ps, and the two ready ports to their
       own 355 ps and 400 ps.
     - base timing at 489 ps on those ports; testbench with random ready on
       every channel
   * - R7
     - Active queues were counted as packets in flight, which promised full
       rate to traffic that misses on every packet.
     - medium
     - Active queues are the working set over the measured interval, and the
       specification states the cost of a miss.
     - workload with 8 queues; run with more queues than entries, figure
       listed
   * - R8
     - A core reset with reads outstanding let a stale completion with a
       reused tag land in another queue's window. The same held for an
       AXI4-Lite access across ``ctl_rst_n``.
     - high
     - Each reset is asserted only with its channels idle or reset with it
       (integration rule). A completion with no outstanding tag is dropped and
       counted.
     - testbench: completion held across ``rst_n``; integration notes
   * - R9
     - A register write or doorbell in the first cycle after ``rst_n`` was
       overwritten by the context sweep, or fetched from an unset ring base,
       while the write response said OKAY.
     - medium
     - No per-queue access or doorbell is acknowledged and ``dmar_req_valid``
       stays low until the sweep ends. A status bit shows its end.
     - testbench: access in the first cycle after each reset
   * - R10
     - Slots chosen by address bits [5:4] collide when the ring size is not a
       multiple of four, which loses a descriptor or deadlocks.
     - medium
     - A per-queue head and fill count pick the slot, completion lanes are
       rotated into slots, and no request crosses the ring end or a 64-byte
       block.
     - testbench: ring sizes 6 and 1,022 across the wrap; ring protocol
       model (ring of two)
   * - R11
     - Clock gates left to the tree builder, and all 14 SRAM clock pins on one
       macro tree, gave skew above 80 ps.
     - high
     - Gates sit at the trunk taps with every gated net listed to the tree
       builder. The SRAM clock pins join the register tree after it is built.
     - skew and insertion script on the routed base at every corner
   * - R12
     - With RVT cells the clock from the south-west corner to the far
       north-east sinks took 362 to 399 ps with derate, over the 350 ps limit.
     - high
     - Flops and clock buffers are LVT, clock wires take the trunk layer's
       RC, and the budget is 130 ps of trunk and 180 ps below a tap.
     - insertion script on the routed base; SLVT share script
   * - R13
     - A core sized from the synthesized area at 48% ended at 52 to 55% after
       scan, the tree, repair, SRAM hold buffers and taps.
     - medium
     - The core is (macros + 1.16 x scan netlist area + hold buffers + taps)
       / 0.48, and the staging write masks are tied high. It is fixed at RTL
       freeze from placed figures.
     - utilization script on the placed and routed base; die-area goal at
       RTL freeze
   * - S1
     - A sending port register that wakes up with valid 1 while its receiver
       holds ready 0 could not be cleared by reset, because its clock gate was
       enabled only by ready or not valid.
     - high
     - Reset joins the clock gate's enable.
     - testbench: reset while each sending channel holds valid with ready
       low; four-state reset simulation
   * - S2
     - A packet could load a stale queue context when its queue was evicted
       after the packet's speculative read.
     - high
     - The evicted entry stays in the victim buffer, visible to the loop,
       until its SRAM write is past every read that came before it.
     - pipeline model; testbench: eviction followed by a packet to the
       evicted queue
   * - S3
     - A later packet could take buffers that an unfinished packet of the
       same queue still needs.
     - high
     - The later packet is replayed until the earlier one has its last buffer
       or is dropped.
     - ring protocol and pipeline models; testbench: second packet while the
       first waits for buffers
   * - S4
     - A younger descriptor read could succeed after an older one found no
       buffer, which skips a buffer.
     - high
     - One read of the current generation is in flight per queue, and
       descriptors are accepted in ring order.
     - ring protocol model; testbench: reordered completions on a ring that
       the driver fills slowly
   * - S5
     - Reads in flight across a rollback could put old descriptors into the
       flushed window.
     - high
     - The tag carries the generation, a tag stays busy until its completion
       returns, and stale completions are dropped (see also M3).
     - ring protocol model; testbench: completion held across a rollback
   * - S6
     - An MSI-X request could reach the guest before the used descriptor that
       it announces was visible.
     - high
     - Integration rule: the tile delivers each MSI-X request behind every
       DMA write that the block issued before it.
     - ring protocol model; testbench DMA model with delayed write
       visibility
   * - M1
     - The wait timeout expired while a request for more buffers was
       unanswered. The answer then met a dropped packet, and the rollback a
       queue whose run the answer had already closed.
     - high
     - The scatter times out only with no request unanswered. It takes the
       answer first, and a packet that the answer completes is not dropped.
     - ring protocol model; testbench: timeout expiring while an answer is on
       its way
   * - M2
     - Software reset a queue once ``QSTATE`` showed no packet waiting and no
       read in flight. A packet already admitted with all its buffers then
       wrote into a buffer that the driver had taken back.
     - high
     - Fixed in the RTL after freeze. ``QSTATE.BUSY`` (bit 24) covers a
       packet from admission until its used descriptor beat is taken on
       ``dmaw`` (payload beats of a packet dropped on its timeout included)
       and every read of the queue, of any generation, from its request until
       its completion returns. Software clears ``QCTRL.ENABLE``, waits for
       ``BUSY`` at 0, then resets the queue, and the tile delivers a register
       read behind earlier DMA writes (integration notes).
     - ring protocol model; bench run ``queue_reset`` (see C11)
   * - M3
     - A read outstanding across four rollbacks came back with the current
       generation while the new read of that generation waited for its tag,
       and was taken as the current read. The window then held the same
       buffers twice.
     - high
     - A rollback or queue reset flushes the queue's outstanding reads in the
       descriptor fetch, which then drops their completions before any
       window write. The model keeps the last issued generation per queue
       instead, which drops the same completions.
     - ring protocol model (two generations); testbench: one completion held
       over four rollbacks
   * - M4
     - A packet larger than the ring took every buffer, the read beyond them
       marked the ring empty, and the rollback left it marked. No read went
       out again and the driver had nothing left to post.
     - high
     - The rollback clears the queue's ``empty`` and ``doorbell`` flags, so
       the rolled-back buffers are fetched again at once.
     - ring protocol model; testbench: ring of 4, 5-buffer packet, then a
       small packet delivered with no new doorbell
   * - M5
     - A read came back short and the younger reads in the read table were
       discarded, but a younger request still waited in the refill queue. It
       entered the table after the discard, and its result was taken beyond
       the last accepted descriptor.
     - high
     - A short result raises the queue's generation at the loop, so every
       younger read, queued or in the table, is dropped at the loop or made
       stale by the next read.
     - model of several reads; bench ``fetch`` run, case
       ``short_with_waiting``: the younger read waits in the port, skid,
       request and refill queues in turn while the older returns short
   * - M6
     - A short result and then the rollback of a packet over its prefix
       raised the generation twice while a younger request waited for the
       read table. With two generations the request came back current and
       was taken out of ring order.
     - high
     - At most two raises can happen while a request waits, so the block's
       four generations suffice. The model needs three.
     - model of several reads (two generations fail); bench ``fetch`` run,
       ``short_with_waiting`` with a rollback: two raises while the younger
       read waits
   * - M7
     - The last packet before traffic stopped left its used descriptor alone
       in its 64-byte block. A hold that ended only with a complete block
       kept it for ever, so the driver never got the buffer back.
     - high
     - Every hold ends at the coalescing timeout at the latest, and with a
       timeout of 0 nothing is held.
     - copy of the model of several reads where traffic stops (not in
       ``make model``, 448 s); bench ``msix`` run, case ``lone_used``: one
       packet mid-block, then no traffic
   * - P1
     - The scatter's wait timeout expired while its more-buffers request was
       still in the pipeline. The request completed the run, the rollback
       then found no open packet, and the buffers of the last answer were
       lost.
     - high
     - The same rule as M1: the scatter rolls back only with no request
       unanswered.
     - pipeline model; testbench: timeout expiring while an answer is on its
       way
   * - P2
     - The park table was full and a new packet of a parked queue followed.
       It replayed at the loop and cancelled the parked packet that would
       have freed an entry, then issued again first, for ever.
     - high
     - A replay cancels only younger new packets. A parked packet already
       in the pipeline goes on to the loop.
     - park model; testbench: ``queue_reset`` run, park cases ``replayed`` and
       ``replayed_timeout``
   * - P3
     - A parked packet was chosen only when its window held a buffer again.
       After a failed read, a ring found empty or a disable, none came, and
       the packet stayed parked.
     - high
     - A parked packet is chosen when its queue's entry has no open packet
       and shows a buffer, an empty ring, an error or no read on its way.
       The usual admission rules then admit or drop it.
     - park model; testbench: ``queue_reset`` run, park cases ``disabled``,
       ``error``, ``empty`` and ``reset_early``
   * - P4
     - A packet that stayed parked went to the back of the table, so the
       younger packet of its queue was decided first.
     - high
     - A packet that stays parked keeps its entry and its place.
     - park model; testbench: ``queue_reset`` run, park case ``place``
   * - P5
     - ``QCMD.RESET`` cleared the whole cache entry, its count of parked
       packets included.
     - medium
     - The reset sets the ring state only and leaves the queue's parked
       packets in the park table.
     - park model; testbench: ``queue_reset`` run, park case ``reset_early``
   * - P6
     - Parked packets were left out of the command queue's room check, which
       then overflowed.
     - high
     - A parked packet counts as a packet in every issue condition.
     - park model; testbench: ``queue_reset`` run, park case ``commands``
   * - P7
     - A configuration write names its cache entry at the loop but is
       applied only in its SRAM cycle, after any pending victim write. If
       the entry is evicted and given to a queue that parks in between, the
       write may overwrite that queue's copy of ``QWAIT``, and its packets
       that park on arrival then use another queue's timeout.
     - medium
     - Found by reading the RTL and fixed with row Q2.
     - testbench: ``queue_reset`` run, park case ``config_evict`` (see Q2)
   * - Q1
     - A two-beat packet with a gap in ``rx_tvalid`` between its beats: the
       scatter read and freed beat 0, and beat 1 took the same staging
       address, linked to itself. The scatter then read that address again
       as the next beat, freed it twice and let the staging count drift,
       until ``rx_tready`` stayed low.
     - high
     - Staging drops a link once the scatter has followed it, so a beat
       linked to itself is read once. Until row G1 the ingress instead left
       the previous beat's address out of the choice, which hung the block
       when parked packets held every other beat.
     - testbench: ``queue_reset`` run, park cases ``staging_gaps`` (packets
       with random gaps between beats, every byte compared, ``rx_tready``
       and the empty-staging release checked after each) and
       ``staging_parked`` (packets through the eight beats that five parked
       packets leave). Run alone on the RTL without the fix, each fails on a
       wrong payload byte; with it, each passes
   * - Q2
     - A register write to a cached queue named its cache entry at the loop
       but reached the entry's copy of ``QWAIT`` only in its SRAM cycle. If
       a packet of another queue took that entry and parked in between, it
       got the first queue's timeout. A write to an uncached queue left a
       later parking packet with the old value.
     - medium
     - A configuration write loads the ``QWAIT`` copy of every cache entry
       that holds its queue in the write's SRAM cycle. A park at the loop
       takes the written value when the write reached the SRAM after the
       packet read the old one.
     - testbench: ``queue_reset`` run, park cases ``config_evict`` (the
       write drains behind two victim writes, after the entry was given to a
       queue that parked; swept over 25 timings) and ``config_uncached``.
       Run alone on the RTL without the matching half of the fix, each fails
       with packets dropped on another queue's or the old timeout; with it,
       each passes
   * - Q3
     - A packet parked into a slot in the cycle that the slot's previous
       deadline expired was marked timed out at once and dropped.
     - medium
     - Only a slot that held a packet before the clock edge is marked timed
       out.
     - testbench: ``queue_reset`` run, park cases ``deadline_race`` (a park
       stepped through the cycles around the freed slot's old deadline) and
       ``park_random`` (bursts of random packets about ``QWAIT`` x 16 cycles
       apart, ``CNT_DROP_TIMEOUT`` must not move). Run alone on the RTL
       without the fix, each fails; with it, each passes
   * - Q4
     - ``QCMD.RESET`` with a packet parked and the issue stage held by
       backpressure left the packet in the table, and it was later admitted
       into the reset ring's buffers, where the interface says it is
       dropped.
     - low
     - The reset marks every parked packet of its queue timed out a cycle
       after it passes the loop, so each is dropped, unwritten, and counted
       once.
     - testbench: ``queue_reset`` run, park case ``reset_parked``. Run alone
       on the RTL without the fix, it fails with the packet written into
       the new ring; with it, it passes
   * - Q5
     - The interface said that waiting packets never stop other queues,
       but full staging, a full park table or no free cache entry does.
     - low
     - The interface states the conditions (room in staging, a free park
       entry, a free cache entry) and that ``rx_tready`` may stay 0 until a
       waiting packet is admitted or dropped.
     - testbench: ``queue_reset`` run, park cases ``staging_parked``,
       ``full`` and ``entries``
   * - Q6
     - A parked packet that issues in the cycle a new packet arrives, or
       the cycle before, delays the new packet by one or two cycles, past
       the 10-cycle bound that the specification states for a packet with
       no other packet ahead.
     - low
     - The specification states the bound for a packet with no parked
       packet issuing in its arrival cycle or the cycle before. Parked
       packets that cannot be decided are never chosen.
     - testbench: ``queue_reset`` run, park cases ``park_latency`` (eight
       packets of one queue, each 10 cycles at most, beside four parked
       packets whose reads are held) and ``park_latency_seven`` (the same
       beside seven parked queues, which hold seven of the eight cache
       entries); the workload run's ``first_write_latency_cycles``
   * - C1
     - One read of the current generation in flight per queue refills at most four buffers per two round trips. One queue of 1,500-byte packets in 2 KB buffers is held to about 86% of the ingress rate at D = 48, and eight queues of 64-byte packets stay below the 33.3 write-channel bound.
     - high
     - Changed in the RTL after freeze: up to four reads in flight per queue, joining the window in ring order; completions taken every other cycle; used descriptors held per queue until their 64-byte block is full or their queue's request is due. The workload's 64-byte figure rose from 13.95 to 21.45 per 100 cycles, short of the 42 asked. With queues picked at random a queue whose window is empty stops the packets behind it, and with queues in turn the run tracker's issue stage, which spends a cycle on each packet and each completion, holds it near 32 (run 017). A second change parks a packet whose window is empty, so that packets of other queues pass it, and lets a completion share a packet's issue cycle: 38.18 per 100 cycles (39.05 with 32 park entries). The write channel then carries 92% of the cycles, and used descriptors merge about three to a beat, not four, so 42 would need nearly perfect merging.
     - bench workload run and cache run; model of several reads; park model
   * - C2
     - For 1,500-byte packets the write channel, not the ingress, sets the rate: 24 payload beats plus a used descriptor beat of its own when queues take turns, so the ingress trails at about 96%.
     - medium
     - Stated in the specification's throughput section; the workload prints the ingress figure beside the write-channel figure.
     - bench workload run (ingress 95.9 beats per 100 cycles)
   * - C3
     - With the ECO's 489 ps DMA write output budget counted from the mean clock arrival, a long insertion delay to the east-edge port registers leaves little room for the port register's own delay and the wire.
     - high
     - The base SDC held ``dmaw_ready`` at 489 ps, stricter than its own 355 ps, which is where the gate enable failed (-20.8 ps at TT in run 014). The ready ports now have their own budgets. The tree of run 015 brings the port registers within 21.3 ps of the mean at SS (17.0 ps on the changed RTL, run 017), and after the clock tree's repair in run 017 the enable is no longer among the worst paths. Not yet confirmed on a routed database.
     - port budgets in the signoff timing check on the routed base, and the ECO run
   * - C4
     - Several victim-buffer entries of one queue, with an older one answering a later lookup, would bring back an old ring state and lose buffers or a doorbell.
     - high
     - Handled in the RTL: a push clears the older entries of the same queue, so only the newest entry of a queue is visible to the loop, and every write-through pushes a new entry that is written again. The pipeline model allocates on every miss and does not cover write-through.
     - bench cache and random runs; pipeline model does not cover it
   * - C5
     - Evictions and write-throughs every cycle could outrun the victim buffer's SRAM writes.
     - medium
     - Handled in the RTL: eight entries and an issue stall while more than three are live.
     - bench cache run
   * - C6
     - A refill that cannot be taken stalls the run tracker's issue stage, which can hold a completion result that the descriptor fetch needs to free a busy tag, so both wait for ever.
     - high
     - Fixed in the RTL. Only packets wait for room in the run tracker's refill queue. Any other operation, a completion included, issues at once. When its refill does not fit it sets a pending bit of its queue instead, and the issue stage later sends each pending queue through the pipeline as a refill operation, round robin, which asks for the read under the usual rule of one read of the current generation.
     - bench run ``refills``: 32 queues with full windows take three rounds of 64-byte packets at a read latency of 120 cycles (the RTL before the fix stops there, caught by the run's watchdog); 40 queues ring while read requests are held, so refills are deferred and sent later, each read checked once and in ring order
   * - C7
     - Per-read state for up to 256 reads in the descriptor fetch would cost thousands of flops that the plan does not count.
     - medium
     - Handled in the RTL: a table of outstanding reads, 16 entries at freeze and 24 since several reads per queue are in flight; a request waits while the table is full or no read number of its queue is free.
     - synthesis cell count (run 017); bench fetch run
   * - C8
     - With ``msix_ready`` held low and all coalescing entries busy, an early request could have nowhere to go and be lost.
     - medium
     - Handled in the RTL: a taken used-descriptor beat that needs a request slot waits, and a full wait queue holds the next used-descriptor beat back.
     - bench MSI-X run with ``msix_ready`` held low
   * - C9
     - ``ctl_rst_n`` alone during a crossed access could let the old acknowledge answer the next access.
     - medium
     - Handled in the RTL: after ``ctl_rst_n`` the control side takes no access until the core side has finished the one it holds.
     - CSR unit bench; bench resets run
   * - C10
     - The outputs listed as 0 during reset can still be 1 for three cycles after the pin falls, because the reset pipeline has three stages.
     - low
     - The interface now states the three-cycle entry delay.
     - bench resets run
   * - C11
     - The queue reset rule cannot be followed while a packet of the queue waits in the scatter (the same case as M2).
     - high
     - Fixed with M2: software waits for ``QSTATE.BUSY`` at 0.
     - bench run ``queue_reset``: a queue reset while its packet waits on
       ``dmaw_ready``, while it waits for buffers, and while its used
       descriptor is held, failing on the RTL before the fix
   * - C12
     - If the coalescing count counted beats, merged used descriptors would raise fewer requests than packets.
     - low
     - Handled in the RTL: the count counts descriptors. Only a timeout of 0 raises one request per beat, which the interface states.
     - bench MSI-X run
   * - C13
     - ``QWAIT`` resets to 0, which acts as 16 cycles, shorter than one refill, so a queue left at its reset value drops every packet that waits for a fetch.
     - low
     - The interface now says that software must set ``QWAIT`` above the DMA read round trip.
     - bench rings run sets ``QWAIT``
   * - C14
     - The scan shift period of ``ctl_clk`` was not stated.
     - low
     - The interface now gives 10 ns on both clock ports in scan shift.
     - shift-mode SDC; scan shift simulation still to be written
   * - N1
     - A queue's coalescing timer expired while one of its used descriptors
       was held. The request went out at once, ahead of that descriptor's
       beat, and the held descriptor's own request came about 1.7 timeouts
       after its packet.
     - medium
     - Fixed in the RTL: a due request waits while its queue has a
       descriptor in the writeback's intake, a hold slot or a beat not yet
       counted, and those are released at once. Descriptors that arrive
       while the request waits are not waited for, so a busy queue cannot
       hold its interrupt back.
     - bench ``msix`` run, case with a held descriptor at timer expiry,
       failing on the RTL before the fix
   * - N2
     - The writeback had eight hold slots and eight coalescing entries
       whatever ``CACHE_ENTRIES`` was. With twelve queues taking turns every
       used descriptor had to free a slot first, and each coalescing entry
       was evicted early, one request per descriptor.
     - high above 8 entries
     - Fixed in the RTL: both counts follow ``CACHE_ENTRIES``. The block is
       built at 8.
     - bench at 8 entries; a copy at 12 entries passed the cache run, and
       the ``msix`` run's ninth-queue eviction case assumes 8 entries, so it
       fails there (not run in CI)
   * - N3
     - The new ordering rules (several reads, out-of-order completions,
       discard of younger reads, held used descriptors) were not model
       checked.
     - medium
     - A second Murphi model covers several reads and held used
       descriptors (rows M5 to M7). The pipeline model still has one read
       in flight.
     - ``make model``
   * - N4
     - The changes add about 3,000 flops, and the outline is fixed, but
       neither the area nor the utilization was restated.
     - low
     - Restated from the synthesis and placement of run 017.
     - run 017
   * - N5
     - The specification's unit tables gave ``busy_reads`` and
       ``busy_used`` twice, with different meanings.
     - low
     - One row each now, matching the RTL.
     - review of the specification
   * - F1
     - The outline is fixed by the die-area limit (49,500 to 50,000 um2),
       while the netlist grew from 72,660 to 91,151 cells after freeze, so
       the routed block fills about 55% of the core, not 48%. A 48% block
       would need a die of about 56,600 um2.
     - high
     - Open. The die-area limit fixes the outline, and the netlist is not
       cut down to it. Moving the per-queue state added after freeze into
       the context SRAMs would change their layout and the cache pipeline,
       which was not attempted. Utilization stays a listed miss.
     - ``checks/outline.tcl`` on the routed database; the floorplan check's
       placed utilization (50.7% in run 018, 55.2% in run 021 with parked
       packets, whose bound is now 56%); ``checks/outline.tcl`` on run
       021's final database: 59.12%
   * - F2
     - The cell count may pass the limit of 100,000.
     - none
     - The sign-off's ``cells`` setting is the planned size, and its bar
       holds the synthesized cells to 1.5 times it. Synthesis gives 91,151.
     - ``signoff run`` (design check)
   * - F3
     - The evidence for opening the staging channels came from the frozen
       netlist at the old M2 setting and counted only the west SRAM column.
     - high
     - Measured again on the changed netlist with every layer's adjustment
       in ``flow/settings.tcl``: 340 of the 1,024 capture registers west of
       the staging SRAMs, 684 between them and none east, 102 of 512 read
       data nets across the west column, and global routing without
       overflow after 10 iterations (M2 42.3%, M3 35.6%, M4 27.3%, M6 25.5%
       of their reduced capacity).
     - run 018 (placement and global route)
   * - F4
     - Hold buffers for the staging SRAM inputs find no room at the pin
       edge once logic fills the channels.
     - high
     - Not seen. After the clock tree the 640 staging inputs carry 10 hold
       buffers. Most of the 7,180 hold buffers sit at scatter, ingress and
       descriptor fetch flops, and 342 at the window SRAMs' write data.
       Run 018 then missed hold at the staging inputs by 25 ps after
       routing, since the tree stage had estimated the SRAM clocks 50 ps
       early. With the tree estimated at the extracted trunk resistance and
       30 ps more hold margin at the SRAM inputs, run 019 met hold after its
       repair round (93 buffers).
     - run 018 (clock tree stage); run 019 (sign-off hold at FF)
   * - F5
     - Each of the 512 tied write-mask pins of the staging SRAMs gets a tie
       cell of its own at the crowded pin edge.
     - medium
     - Open. A first fix tied each staging SRAM's mask by one cell (512
       tie cells become 8), but after it the placement stage's constraint
       check found 317 mask pins unconstrained, so it was taken out again.
     - run 018 counted the 512 tie cells; CI of commit db0702e showed the
       check failing
   * - F6
     - The scatter's read and rotation paths have no latency to spare, and
       pipelining the rotation further would break the 10-cycle bound.
     - high
     - The rotation keeps its two stages, and its timing is closed in the
       layout. The 10-cycle figure is measured on every bench run.
     - bench ``workload`` run (``first_write_latency_cycles``); scatter
       paths in the routed timing report
   * - F7
     - Two clock budgets (130 ps trunk and 180 ps below a tap, against
       about 200 ps and 150 ps) leave no margin at the staging taps.
     - medium
     - The specification gives one budget, with about 140 ps below a tap.
       The tree is judged by insertion and skew, not by its split.
     - ``checks/clock_tree.tcl`` on the routed database
   * - F8
     - The plan's port section still holds ``dmaw_ready`` and
       ``dmar_cpl_ready`` at 489 ps, which failed the DMA write clock gate.
     - medium
     - Fixed in the constraints: 355 ps and 400 ps in both revisions, as
       the specification and interface state.
     - ``signoff run`` port budgets; review row C3
   * - F9
     - Higher density and an open staging channel may raise IR drop where
       no M5 strap falls in the channel.
     - medium
     - Run 018 dropped 3.06% on VDD and 3.18% on VSS at the middle staging
       SRAMs, whose abutting pairs kept two M5 straps each, and in the
       channel rows 9 um from the channel's only strap. A core strap now
       falls near the middle of each channel (offset 4.6 um) and the SRAM
       straps stand 1.8 um apart: 2.38% and 2.20% on run 018's placement
       with the grid rebuilt.
     - ``signoff run --only ir`` and ``--only grid`` on run 018's placement
       with the new grid; the IR check on a routed database built with it
       is still to run
   * - F10
     - The ECO's pin move may need more than 6% of cells changed in a
       block at 55%.
     - medium
     - The ECO locks every cell that it does not change and freezes clock
       cells and macros; the window SRAMs stand 24 um from the east edge.
       Its trial on run 014 changed 2.58% of cells.
     - ``make eco`` and ``signoff run`` of the ``eco`` variant on the
       closed base
   * - F11
     - The window and context channels stay blocked without a measurement
       of what blocking does to their read data.
     - medium
     - Kept. On the changed netlist 119 of the 512 window read-data nets
       have a load across another window SRAM: the east pair's data go
       west to the run tracker over the west pair. That follows from the
       row of four SRAMs, not from the blockages.
     - run 018 (placement)
   * - F12
     - The plan gives two outlines.
     - low
     - The flow has one, 258.336 x 183.60 um of core, snapped down from
       258.48 x 184.63 um to the pin grid.
     - floorplan check
   * - F13
     - The plan names the frozen RTL although the RTL changed after freeze,
       and the ring model had one read in flight.
     - medium
     - The specification lists the changes after freeze, and a second
       model covers several reads in flight (rows M5 to M7).
     - ``make model``
   * - F14
     - The plan gives 12 cache entries while the block is built with 8;
       it does not say whether the window SRAMs have a write mask, or why
       there are 1,024 capture registers for 512 read-data bits.
     - low
     - The specification states 8 entries. The 256x128 SRAM has no write
       mask. The second 512 registers hold the previous beat for the
       header offset, so they need not sit at the read pins.
     - bench ``cache`` run at 8 entries
   * - G1
     - Parked packets held 127 of the 128 staging beats. The next packet of
       another queue took the last beat and was admitted, but its second
       beat waited for a free beat that only the parked packets' commands,
       queued behind it, could free. ``rx_tready`` stayed 0 with no timeout
       to end it.
     - high
     - A packet that the scatter has started gets through with one free
       beat: staging drops a link once followed, the ingress may take the
       beat just freed, and ``rx_tready`` needs one free beat beside the
       one taken.
     - testbench: ``refills`` run, cases ``staging_full`` (one parked
       packet of 127 beats, then 16 parked packets of 127 beats in all)
   * - G2
     - A packet waiting in the run tracker's packet queue, the ingress's
       record queue or its port register was not looked up by
       ``QSTATE.BUSY``. The queue read idle, was reset, and the packet was
       written into its next ring.
     - high
     - ``BUSY`` also looks up those three places, a cycle ahead and
       registered, so every packet counts from its first beat.
     - testbench: ``queue_reset`` run, cases ``busy_waiting`` (the packet
       behind 0 to 10 packets of other queues while the scatter is held)
   * - G3
     - On a ring of fewer than four descriptors a read could start at or
       run past the head's position one lap ahead, where memory still held
       the descriptor of two laps back with a matching AVAIL bit, and a
       packet was written into a buffer that the driver had taken back.
     - high
     - A claim reaches at most the smaller of 4 and the ring size, so every
       read stays within ``pos + N - 1``.
     - testbench: ``rings`` run, cases ``small_ring`` (rings of 1, 2 and 3
       with held used descriptors and a held read)
   * - G4
     - The shift mode held ``scan_en`` at 1 by case analysis and the
       function mode at 0, so no mode timed its paths to the SE pins and
       clock gates' test enables.
     - medium
     - The shift mode leaves ``scan_en`` free with its 2,000 ps budget at
       both clocks. The repair round on the routed block repairs hold at
       the SE pins, 20 ps early and without setup from ``scan_en`` at the
       function clock, which its tree misses by 2.2 ns; run 035 met it.
     - ``checks/scan_enable.tcl`` (self-test case held by case analysis
       fails), sign-off shift-mode timing
