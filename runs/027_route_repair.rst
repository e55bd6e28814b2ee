027: setup repair at global route, routed and through the round
================================================================

Run 027 builds the base from synthesis to GDS with the RTL and stages of
commit 68f8994 at 8 threads: run 026's changes, the port and held
completion tags compared apart, the used descriptor address summed beside
the forward's compare, and a setup repair on the global route's estimates.
It was not judged by sign-off; the figures are the flow's own extraction at
SS.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 021
     - run 027
   * - synthesis (cells)
     - 107,769
     - 109,133
   * - clock tree, placement estimates (ps, TNS ns)
     - -41.4, -1.4
     - -54.0, -1.0
   * - global route before its setup repair (ps, TNS ns)
     - -127.3, -45.1
     - -91.3, -14.8 (846 endpoints)
   * - global route after it (ps, TNS ns)
     - --
     - -39.7, -0.52 (63 endpoints)
   * - detailed route (ps, TNS ns; hold)
     - -120.5, -20.4; -7.6
     - -37.4, -0.49; -28.2
   * - after the repair round (ps, TNS ns; hold)
     - -73.4, -7.8; -4.6 (sign-off, SS)
     - -104.3, -2.1; -0.6
   * - area (um2)
     - 28,042
     - 28,229 at global route (60%)
   * - routing violations
     - 0
     - 0 after detailed route and after the round

At global route the remaining groups were the window SRAMs' address from
the command head (-39.7 ps, 22 endpoints), the ring SRAM's data (-22.8 ps)
and the completion tag compare from its port (-16.9 ps, 11 endpoints); the
tag compare's registers are clocked 299 to 309 ps, near the port registers'
mean. The detailed route kept setup (-37.4 ps) but left hold at -28.2 ps
and 113 slew misses for the round. The round, which repairs and then routes
every net again (2,744 nets with new guides), mended hold and slew but took
setup to -104.3 ps: as in run 025, rerouting every net costs the worst
paths more than the repair gains.

Stage times: synthesis 7 minutes, floorplan, grid and scan 3, global
placement 10, detailed placement 5, clock tree 34, global route with its
setup repair 43, detailed route 60 (peak 21 GB), round 80, final 7.

What was not run
----------------

Sign-off, the clock check and the ECO on this database. The round's
alternative that keeps the other nets' wires (run 028) is not in the flow
yet; it is the next step, so that hold and slew are repaired without
rerouting the worst paths.

.. image:: 027_route_repair.png
   :width: 450
