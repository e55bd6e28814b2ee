026: completion tag compared a cycle ahead, judged at global route
==================================================================

Run 026 takes the two worst setup paths of run 021 into the RTL and judges
the result at global route: the RTL and stages of commit a7b9e2c, all
stages from synthesis at 8 threads.

Cause
-----

Run 021's sign-off extraction at SS has 369 failing endpoints in twenty
groups. The two worst:

.. code-block:: text

   -73.4  12  u_desc_fetch.g_slot.low_select   completion_tag -> 24-entry compare -> field select -> slot select
   -68.5 115  u_run_tracker.slot_deadline      pkt_queue -> entry lookup -> tick + wait -> park deadline

In the first, the tag compare takes 285 ps from the port register and the
wire to the slot selects beside the far window SRAMs about 330 ps. In the
second, a 16-bit ripple sum (about 480 ps of MAJ cells) follows the queue
lookup.

Changes
-------

- ``vrx_desc_fetch``: each entry's tag is compared in the cycle before the
  lookup, on the value that the port register takes (the port's tag when
  ready, else the held one), into one register for each entry. Only entries valid
  in that cycle compare, so a read issued one cycle before a completion
  arrives cannot match it. A real completion always comes later, since the
  request leaves its port register the cycle after issue. Such a completion
  is dropped and counted, where before it would have matched; the bench
  does not make one.
- ``vrx_run_tracker``: the direct park's deadline is summed for every cache
  entry beside the queue lookup, and the lookup only selects a sum.
- Flow: setup is repaired 30 ps past zero after the tree, since run 021's
  worst path read -41.4 ps there and -73.4 ps after its round; the round
  repairs hold to 8 ps, since sign-off read run 021's ingress port
  registers 5 ps worse at SS than the flow did.

The bench passed 16 of 16 with the same figures (38.18 small packets per
100 cycles, 100 write beats), coverage and the mutants check as before
(survivors 2, 3 and 9).

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 021
     - run 026
   * - synthesis (cells)
     - 107,769
     - 107,913
   * - clock tree, placement estimates (ps, TNS ns)
     - -41.4, -1.4
     - -50.7, -2.5
   * - global route, its estimates (ps, TNS ns)
     - -127.3, -45.1
     - -88.6, -18.5
   * - failing endpoints at global route
     - 1,958
     - 984
   * - area at global route (um2)
     - 28,007
     - 28,068

The slot selects and park deadlines left the list of failing groups. The
new worst paths at global route, from the route's estimates:

.. code-block:: text

   -88.6    5  u_scatter.u_port.dmaw_addr      25-bit increment as a chain of 13 OR3x1
   -77.8   91  u_run_tracker.command_last      s_limit -> position compare -> forward -> base + position
   -75.1   43  u_run_tracker.u_ring.u_macro    ring push data into the ring SRAM
   -72.3   43  u_staging.g_lane.u_sram.u_macro
   -33.5   24  u_desc_fetch.tag_equal          (tree stage) dmar_cpl_tag -> select -> compare

The tag compare now sits behind the completion inputs' 489 ps budget, and
the select ahead of it costs 135 ps. The tree's placement estimates read
159 failing endpoints where the global route reads 984, and no stage
repairs setup on the route's estimates.

Setup repair at global route, a trial
-------------------------------------

On a copy of run 026's global route database in a session of its own,
``repair_timing -setup`` with the incremental global route open took the
total from -18.5 to -9.0 ns in 840 moves and 23 minutes, with the worst
path (``command_last``) at -56.3 ps, then stopped on:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (241, 176) usage=65535 limit=3300

Run 027 takes the remaining fixes: the two tags compared apart, the used
descriptor address summed beside the compare, and a setup repair at global
route with the changed nets routed again only after it, as the stock flow
does. Run 026 was not routed in detail.

.. image:: 026_tag_ahead.png
   :width: 450
