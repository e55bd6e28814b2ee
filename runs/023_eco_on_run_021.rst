023: the ECO revision on run 021's final database
=================================================

Run 023 runs the ECO's scripts of commit 8e8376c on the final database of
run 021 after its repair round (``make VARIANT=eco``, with the base's final
database and netlist taken as built). The first stage ran on 6 threads; its
detailed route was ended by the end of a session in its second pass and run
again from the first stage's database on 8 threads, as were the repair
round, fill and GDS. The sign-off ran on the stages of this record at
commit 33fbf23.

First stage
-----------

The stage moves the 604 DMA read pins to the upper half of the east edge
from the integration notes' table, puts each port buffer beside its pin,
removes the repeaters that were placed for the north edge, buffers the new
wires to 80 um, repairs the whole block, legalizes only what changed and
gives the changed nets new guides between the base's wires::

  base: 123746 standard cells, 2323 clock cells, 2325 clock nets, 20662 flops
  560 port buffers and tie cells moved beside their pins; 1620 repeaters behind them removed
  1116 nets of the moved pins buffered to 80 um
  [INFO RSZ-0051] Resized 209 instances: 65 up, 0 up match, 0 down, 144 VT
  [INFO RSZ-0032] Inserted 607 hold buffers.
  2637 nets lose their wires, 92 threshold swaps keep theirs
  frozen: 2323 clock cells, 2325 clock nets, 14 macros, 20662 flops and 1404 other pins as in the base
  changes: 1165 added, 133 resized, 587 moved, together 1885 or 1.52% of the base's 123746 standard cells (limit 6%); 1620 removed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, resized and moved
     - 1,885, 1.52% of the standard cells (limit 6%)
   * - frozen clock cells, clock nets, macros, flops, other pins
     - all as in the base
   * - setup after the stage's repair, placement estimates (ps)
     - -40.9 (the base's slot-select paths)
   * - setup on a throwaway global route of every net (ps, TNS ns)
     - -150.1, -16.8
   * - worst moved input, on that route
     - +16.3 ps (``dmar_cpl_`` into the completion registers)
   * - worst moved output, on that route
     - +103.3 ps (``dmar_req_addr``)

The throwaway route reads the whole block pessimistically, as the base's own
global route did (-127.3 ps there against -120.5 ps routed), so the -150.1
ps is not the ECO's slack: its worst path (the scatter's buffer count into
the header merge) is not one that the move touches. The moved ports keep
positive slack at 489 ps on the completion inputs and 355 ps on the request
outputs.

Detailed route
--------------

The second stage routes every net again along the kept guides (commit
8e8376c), as the base's round does, so that no pin of an unchanged cell is
left without an access point beside the moved buffers. On 8 threads, pin
access took 14 minutes and the router 61 minutes at up to 21.2 GB, from
33,341 violations after the first pass to none in seven passes (4,207,
2,861, 69, 3, 3, 0). On the flow's extraction::

  worst setup slack -96.5 ps, total -6987.4 ps; worst hold slack -8.5 ps
  u_desc_fetch.completion_data[24]$_DFF_P_/D   31.2 (MET)      moved input, setup
  dmar_cpl_ready (output)                      49.2 (MET)      moved output, setup
  u_desc_fetch.completion_data[419]$_DFF_P_/D  -8.5 (VIOLATED) moved input, hold

Repair round
------------

The round on the routed ECO repairs slew, setup and hold with the base's
round margins, inside what the base freezes::

  before the round: setup 1 hold 1 slew 11 capacitance 0 antennas 0 markers 0
      final |  0 | 401 |  0 | 11 | 275 | +0.0% | -73.428 | ... | u_desc_fetch.g_slot\[2\].low_select\[0\]$_DFFE_PN_/D
  [INFO RSZ-0032] Inserted 149 hold buffers.
  1018 nets get new guides, 268 threshold swaps keep theirs

The resizer stops at -73.4 ps on the base's own worst path (run 021's
sign-off: -73.4 ps at the same register), which the move does not touch.
It then routes every net again along the kept guides: pin access in 15
minutes, the router in 78 minutes at up to 24.4 GB, from 33,531 violations
to none (4,369, 3,005, 117, 1, 1, 0). The round took 1 hour 57 minutes::

  detailed routing left 0 routing violations
  frozen: 2323 clock cells, 2325 clock nets, 14 macros, 20662 flops and 1404 other pins as in the base
  pins: 604 on the east edge at their table's offsets
  changes: 1342 added, 465 resized, 627 moved, together 2434 or 1.97% of the base's 123746 standard cells (limit 6%); 1620 removed
  after the round: setup 1 hold 1 slew 7 capacitance 0 antennas 0
  worst setup slack -120.8 ps, total -7467.8 ps; worst hold slack -0.6 ps

