025: timing ECO on run 021's repaired database
==============================================

Run 025 adds a scripted stage after the repair round, the timing ECO
(``flow/timing_eco.tcl``, database ``5_4_timing.odb``), and runs it on run
021's repaired, routed database (RTL of commit 4eb2b1a, stages up to the
round as in run 021) on 8 threads. It aims at the misses that the round
left: setup -73.4 ps at SS, hold -4.6 ps at SS at nine ingress port
registers, and one pin over the slew limit.

Cause of the round's optimism
-----------------------------

Run 021's round reached -19.2 ps in its resizer and routed at -73.4 ps.
The round read the routed parasitics and nothing else, so each net that
the resizer made or changed had no parasitics at all: the resizer warns
``EST-0027 no estimated parasitics. Using wire load models``, and the
kit's Liberty defines no wire load, so such nets counted as wireless. The
NAND2 that drives the worst path after the round drives 29.3 fF of new
wire.

The timing ECO estimates every net from the placement first and then
reads the routed parasitics over them, so that only the nets that the
resizer changes keep an estimate. On run 021's repaired database the
resizer then stops at -54.5 ps, where a round without estimates had
stopped at -19.3 ps on the same database (run 021's record, second
round). The rounds still read the routed parasitics alone, since a round
with estimates has not been run.

Stage
-----

The timing ECO repairs slew, setup with the round's 10 ps margin, hold
with a margin of 8 ps, and slew again, legalizes only the changed cells,
gives the changed nets new guides between the old wires and routes every
net again along the guides, as the round does. The hold margin covers two
things: sign-off read run 021's ingress port registers at SS 5.2 ps worse
than the flow (their input delay counts from the clock of a reference
register at the mean arrival, 270.4 ps in the flow and 265.2 ps in
sign-off), and flat timing at the tile, where hold inside a block reads a
few ps worse.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair
     - 8 buffers on 13 nets
   * - setup repair
     - -73.4 to -54.5 ps (598 to 91 endpoints, TNS -7.8 to -0.9 ns): 639
       cells resized (160 up, 479 to SLVT), 181 buffers, 4 clones, pins
       swapped on 206 cells
   * - hold repair
     - 385 buffers, 916 endpoints under 8 ps before
   * - detailed route
     - every net again along the kept guides (2,674 with new guides): 33,723
       violations after the first pass, 4,497 after the second, and one
       left after all 64, an M2 spacing marker at a window SRAM's pin
       (``g_slot[3]``, ``read_data[38]``), in 1 hour 8 minutes at 8
       threads and 24.6 GB

Tried and not taken
-------------------

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - routing with the wires of unchanged nets kept, the nets of cells
       within 0.216 um of a changed cell in its row routed afresh with the
       changed ones (2,643 changed and 8,020 neighbouring nets)
     - the router's passes left 22,990 and then 1,164 violations, and it
       stopped in its third pass, 45 minutes in, on DRT-1231 at
       ``u_run_tracker.command[0][306]``'s SI pin, an unchanged scan
       flop. Each such stop costs a pass; the stage keeps routing every
       net again.
   * - hold and slew only, with the wires of unchanged nets kept
       (``runs/scripts/025_hold_keep.tcl``): 385 hold buffers and 8 slew
       buffers, 1,774 nets with new guides
     - setup stayed at -73.4 ps and hold reached +8.0 ps before the route.
       The router's passes left 1,666, 122 and 85 violations, and it
       stopped at the start of its fourth pass, 38 minutes in, on DRT-1231
       at ``u_ingress.stage_write_data[302]``'s D pin.
   * - useful skew by clock-tree pads (``runs/scripts/025_branch_skew.tcl``,
       timed, not routed): a padded branch (a tap, a clock gate, a port
       buffer) is moved by one pad where only one side of its registers
       fails setup and the other side has setup and hold to spare
     - 3 of 202 branches move, all later (tap c3_r5, tap c5_r5 and a merge
       gate): setup -73.4 to -68.5 ps, TNS -7.82 to -7.77 ns, hold -11.0 ps
       before repair. The completion gate's 179 registers launch the worst
       paths (-73.4 ps) with 98.6 ps on their inputs, but their outgoing
       hold slack is 8.0 ps against the 34.5 ps pad; the other failing
       branches fail setup on both sides or lack the setup or hold slack
       for a pad on the other side. Not taken.
   * - the resizer's threshold swaps alone (``repair_timing -sequence
       vt_swap``)
     - the resizer stopped with a segmentation fault in the global
       router's callback on its first move, run straight after reading
       the database (the rounds, which repair slew first, swap thresholds
       without it). Not followed up, since the worst paths' cells are
       mostly SLVT already.

Results
-------

On the flow's extraction, against run 021 after its round:

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 025
   * - setup at SS (ps, TNS ns)
     - -73.4, -7.8
     - -100.9, -4.2
   * - hold, both corners (ps)
     - +0.1
     - +1.4
   * - pins over the slew limit
     - 1
     - 5
   * - routing markers
     - 0
     - 1

The repairs took the total negative slack down by 46%, but the route lost
the worst path: the resizer's -54.5 ps became -100.9 ps. The worst path
still runs from the completion tag into ``g_slot[3].low_select[0]``, and
two of its buffers drive long new wires, 126.9 ps from a BUFx12 with
41.0 fF behind it and 118.9 ps from a BUFx24 with 34.5 fF: the slot
selects sit by their window SRAMs, far from the tag compare, and the
repaired nets routed longer than the placement estimated. The marker
stayed because the round's marker parser dropped the escapes in the net's
name and so found no net to route again. The parser now keeps them: on
run 025's report it names the net, where the old one named none. A
reroute of such a net has not been run.

The stage is not taken into the flow (``TIMING_ECO=0`` by default), and
the base stays run 021. Routing every net again after a repair costs the
worst paths more than the repairs gain, with estimates or without them,
as in runs 021 and 023, and a route that keeps the other nets' wires
stops on a pin without access point, whether the repair touched 1,774 nets
or 10,663. The base's hold miss (-4.6 ps at SS) therefore stays too.

.. image:: 025_timing_eco.png
   :width: 450

Stage times
-----------

The timing ECO took 1 hour 44 minutes at 8 threads: 4 minutes to read
the database and parasitics, 14 of setup repair, 14 of hold repair,
legalization and the global route of the changed nets, 68 of detailed
route, and 4 to save, extract and report.
