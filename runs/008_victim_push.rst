008: staged-beat count and victim push as registers
===================================================

Run 007 left two loops: the ingress write pointer (the subtraction of the
scatter's release pointer as a ripple chain, the room check and the
increment, -103 ps) and the run tracker's victim push and entry writes, whose
write enables came out of the loop's decisions (-105 ps, 1,410 endpoints).
Commit b402efb keeps the staged-beat count as a register loaded with one of
two values made a cycle ahead, and lets a victim push wait a cycle in a
register captured without an enable, which the precompute stage matches as
the newest entry of its queue. This run placed that commit in
``build/flow/lead`` on 8 threads.

.. image:: 008_victim_push.png
   :width: 600

Timing at detailed placement, slow corner, ideal clocks, real SDC, 5% OCV,
27 ps uncertainty::

  worst setup slack -114.1 ps, total -818.7 ps; worst hold slack -3.4 ps

.. list-table::
   :header-rows: 1

   * - unit
     - run 007 failing, worst (ps)
     - run 008 failing, worst (ps)
   * - ``vrx_run_tracker``
     - 1,410, -105.5
     - 46, -18.6
   * - ``vrx_ingress``
     - 7, -103.3
     - 0
   * - ``vrx_desc_fetch``
     - 7, -15.5
     - 31, -114.1
   * - ``vrx_scatter``
     - 1, -22.7
     - 0

Both loops are closed, and the total falls from -56.3 ns to -0.8 ns. The worst
path is now the descriptor fetch's lane checks, which read the 512-bit
completion port register at the north edge (a flop output with a 120 ps
slew) through a 32-bit zero test of each descriptor's length into
``fetched_valid``. The next commit makes those checks in the match cycle for
both wrap counters and keeps only a select for the lookup.

Synthesis gave 70,226 cells (10.6% SLVT). Not checked here: hold after a
clock tree, routing and IR drop.
