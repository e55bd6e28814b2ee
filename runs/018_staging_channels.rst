018: open staging channels and half of M2 for pin access, routed in full
========================================================================

Run 018 takes the synthesized netlist of run 017 (RTL of commit f35c6d5)
through the floorplan of commit 24698a7: the two staging channels without
soft blockages, and global routing with half of the M2 tracks kept for the
cell pins (adjustment 0.5). It is the first run of the changed RTL through
detailed routing, and the first run of the block whose detailed router ended
with no violations. All stages ran on 8 threads, beside other jobs of 2 to 6
threads. Each staging mask pin has a tie cell of its own (review row F5).

Placement
---------

With the channels open the scatter's capture registers gather between the
staging columns. Counted on the placed database:

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (channels blocked)
     - run 018 (channels open)
   * - capture registers west of, between and east of the staging columns
     - 814, 107, 103
     - 340, 684, 0
   * - staging read-data nets across the west column
     - 268 of 512
     - 102 of 512
   * - worst slack after global placement (ps)
     - -173.7
     - -64.2
   * - worst slack and total after detailed placement (ps)
     - -4.7, -57.0
     - -13.4, -180.0
   * - placed utilization of the fixed outline
     - 50.7%
     - 50.7%

After global placement the worst path moved from the descriptor fetch's
window write data to the writeback's slot choice
(``u_writeback.slot_queue`` to ``u_writeback.slot_vector``).

Clock tree
----------

The stage of run 015 built the tree again on the new placement. Repair took
setup from -621.5 ps (the DMA write port's clock gate enables, before the
enable net is buffered) to -23.8 ps, the writeback's ``turn`` register, with
7,165 hold buffers in function mode and 15 in shift mode. Of the hold
buffers, only 10 sit on the 640 staging SRAM inputs (review row F4); most
serve scatter, ingress and descriptor fetch flops, and 342 the window SRAMs'
write data.

Global route
------------

No overflow after 10 congestion iterations, in a stage of 17 minutes::

  M2              663159        280690           42.33%             0 /  0 /  0
  M3             1399169        498677           35.64%             0 /  0 /  0
  M4             1187466        324245           27.31%             0 /  0 /  0
  M5             1142227        160149           14.02%             0 /  0 /  0
  M6             1197750        304883           25.45%             0 /  0 /  0
  M7              912973         39883            4.37%             0 /  0 /  0
  Total          6502744       1608527           24.74%             0 /  0 /  0

The first attempt at this stage ran setup repair on the route's estimates,
as run 017 did. Its first pass had not ended after 10 minutes (run 017: 40
minutes), so the stage now repairs hold only (83 buffers) and leaves setup to
the repair round on the routed database. On the route's estimates setup
reads -159.9 ps, total -45.8 ns, at the window SRAMs' write data
(``u_desc_fetch.found_first`` through the lane select to ``wd_in``), against
+35.7 ps on placement estimates: the select's fanout of 448 and the mux
outputs' long wires to the north-east.

Detailed route
--------------

The router's first pass left 27,114 violations, as many as run 014's
27,388, but in 22 minutes at 17.7 GB against 37 to 72 minutes at 33 GB, and
the repair passes then cleared them. Seven iterations ended with none, in 53
minutes of iterations after 12 minutes of pin access, at a peak of 19.1 GB::

  iteration     0       1      2     3    4    5    6
  violations    27,114  3,184  1,864  78   7    7    0
  minutes       21.8    18.5   7.6   3.3  0.4  0.1  1.2

