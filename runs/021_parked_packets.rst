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

The third try (commit dd2589c) makes the same repairs, gives the 1,626
nets new guides between the old wires, then removes every net's wires and
routes the whole block again along the kept guides, so that pin access is
computed for the new placement with no old wire in the way. It finished::

  [INFO DRT-0199]   Number of violations = 33372.
  [INFO DRT-0199]   Number of violations = 4428.
  [INFO DRT-0199]   Number of violations = 3083.
  [INFO DRT-0199]   Number of violations = 62.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:20:55, elapsed time = 01:07:34, memory = 22865.20 (MB), peak = 24476.91 (MB)
  after the round: setup 1 hold 0 slew 1 capacitance 0 antennas 0

The whole round took 1 hour 55 minutes, 68 minutes of it in the detailed
router. On the flow's extraction, setup is -73.4 ps (TNS -7.8 ns), from
-120.5 ps before the round but well short of the -19.2 ps that the repairs
reached on the old wires: the new routes of the repaired nets came out
longer than the old ones. The worst path is still the completion tag into
a slot select, where a NAND2 now drives 29.3 fF of new wire at 174 ps of
slew; the next run from the ingress packet queue into the park deadlines
(-68.5 ps). Hold is met and one pin is left over its slew limit.

A second round was tried on that result, outside the flow, with the
wires of unchanged nets kept: its repairs took setup from -73.4 ps to
-19.3 ps again (8 endpoints; 356 cells resized, 66 hold buffers, 11 clones,
830 nets with new guides), so about -19 ps is where the resizer stops on
the completion tag's paths, wires or no wires. Its incremental detailed
route passed three iterations without a pin access stop (3,084, 158 and
66 violations), and was then ended by the kernel for memory: the sign-off
run beside it held 16 GB in its own process and 5.5 GB in two timing
audits, against the router's 24 GB on a 47 GB machine. A router and a
sign-off run do not fit side by side on this machine.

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

Sign-off after the round
------------------------

``make signoff RECORD=1`` on the final database of the round's third try
(stages of commit dd2589c), with the whole ``signoff run`` at 8 threads in
1 hour 45 minutes, alone on the machine for most of it. Verdict: SIGNOFF
FAIL, failed only on the record row of ``signoff/pending``, which had
nothing left to hold once the run wrote ``runs/signoff.csv``; open on
slack, electrical and the 64-byte goal. Every other check passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, structure, bench, placement, equiv, coverage,
       crossings, grid, lvs, gatesim, power, rtl, parasitics, corners,
       macros, drc, ir, mutants, exceptions, constrained, clocks, sdc,
       routing
     - pass
     - power 158.0 mW; DRC nothing beyond a stock block's classes in 103
       of 513 windows
   * - slack
     - open
     - setup -73.4 ps at SS in function mode (369 endpoints, TNS -7.8 ns),
       completion tag into a slot select; hold -4.6 ps at SS in both modes
       (9 endpoints, ``rx_tdata`` into the ingress port registers), met at
       TT and FF
   * - electrical
     - open
     - one pin over the 320 ps slew limit: 376.8 ps at SS, 341.1 at TT,
       322.6 at FF
   * - goals
     - open
     - 38.18 small packets per 100 cycles, of 50
   * - record
     - fail
     - the pending row for the record is removed with this record

The project's own checks on the same results: ``scan_shift`` passes (16
chains, 20,662 scan flops), ``xprop`` passes, ``clock_tree`` passes
(insertion 339.9 ps, skew 46.5 ps at SS), ``slvt_share`` passes (6.3% of
123,746 standard cells), ``outline`` fails at 59.12% of the fixed outline.

Hand-off views
--------------

``make views VARIANT=base`` (commit 27f4cd1, 2 threads a session) on the
final database after the round and the sign-off run's extraction, in 6
minutes at up to 3.1 GB: GDS, LEF abstract, netlist, SPEF at SS, TT and
FF, the SDC of both modes, and Liberty at SS, TT and FF, each corner in a
session of its own from the function-mode SDC without its driving cell.
The models' clock-to-output on ``dmaw_valid`` at the smallest load is
526.6 ps at SS and 336.3 ps at FF. The sign-off run writes one extraction
for all corners (ASAP7 has one set of rules), so the three SPEF files are
the same.
