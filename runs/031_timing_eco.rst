031: the timing ECO stage on run 029
====================================

Run 031 runs the timing ECO stage (``flow/timing_eco.tcl`` of commit
eec7471) on run 029's repaired database at 8 threads: slew, hold to 8 ps
and slew again on the routed parasitics over placement estimates, no setup
repair, then the route with kept wires as in run 029's round. Fill and GDS
followed; it was not judged by sign-off. The figures are the flow's own
extraction.

.. code-block:: text

   repair: 12 slew buffers (20 nets), 91 hold buffers (174 endpoints), 8 slew nets
   404 nets with new guides, 5,581 landing nets routed again
   route: one try, no DRT-1231; violations by pass 15,950, 1,123, 417, 2, 0
   53.9 minutes, peak 25.1 GB; stage 70 minutes; final stage 5 minutes

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - run 029
     - run 031
   * - setup at SS (ps; TNS ns)
     - -47.9; -1.36
     - -61.1; -1.75
   * - hold (ps)
     - -2.1 (FF)
     - +3.4
   * - slew misses (Liberty limits, flow)
     - 19
     - 17
   * - design area (um2)
     - 28,323
     - 28,338

Hold is met, but setup lost 13.2 ps on the same path as in run 029, from
the sweep count into a window SRAM's write data (its long wires and hold
buffers read 4 to 14 ps slower each after the route), and the slew misses
stay. Twelve of them lie on one net, ``net37499`` (driver ``wire37498``,
BUFx16f, 13 loads, 42 fF, 6.9 kOhm of wire in 129 segments), whose loads
see 390 to 395 ps at every corner: the wire's resistance, not the driver.
``repair_design`` on the routed parasitics leaves it, both in run 029's
round and here.

Not taken in: the stage is off by default again (``TIMING_ECO=0``), since
it costs 70 minutes and setup for a hold miss of 2.1 ps. The sweep path
itself goes with commit 15fe681 (each window SRAM counts the sweep itself),
which has not yet been placed and routed.

.. image:: 031_timing_eco.png
   :width: 450
