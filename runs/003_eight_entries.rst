003: eight cache entries, and the first early sign-off run
=========================================================

Commit cf9050b cut ``CACHE_ENTRIES`` from 12 to 8 and moved logic off the run
tracker's longest paths. This run measured what that bought, and it is the
first placed database that ``signoff run --early`` judged.

.. image:: 003_eight_entries.png
   :width: 600

Cells
-----

The cache is a small part of the block, so eight entries saved little:

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - cells after synthesis
     - netlist (um2)
     - flops
     - SLVT
   * - 001
     - 12
     - 66,453
     - 8,921
     - 13,893
     - 11.1%
   * - 003
     - 8
     - 66,221
     - 8,876
     - 13,764
     - 11.5%

Most flops sit in the run tracker (6,254, of which 2,092 hold its command
queue) and in the scatter (3,993). The core stays at 257.04 x 183.60 um,
since the sizing formula moved by less than one 2.16 um step.

Timing
------

At detailed placement, slow corner, ideal clocks::

  worst slack max -424.9
  tns max -1013614.3

The worst path still runs from ``command_new`` in the run tracker to its
command queue (-425 ps, against -555 ps in run 001). Of 3,980 failing
endpoints, 3,690 are in the run tracker. Outside it, the window SRAM address
misses by 280 ps, the staging write enable by 46 ps and the ingress write
pointer by 23 ps. The scatter's and writeback's misses are SE pins behind the
``scan_en`` tree (-43 ps at most), which the clock tree's latency will cover.

Early sign-off
--------------

``signoff run signoff/vrx.toml --early`` on the placed database of the run
before (commit 2e00a02, same floorplan) passed lock, the tap rule, sdc,
constrained and exceptions in both modes, in 1 minute 45 seconds on 6 cores::

  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 100 s
  PASS  constrained  19 of 19 items passed, 101 s
        note: 13895 scan pins have no driver yet, which only an early run allows
  PASS  sdc          21 of 21 items passed, 103 s
  SIGNOFF PARTIAL vrx-base (not signed off): 5 passed

``flow/check_floorplan.tcl`` passed on this database (43.6% placed
utilization, 5.2% SLVT, 13,764 scan flops, chains not stitched yet) and failed
on both bad cases in ``tests/cases``.

Stage times on 8 threads, 14.8 minutes in all: synthesis 3.2 minutes,
floorplan 20 s, taps and grid 2.2 minutes, scan swap 20 s, global placement
5.8 minutes, repair and detailed placement 3.0 minutes.
