014: the first routed block, a trial route, and the whole sign-off run
=======================================================================

Run 014 takes the RTL of commit 1e28902 through every stage to a GDS, in
``build/flow/base`` on 8 threads, with the stages of commit 737df94. Synthesis
and placement are those of run 012 (the same netlist and placement, rebuilt
under the base variant), and the clock tree stage is that of run 013, which it
reproduced exactly (85,664 cells, WNS -59.9 ps, hold +2.0 ps). The detailed
router was stopped after its first pass and one repair pass
(``ROUTE_PASSES=1``) and the ECO round was left out (``ECO=0``), so the GDS
is a trial layout with its routing violations in it. The command that
rebuilds it is::

  make signoff VARIANT=base THREADS=8 ROUTE_PASSES=1 ECO=0 RECORD=1

Global route
------------

The stage first buffers ``scan_en`` in a design repair with its case
analysis lifted (620 buffers in 12 nets), then routes on M2 to M7 with the
track reductions of run 012. Global routing ended with no overflow after 30
congestion iterations in 43 minutes::

  Total          6990391       1631556           23.34%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:43:14

Design repair on the global route's estimates added 1,054 buffers on 525
nets with slew violations. Setup repair went from -168.2 ps to -92.3 ps on
60 endpoints, the worst again at a DMA write port clock gate enable. Hold
repair started at -120.1 ps at the read completion input registers and
added only 27 buffers (RSZ-0066). After the last legalization the stage
saved::

  worst setup slack -155.0 ps, total -7505.5 ps; worst hold slack -91.3 ps
  Design area 22907 um^2 47% utilization.

The worst setup path is a scatter control register that fans out to the
shift register's 512 data bits. One repair buffer in it takes 226 ps, most
of it the long wire to its input. The layers of that wire were not looked at.

Detailed route
--------------

The first detailed routing of this run, with the flow's 64 iterations, gave
the router's first pass in 48 minutes with 27,388 violations, most of them on
M2, and a memory peak of 33.6 GB::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   2448     87    593     12    350     26    117      2    132     22     41
  eolKeepOut           0   7425      0    947      0    622      0    133      0     49      0     30
  [INFO DRT-0267] cpu time = 06:07:41, elapsed time = 00:48:20, memory = 32151.81 (MB), peak = 33616.57 (MB)

Its first repair pass was at 10% after 10 minutes, so the full run would have
taken several hours more, and it was stopped. Buffering ``scan_en`` did
not change the memory: the router held 26 GB at 30% of its first pass, as in
run 012, so the cause that run 012's record gives is not the right one.

The trial route was then made with ``ROUTE_PASSES=1``: the first pass took
37 minutes on its own (27,388 violations, the same count) and the repair pass
52 minutes, which left 3,716 violations at a peak of 36.8 GB::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       81     67      0    332      0     85      0     18      0    175      0      4
  Short                0    132     12    103      1     84      2      5      0     41      1      8
  eolKeepOut           0    894      0    227      0    248      0     36      0     15      0     22
  [INFO DRT-0267] cpu time = 06:34:11, elapsed time = 00:51:33, memory = 33747.48 (MB), peak = 36771.89 (MB)

The stage's own extraction and timing read -177.4 ps of setup slack and
-49.7 ps of hold, but OpenSTA could not place the parasitics of some pins
whose names the extractor wrote differently (STA-1652), so those figures are
rough, and the sign-off run's own extraction is the one of record.

Fill and GDS
------------

The fill stage failed its first test on a global-routed copy of this run
(DPL-0050, no fill for SLVT rows), so it now places fill of both threshold
flavours. On that copy it placed 785,018 fill cells, and ``flow/gds.py``
streamed the GDS with the kit's cell layouts and the three empty SRAM views.

A sign-off run of the layout checks on that unrouted copy found one class of
fault that routing cannot mend. The power grid's stacked vias from the M5
straps to the 1.6 um M8 straps leave M6 pads 1.6 um tall, and the deck's
M6.W.2 allows 640 nm (303 markers in 108 of 540 windows)::

  fail rule/M6.W.2: 303 of 'Max. vertical width of M6 : 640nm' at (220.02, 122.96) in vrx, ...

The grid needs narrow M7 straps between M5 and M8, so that the stack lands on
M7 (the next run of the grid stage).

.. image:: 014_first_route.png
   :width: 600

Sign-off
--------

The whole ``signoff run`` ran on the final database of the trial route on 8
threads, from a second checkout of the same commit. It found three faults in
the project's own files, each mended after the run:

* The clock tree stage names some buffers after the nets that they drive,
  and Verilog holds both in one name space, so the equivalence check could
  not read the netlist. The final stage now renames those 436 nets, and the
  run was started again on the new final database.
* 48 unread inputs were not listed: the CSR byte offsets, and the reserved
  flag bits of the four packed descriptors in a completion beat.
* 317 crossings between ``clk`` and ``ctl_clk`` had no entry. The two clocks
  are of a fixed phase and the SDC times them together, so the configuration
  now names them as related clocks.

With those two entries, ``signoff run --only crossings,structure,lock`` on the
same database passes all three. The whole run took 71 minutes and ended
``SIGNOFF FAIL``: besides those two checks, six failed only because their
pending rows had nothing left to hold (antenna, equivalence, gate simulation,
parasitics, power and IR drop), and electrical had no pending row. With the
rows brought up to date, its results are:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants, size
     - pass
     - coverage 100%, mutants 29 of 30 and 20 of 20, 72,646 cells
   * - gatesim, equiv, rtl
     - pass
     - bench on both netlists, final netlist equal to the synthesized one and to the RTL
   * - structure, crossings
     - pass after the two entries
     - 317 crossings, all between related clocks
   * - placement, macros, grid, antenna
     - pass
     - 47.4% of a 260.06 x 185.76 um core; the kit has no antenna rules
   * - power, ir
     - pass
     - 142.5 mW on the workload (96.9 mW in the SRAMs), 1.89% drop
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 63,828 timed endpoints, 3 exceptions
   * - routing
     - open
     - 3,043 router violations
   * - drc
     - open
     - 449 markers in 11 rules in 108 of 540 windows (M6.W.2 207)
   * - lvs
     - open
     - 175 shorts
   * - slack
     - open
     - setup -160.9 ps (SS), -20.8 ps (TT); hold -40.5 ps (SS), -82.3 ps (FF)
   * - clocks
     - open
     - mean arrival 327 ps (SS), skew 160 ps, port skew 128.6 ps, clock slew 170.8 ps (TT)
   * - electrical
     - fail, now pending
     - slew over 320 ps at 157 pins (SS)
   * - goals
     - open
     - small packets 13.95 of 50

A sign-off DRC of the grid with four rows of cuts in each M5 to M8 stack, on
a copy of this run's global route, has no M6.W.2 marker in the same windows
and breaks no other rule that stock blocks meet, so the grid stage now builds
it that way.

Next
----

In the order of their cost to the next run:

* The power grid's new via stacks (committed after this run) rerun the flow
  from the grid stage.
* The clock tree stage names its buffers apart from their nets, which makes
  the final stage's renaming unnecessary.
* The detailed router spends most of its first passes on M2
  (end-of-line keep-out, spacing and shorts). The global route's reduction on
  M2 goes up so that less wiring lands there, and clock nets are routed on M5
  to M7 with the M6/M7 wire estimate that the tree stage already uses.
* Long nets that the repairs buffered (the scatter's header register fan-out,
  the worst setup path and the worst slews) go to the upper layers in global
  routing, and hold repair gets a margin at the read completion inputs, where
  hold misses at every corner.
