019: the tree estimated as it extracts, and a repair round that finishes
=======================================================================

Run 019 takes the RTL of commit 0c79adc (registered window write selects and
writeback slot choice) through the stages of commit 2b42ce7 and the repair
round of commit c606b62, on 8 threads. Two things changed against run 018.
The clock tree stage estimates the trunk at the resistance that the
extraction gives it, and repairs hold at the SRAM inputs with 30 ps more than
the SDC's uncertainty. The repair round reads the routed parasitics before
the SDC and routes the nets it rewires with a plain global route. Other jobs
shared the machine throughout (a second flow run up to its router, and
sign-off runs of 2 to 4 threads), so stage times are longer than on a quiet
machine.

Clock estimates
---------------

The extraction rules hold one width a layer, so the routed trunk extracts at
the layer's own resistance whatever its width: run 018's 120 um of spine
wire read 1,954 ohm. The tree stage had estimated it at half that. On run
018's tree the estimate put the staging SRAMs' clock 50 ps earlier than the
extraction did (170.3 ps against 220.2 ps at FF), which is where its routed
hold misses came from. With the estimate at the layer value the same path
reads +6.9 ps of hold at the tree stage instead of +39.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - worst setup after detailed placement (ps)
     - -13.4
     - -2.7
   * - hold buffers after the tree (function, shift)
     - 7,165, 15
     - 11,471, 5
   * - setup after the tree's repair (ps)
     - -23.8
     - -14.5 (3 endpoints)
   * - setup on global-route estimates (ps, TNS ns)
     - -159.9, -45.8
     - -130.6, -36.7
   * - routed setup, flow extraction (ps, TNS ns)
     - -155.5, -21.4
     - -121.0, -10.7
   * - routed hold, flow extraction (ps)
     - -38.9
     - -7.6

The hold buffers grew by 4,300 (3.4% of cell area), since the tree's repair
now sees the skew that routing gives. Three of them landed on the reset
path into the window SRAMs' write data (below).

Global and detailed route
-------------------------

Global routing had no overflow after 11 congestion iterations, in 8 minutes
of routing (M2 at 42.7%, M3 36.6%). The detailed router's first pass left
28,568 violations, and its iterations took them to one in 6 passes
(28,568, 3,674, 2,580, 98, 10, 10, 1), which the remaining 58 passes did not
clear::

  violation type: Metal Spacing
      srcs: inst:u_desc_fetch.g_slot\[3\].u_window.u_macro net:net20289
      bbox = (221.1710, 141.0120) - (221.1840, 141.0300) on Layer M2

The stage took 96 minutes at a peak of 19.0 GB, with a second flow run
routing beside it.

Repair round
------------

