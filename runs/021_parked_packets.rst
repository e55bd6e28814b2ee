021: parked packets through the flow, with the round's new margins
==================================================================

Run 021 takes the RTL with parked packets (commit 4eb2b1a) through the
stages of commit 98548ef on 8 threads: synthesis with the register arrays
mapped to flops first, the rebuilt power grid, and the context sweep off the
reset tree, none of which had reached a routed database before. The repair
round now aims at 10 ps of setup and 3 ps of hold, repairs slew with a 10%
margin before and after its timing repair, routes the clock trunk again with
the nets that it changes, and reroutes the nets of any marker that the
detailed route leaves. Two helper jobs of 4 threads and a CI run shared the
machine for most of the run.

Netlist and placement
---------------------

The parked packets add about 16,000 synthesized cells and 2,050 um2, so the
placed block fills 55.2% of the fixed outline, over the floorplan check's
bound of 55% (raised to 56% in commit 9e9b844).

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 021
   * - synthesized cells (SLVT share)
     - 91,765 (10.9%)
     - 107,769 (11.1%)
   * - synthesized area (um2)
     - 22,013 (run 020)
     - 24,065
   * - worst setup after detailed placement (ps)
     - -2.7
     - -6.0
   * - placed area (um2, share of the outline)
     - --
     - 26,164 (55.2%)
   * - hold buffers after the tree
     - 11,471
     - 11,479
   * - setup after the tree's repair (ps, TNS ns)
     - -14.5
     - -41.4, -1.4
   * - setup on global-route estimates (ps, TNS ns)
     - -130.6, -36.7
     - -127.3, -45.1
   * - routed setup, flow extraction (ps, TNS ns)
     - -121.0, -10.7
     - -120.5, -20.4
   * - routed hold, flow extraction (ps)
     - -7.6
     - -12.3

Global and detailed route
-------------------------

Global routing cleared its overflow in 10 extra iterations; M2 carries 46.0%
of its tracks and M3 39.5% (42.7% and 36.6% in run 019). The detailed
router's first pass left 32,763 violations, and the next passes took them to
none (4,490, 3,120, 151, 3, 0), in 82 minutes of routing at a peak of
20.6 GB. Run 019's M2 marker at a window SRAM's pin edge did not come back.

The worst routed paths run from the descriptor fetch's completion tag into
the slot selects (-120.5 ps) and from the context sweep's count into the
window SRAMs' write data (-105.2 ps), where the sweep's select now fans out
from its own register to 512 inputs through a buffer tree.

Repair round
------------

Before the round: setup and hold missed, 46 slew misses, no marker. With the
new margins the round's repairs ran in about 25 minutes::

  final | 0 | 986 | 5 | 36 | 303 | +0.0% | -19.198 | -84218.6 | -26.3 | 3 | u_desc_fetch.g_slot\[2\].low_select\[0\]$_DFFE_PN_/D
  [INFO RSZ-0051] Resized 986 instances: 261 up, 0 up match, 0 down, 725 VT
  [INFO RSZ-0032] Inserted 260 hold buffers.
  1626 nets rerouted, 604 threshold swaps keep their wires

Setup reached -19.2 ps at three slot selects on the old wires (run 019's
round: +0.1 ps), and the 1,626 nets include the 31 trunk nets. The detailed
router then stopped five minutes into its first pass::

  [ERROR DRT-1231] Pin u_run_tracker.slot_length\[2\]\[7\]$_DFFE_PP_/SE does not have access point

The flop is unchanged; cells that the round placed stand beside it. The
round now takes the pin's net from its log, removes its wires, routes it
globally and runs the detailed route again, three times at most (commit
fece0fa). In that rerun the rerouted net got past the stop, and the router
stopped again in its third pass on another unchanged flop's pin
(``u_ingress.stage_write_data[89]``, SI), and the third try in its second
pass on a third (``u_scatter.u_port.skid_data[396]``, SE). The round was
stopped there, about 35 minutes a try. A pin at a time is too slow: the next step is to find every
such pin before the route, or to keep the round's new cells off the pins of
unchanged neighbours.

A dry run of the round on run 019's routed database, with the router
stubbed, had shown the same steps up to the detailed route: setup -113.5 ps
to +10.1 ps, 246 hold buffers, 1,022 nets rerouted. Two earlier dry runs
crashed in the resizer only because the stub also replaced
``design_is_routed``.

Final database
--------------

Without the round (``ECO=0``, a copy of the stages) the final stage placed
583,622 filler cells; the block fills 59% of the fixed outline (28,007 um2
of cells, taps and macros), against 54% in run 019.

.. image:: 021_parked_packets.png
   :width: 450

Stage times
-----------

Synthesis 6 minutes, floorplan, grid and scan 4, global placement 20,
detailed placement 10, clock tree 30, global route 26, detailed route 91,
and the repair round's first try 50 minutes up to its router's stop; its
rerun was stopped after 2 hours 55 minutes and three such stops.

Sign-off of the database without the round
-------------------------------------------

The whole ``signoff run`` on the copy without the round, at 6 threads, in
2 hours 13 minutes (its lock comparison did not run, since a link to the
locked limits was broken in that folder; the limits in ``signoff/`` were
read as usual). Verdict: SIGNOFF FAIL, failed only on the rtl, ir and
routing rows of ``signoff/pending``, which had nothing left to hold, and
open on slack, electrical, the 64-byte goal and the record (run 018's
figures in ``runs/signoff.csv``; this run was not recorded, since it has no
repair round).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - bench, coverage, gatesim
     - pass
     - 16 of 16 runs; 100% lines, 99.9% branches; 24 of 24 on the netlists
   * - equiv, structure, crossings, size, design
     - pass
     -
   * - rtl
     - pass but for its pending row
     - the final netlist is equal to the RTL, with the register arrays
       mapped to flops in synthesis (commit 81f47ad)
   * - placement, macros, grid, lvs, parasitics, corners
     - pass
     -
   * - power
     - pass
     - 158 mW
   * - ir
     - pass but for its pending row
     - 2.48% on VDD, 2.23% on VSS with the rebuilt grid (run 019: 3.06%,
       3.18%)
   * - routing
     - pass but for its pending row
     - no marker; nets under a non-default rule are held to the LEF's
       spacing, not to the rule's
   * - drc
     - pass
     - nothing beyond a stock block's classes in 103 of 513 windows
   * - mutants
     - pass
     - 26 of 30 and 20 of 20 of this draw
   * - clocks, sdc, constrained, exceptions
     - pass
     - port register skew and clock slew within their limits
   * - slack
     - open
     - setup -120.5 ps at SS (998 endpoints, TNS -20.4 ns); hold -11.8 ps
       at SS, -7.6 ps at FF at the ingress port registers
   * - electrical
     - open
     - slew over 320 ps at 38 pins at SS (worst 387 ps)

The rtl, ir and routing rows leave ``signoff/pending``. The project's own
checks on the same netlist: ``scan_shift`` passes (16 chains, 20,662 scan
flops, 65 to 1,467 a chain), ``xprop`` passes, ``clock_tree`` passes
(insertion 339.3 ps, skew 46.7 ps at SS), ``slvt_share`` passes (5.8%) and
``outline`` fails at 59.05% of the fixed outline.
