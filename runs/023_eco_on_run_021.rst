023: the ECO revision on run 021's final database, first stage
=============================================================

Run 023 runs the ECO's scripts of commit 8e8376c on the final database of
run 021 after its repair round (``make VARIANT=eco``, 6 threads, with the
base's final database and netlist taken as built). It is the first ECO run
on a base that went through the round. The first stage finished; the
detailed route ran on at the time of this record, and the ECO's own repair
round, fill, GDS and sign-off have not been run.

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
left without an access point beside the moved buffers. Pin access and the
first pass took about 45 minutes on 6 threads at up to 19.8 GB, and the
pass ended with 33,341 violations, as many as the base's full route (33,372
in run 021's round); the run went on past this record.

The placed layout after the first stage:

.. image:: 023_eco_on_run_021.png
   :width: 450