First-pass markers by layer (rechecks left out of the count above them in
the tool's table)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   1339      0    217      0     66      0      6      0      9      0      3
  Metal Spacing      119    642      0    839      0     98      0      6      0    205      0     30
  Short                0   1920     57    407     13    126      3     31      1     95      6     25
  eolKeepOut           0   9006      0    741      0    305      0     33      0     35      0     11

M2 end-of-line keep-out is still the largest class of the first pass, but
the passes that follow now clear it.

On the routed database, extracted by the flow::

  worst setup slack -155.5 ps, total -21395.6 ps; worst hold slack -38.9 ps

The project's clock check on the routed database, reading the flow's one
extraction at both corners, passes::

  clock_tree: PASS insertion 332.3 ps (limit 350) and skew 65.9 ps (limit 80) at the slow corner

Repair round
------------

The repair round on the routed database (``flow/eco.tcl``), reading the
flow's extraction, found 85 slew misses, 1,373 setup endpoints and 685 hold
endpoints. In 20 minutes it took setup from -155.5 ps to -1.9 ps (4
endpoints left) by resizing 475 cells, cloning 14 and swapping 105 pins,
and hold from -38.9 ps to +0.0 ps with 1,303 buffers::

  final |  0 |  475 |  1 | 14 | 105 | +0.0% |   -1.927 | -79598.0 |  -4.5 |  4 | u_desc_fetch.entry_older\[2\]\[6\]$_DFFE_PP_/D
  final |  0 | 1303 |  0 | +0.4% |  0.003 | 0.000 | u_desc_fetch.completion_data[74]$_DFF_P_/D

It then took the wires off the 4,949 nets that the round touched. The
incremental global route that should give them new guides ran on one thread
and had printed nothing after 35 minutes, so the stage was stopped, and the
final stage took the routed database without the round (``ECO=0``). Why the
incremental route is so slow here, where the ECO's trial on run 014 finished
its own, is not yet known.

The round was repeated on a copy of the routed database with the global
route's layer adjustments set and without setup repair: 27 slew buffers and
1,303 hold buffers left 3,834 nets without wires. The incremental route
reported rerouting 3,561 nets, ran on one thread, and had not finished after
42 minutes, when the copy was stopped::

  [INFO GRT-0009] rerouting 3561 nets.

So setup repair is not the cause; the hold buffers are most of the nets.
The next run gives the global route's hold repair a margin, so that few hold
misses reach the round, and the round needs a bound on the nets it
reroutes, or a fresh global and detailed route of the block instead.

Final database
--------------

The final stage filled the routed database (670,595 filler cells) and wrote
the GDS, at 54% utilization (25,420 um2 of cells, taps and macros).

.. image:: 018_staging_channels.png
   :width: 450

Sign-off
--------

The whole ``signoff run`` and the project's own checks ran on the final
database, which lacks the repair round (``ECO=0``), in 93 minutes::

  SIGNOFF FAIL vrx-base (not signed off): 16 passed; failed: rtl, routing, ir, lvs, sdc, constrained, exceptions; open: drc, slack, clocks, electrical, goals

Routing and LVS failed only on stale pending rows of run 014, which are
gone now. By check:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - bench, coverage, mutants, equivalence with the synthesized netlist,
       gate-level bench on both netlists, structure, crossings, placement,
       macros, grid, power, corners, parasitics
     - pass
     - mutants 29 of 30 and 20 of 20; coverage 100% of lines, 99.8% of
       branches; power 148.0 mW on the workload
   * - LVS
     - clean
     - fails only because the pending row of run 014's shorts is stale
   * - DRC
     - open
     - 58 markers of M6.W.3 at the clock trunk's double-width wire ends,
       in the 103 of 513 windows that the deck ran on; no other class
       beyond a stock block's
   * - setup, hold
     - open
     - setup -155.5 ps at SS (1,373 endpoints, the window SRAMs' write
       data); hold -25.0 ps at FF (231 endpoints, most at the staging
       SRAMs' write data, review row F4)
   * - slew, capacitance
     - open
     - 85 pins over 320 ps at SS (worst 376 ps), one pin over its
       capacitance limit
   * - static IR drop
     - fail
     - 3.06% on VDD and 3.18% on VSS against 3%, at the middle staging SRAMs
       (lanes 2 to 5) and the channel rows beside them
   * - equivalence of the final netlist with the RTL
     - fail
     - 6,407 RTL registers found no partner by name, 1,195 were undecided
       and 102 reported different, and 159 staging read address inputs
       were unmatched; the synthesized netlist is proved equal to the RTL
       and the bench passes on the final netlist, so the cause is still to
       be found
   * - routing
     - pass
     - fails only because the pending row of run 014's trial route is stale
   * - SDC, exceptions, constrained endpoints, port skew and clock slew
     - not judged
     - the timing audit at the slow corner had not finished after 60
       minutes, with 1,373 setup endpoints failing
   * - scan shift, four-state reset (project's checks)
     - pass
     - 16 chains hold all 17,851 scan flops; no control output unknown
       after reset
   * - clock tree (project's check, sign-off extraction)
     - pass
     - insertion 332.3 ps, skew 65.9 ps at the slow corner
   * - SLVT share (project's check)
     - pass
     - 5.9% of 103,537 standard cells
   * - outline (project's check)
     - fail
     - 53.59% of the fixed outline, against 46 to 50% (review row F1)
   * - self-test (project's checks on bad inputs)
     - pass
     - all 19 cases went the right way

Setup, hold, slew and capacitance are the repair round's work, which was
stopped; its own figures before the stop are above. The M6.W.3 markers come
from the trunk's non-default rule: a wire of 0.064 um across M6 is an even
multiple of the minimum width, which the deck bars, so the rule is now 0.16
um, a width of the layer's width table (commit db0702e), not yet built. The
IR drop grew from run 014's 1.84% because the staging channels now hold the
capture registers next to the SRAMs.

Stage times
-----------

On 8 threads beside other jobs: floorplan, grid and scan 4 minutes, global
placement 10, detailed placement 7, clock tree 25, global route 17, detailed
route 71 (12 of them pin access), the repair round 20 until its reroute
stalled, the final stage and GDS 7, and the sign-off run 93, most of it in
the timing audits. With synthesis (6 minutes) that is about 4 hours 20
minutes, so a release run fits five hours only if the repair round's reroute
takes under half an hour and the audits finish.

Not checked
-----------

The repair round's reroute did not finish, so no routed database of this
run has the round's repairs. The IR drop and M6.W.3 fixes are not built.