Before the round: setup and hold missed, 129 slew and one capacitance miss.
The round's repairs ran in about 10 minutes::

  final |  0 |  271 |  3 |  8 | 57 | +0.0% |    0.105 | -83961.3 |   0.0 |  0 | u_run_tracker.push_ring\[12\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 271 instances: 74 up, 0 up match, 0 down, 197 VT
  [INFO RSZ-0032] Inserted 93 hold buffers.
  442 nets rerouted, 154 threshold swaps keep their wires

The global route of the 442 nets took a minute without overflow, against
the incremental route of run 018 that had not finished after 40. The
detailed router again ran its pin access over the whole block (15 minutes)
and its first pass left 2,781 violations, cleared to the same single M2
marker in three passes. The whole round took 64 minutes.

Extracted after the round::

  worst setup slack -90.0 ps, total -2853.2 ps; worst hold slack -0.0 ps
  after the round: setup 1 hold 1 slew 42 capacitance 0 antennas 0

The repairs that had reached +0.1 ps on the old wires lost 90 ps once their
nets were routed again. The worst path is the reset register's buffer tree
into the window SRAMs' write data through the context sweep's write enable
(``sweep_write = ~sweep_count[8] & ~reset``), with two hold buffers on a
long wire at its end::

  u_reset.reset$_DFF_P_/QN         375.7
  place15957/Y (94 loads)          858.6
  _107319_/Y (OA211x2)            1013.3
  hold29476/Y (BUFx2, 20.4 fF)    1061.5
  hold21108/Y (BUFx2)             1172.4
  u_desc_fetch.g_slot[2].u_window.u_macro/wd_in[89]   1174.7   slack -90.0

The sweep no longer waits for reset (commit 66e92cc), which takes the reset
tree off these paths; that RTL is not yet through the flow.

Final database
--------------

The final stage placed 662,090 filler cells; the block fills 54% of the
fixed outline (25,673 um2 of cells, taps and macros).

.. image:: 019_repair_round.png
   :width: 450

Sign-off
--------

The whole ``signoff run`` (8 cores, time-outs doubled) and the project's own
checks ran on the final database. At the time of this record every check but
routing and the goals had ended, after 69 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - bench, gate-level bench, coverage, mutants, equivalence with the
       synthesized netlist, structure, crossings, placement, macros, grid,
       power, corners, parasitics, LVS
     - pass
     - mutants 26 of 30 and 18 of 20 (survivors 3, 8, 26, 95, 99 in the
       writeback)
   * - DRC
     - pass
     - no class beyond a stock block's in 103 of 513 windows; run 018's
       M6.W.3 markers are gone with the 0.16 um trunk rule
   * - clocks, SDC, exceptions, constrained endpoints
     - pass
     - judged for the first time; the slow-corner audits ended within the
       doubled time-out
   * - setup, hold
     - open
     - setup -90.0 ps at SS (144 endpoints, TNS -2.85 ns), the reset path
       above; hold -0.000003 ns at FF at one scan input
   * - slew
     - open
     - 42 pins over 320 ps at SS (worst 397 ps), 2 at TT and FF
   * - static IR drop
     - open
     - 3.06% on VDD and 3.18% on VSS, run 018's grid
   * - equivalence of the final netlist with the RTL
     - open
     - 6,417 of 17,412 registers differ: synthesis packed register arrays
       into words (fixed in commit 81f47ad, not in this run)
   * - clock tree (project's check, sign-off extraction)
     - pass
     - insertion 337.8 ps, skew 46.0 ps at SS (run 018: 332.3, 65.9)
   * - scan shift, SLVT share (project's checks)
     - pass
     - 16 chains hold all 18,159 scan flops; 5.6% SLVT of 107,006 cells
   * - outline (project's check)
     - fail
     - 54.13% of the fixed outline, against 46 to 50% (review row F1)

The stale pending rows of run 018 (clocks, SDC, exceptions, constrained,
DRC) are removed. Power on the workload is 149 mW by the IR analysis. The
run ended after 93 minutes::

  SIGNOFF FAIL vrx-base (not signed off): 17 passed; failed: routing, drc, clocks, sdc, constrained, exceptions, record; open: rtl, ir, slack, electrical, goals

DRC, clocks, SDC, constrained and exceptions failed only on those stale
rows. Routing failed on three markers: the router's M2 spacing at the window
SRAM's edge, and two M6 spacings between the trunk's ``c7`` south branch and
``net32300`` at (221.6, 68.0) um, which the router did not report. The
record check failed because ``runs/signoff.csv`` still holds run 018's
figures; this run was not made with ``--record``. The four-state reset
check passed (no control output unknown after reset).

Stage times
-----------

Synthesis 6 minutes, floorplan, grid and scan 8, global placement 13,
detailed placement 7, clock tree 22, global route 21, detailed route 96,
repair round 64, final stage and GDS 9. That is 4 hours 6 minutes to GDS on
a machine shared with a second flow run.

Run 020, stopped after global routing
-------------------------------------

Run 020 took the same RTL through the stages of commit ed9a2e6, with
synthesis mapping the register arrays to flops (commit 81f47ad) and the
changed power grid (commit ed9a2e6). Synthesis gave 91,597 cells; detailed
placement -9.8 ps; the tree 11,506 hold buffers and -18.5 ps; global routing
no overflow after 10 iterations, then -116.3 ps (TNS -25.1 ns) on its
estimates, from the run tracker's ``victim_valid`` to the ring SRAM. Its
detailed router was stopped in the first pass, because with run 019's round
routing beside it the machine was down to 6 GB free. Nothing of run 020 was
judged by sign-off.