As in the base's round, routing every net again costs what the repairs
gained and more: setup goes from -96.5 ps before the round to -120.8 ps
after it, on the same path, where the NAND2 ahead of the slot selects now
drives 32.7 fF at 193 ps of slew. The moved ports keep their slack: +36.0
ps on the worst path from a moved input and +69.8 ps on the worst moved
output (``dmar_req_addr[24]``), and hold at the moved completion inputs
went from -8.5 ps to -0.6 ps.

Final stage
-----------

Fill (581,342 filler cells), the final netlist and the GDS in 5 minutes on
8 threads, at commit 33fbf23, whose final stage and GDS scripts are those
of commit 8e8376c.

Sign-off
--------

``make signoff VARIANT=eco SIGNOFF_FLOW=0 THREADS=12`` on the final
database, the whole ``signoff run`` at 12 threads in 1 hour 44 minutes,
with the ECO's hand-off views built beside it. Verdict: SIGNOFF FAIL,
failed only on the record check, since ``runs/signoff.csv`` has no row for
``vrx-eco`` yet (the run was made without ``--record``; a pending row holds
it since); open on slack, electrical and the 64-byte goal. Every other
check passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, size, bench, structure, coverage, placement, equiv,
       crossings, grid, mutants, gatesim, lvs, power, rtl, parasitics,
       corners, drc, macros, ir, routing, exceptions, constrained, clocks,
       sdc
     - pass
     - power 158.2 mW; IR 2.49% on VDD, 2.23% on VSS; DRC nothing beyond a
       stock block's classes in 103 of 513 windows; the sdc check passes
       with the ECO's 489 ps port entries
   * - frozen
     - pass
     - clock tree, macros, outline, logic and every pin but the 604 moved
       ones as in run 021's final database
   * - slack
     - open
     - setup -120.8 ps at SS (256 endpoints, TNS -7.5 ns), completion tag
       into a slot select; hold -2.0 ps at FF in both modes (9 endpoints,
       ``dmar_cpl_data`` into the completion registers), met at SS and TT
   * - electrical
     - open
     - 7 pins over the 320 ps slew limit, worst 409.6 ps at SS
   * - goals
     - open
     - 38.18 small packets per 100 cycles, of 50; ECO changes 1.97% of the
       standard cells (at most 6%)
   * - record
     - fail
     - no ``vrx-eco`` row in ``runs/signoff.csv``

The project's own checks on the same results: ``xprop``, ``clock_tree``
(insertion 340.1 ps, skew 45.1 ps at SS; 272.4 and 46.2 ps at TT, 243.1
and 57.3 ps at FF, within 3 ps of the base's), ``slvt_share`` (6.7% of
123,468 standard cells) and ``selftest`` pass; ``outline`` fails at 59.19%
of the fixed outline. ``scan_shift`` failed in that run, since it looked
for the chain list beside the ECO's netlist, where none is written; the
ECO keeps the base's flops and logic, so the Makefile now hands it the
base's list, and run again so on the same netlist it passes (16 chains,
20,662 scan flops, 1,595 bits through each).

Recorded sign-off
-----------------

``make signoff VARIANT=eco SIGNOFF_FLOW=0 RECORD=1 THREADS=12`` on the same
final database at commit 0f2165c, the whole ``signoff run`` at 12 threads
in 1 hour 37 minutes, with the pending row for the record removed.
Verdict: SIGNOFF OPEN for ``vrx-eco``, open only on slack, electrical and
the 64-byte goal, each listed in ``signoff/pending``, with the same figures
as above (setup -120.8 ps at SS, 256 endpoints; hold -2.0 ps at FF; 7 slew
pins, worst 409.6 ps); frozen and the 25 other checks pass. The run wrote
the ECO's 21 figures to ``runs/signoff.csv``.

The placed layout after the first stage, and the final layout:

.. image:: 023_eco_on_run_021.png
   :width: 450

.. image:: 023_eco_on_run_021_final.png
   :width: 450
