028: a repair round that keeps the other nets' wires
=====================================================

Run 028 asks why a route with the wires of unchanged nets kept stops on
DRT-1231 (a pin without access point), and whether it routes once the nets
named in the stop lose their wires. It repeats run 025's hold-only repair on
run 021's repaired database (RTL of 4eb2b1a, stages of dd2589c) with
``runs/scripts/028_keep_retry.tcl`` and the procedure ``route_keeping_wires``
of ``flow/routing.tcl``, at 4 threads.

Cause
-----

The five stops seen so far (run 021's round on ``slot_length[2][7]/SE``,
``stage_write_data[89]/SI`` and ``skid_data[396]/SE``; run 025 on
``command[0][306]/SI`` and ``stage_write_data[302]/D``) have one pattern.
The pin is an SDFHx1 SI, SE or D pin with an M2 shape. The kept wire ends on
that shape, not at the pin's stored access point, and a gcell line (every
570 dbu) lies between the wire's end and the access point or under the end
itself. For ``stage_write_data[302]/D`` the wire ends at x = 60,990 dbu,
gcell line 107, and the access point lies at 61,101. A router worker whose
edge is that line finds the pin through the wire but no access point in its
box, and stops. No new or moved cell stands within 3 um of that pin, so any
route with kept wires can meet such a stop, repaired or not.

``runs/scripts/028_landing_census.tcl`` lists those landings. On the
database with new guides it counted 6,457 nets (21,414 landings, mostly
SDFHx1 SE pins), both stopping nets of this database among them, out of
127,070 nets.

Tries
-----

The repair matches run 025's: 8 slew buffers, 385 hold buffers for 916
endpoints at an 8 ps margin, 886 cells legalized and 1,774 nets with new
guides. The first session's pass 0 left 1,666 violations, exactly as run
025's, and was stopped by hand 54 minutes in, before it could reach run 025's
stop, which came in pass 3 on net ``_033614_``. A second session started
from the saved guided database, took the wires of ``_033614_`` too (what
``route_keeping_wires`` does after a stop) and routed:

.. code-block:: text

   violations by pass: 1,636, 119, 80, 1, ... 0 at pass 20
   76.0 minutes (pin access 24.0, passes 50.8), peak 22.6 GB, 0 markers, no DRT-1231

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, ps)
     - run 021 round
     - placed, old wires
     - routed, wires kept
   * - setup SS (TNS ns)
     - -73.4 (-7.8)
     - -73.4
     - -75.3 (-7.7)
   * - hold SS
     - +0.6
     - --
     - +9.5
   * - hold FF
     - +0.1
     - +8.0
     - +1.7
   * - router CPU time, pin access and passes
     - --
     - --
     - 4 h 41 min (run 025, every net rerouted: 9 h 29 min)

Kept wires cost setup 1.9 ps, where routing every net again cost run
025's timing ECO 46 ps. Hold lost 6.3 ps of its margin at FF on the
repaired nets' new wires.

What was not run
----------------

The catch and retry inside one session has not met a real stop: the first
session was ended before it, and the second did not stop. The parsing of
the stop's pin names was checked on the logs of run 021's round and run
025. Only this hold-only case was routed, not a setup repair or a round of
2,600 to 8,000 changed nets. Giving all 6,457 landing nets new wires ahead
of the route has not been tried. Sign-off, fill and GDS were not run on the
result. The flow's rounds still route every net again.
