033: the present RTL through the flow to GDS, not signed off
=============================================================

Run 033 takes the RTL of commit de30cf8 (the per-slot sweep counters of
commit 15fe681 and the mends of review rows G1 to G3) through the flow of
commit b13f265 (shift mode timing ``scan_en``, review row G4) at 12
threads, from synthesis on a new machine. Its round was to use commit
f70c03e, whose only change to the stages before it is the hold repair at
global route with ``scan_en`` released (see below).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage (placement or route estimates, SS)
     - run 027 (RTL of 68f8994)
     - run 032 (RTL of 15fe681)
     - run 033
   * - synthesis, cells
     - 109,133
     - 109,413
     - 108,208
   * - detailed placement, setup (ps; TNS ns)
     - -3.2
     - -8.2; -0.12
     - -4.5; -0.03
   * - after the tree, setup (ps; TNS ns), hold
     - -54.0; -1.0
     - -44.4; -2.83, +7.6
     - -36.8; -1.05, +10.0
   * - global route, setup (ps; TNS ns), hold
     - -39.7; -0.52
     - --
     - -20.8; -0.31, 0.0
   * - global route overflow
     - 0
     - --
     - 0

The worst path after the tree runs from ``dmar_cpl_tag`` into the tag
compare (``tag_equal``), as in run 029's sign-off; at global route from the
command queue's read pointer into the window SRAMs' address
(``g_slot[2].high_pending``, ``u_window``). Stage times at 12 threads:
synthesis 8 minutes, floorplan 3, global placement 20 and detailed
placement 6 (both partly on 7 cores while other jobs ran), clock tree 34,
global route 53, detailed route over an hour.

scan_en in the shift mode
-------------------------

The shift pass that commit 6853d57 added at global route read the shift
SDC over the function SDC, whose case analysis on ``scan_en`` stays in
force, so it timed no path from ``scan_en`` (worst hold 0.0 ps). Read
again with ``scan_en`` released, the global route database shows 51 SE pins
short of hold, by up to 65.1 ps (TNS -1.06 ns), each a load wired straight
to the pin whose clock arrives after the mean arrival that the budget
counts from:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_writeback.skid_vector[3]$_DFF_P_
     258.3   reference register clock (mean arrival)
     269.8   data arrival time (input 0, pin wire 11.6)
     -65.1   slack (VIOLATED)

Commit f70c03e releases ``scan_en`` for the hold repair at global route
and in the round, since hold does not depend on the period and both modes
count inputs from the same mean arrival. Setup from ``scan_en`` has over
5.6 ns to spare at SS (``checks/scan_enable.tcl`` on placement estimates,
which overstate clock wires, so its hold figures there are not used).

Route and round
---------------

The detailed route ended with 0 violations (20,767, 3,477, 2,309 ... 2, 0
by pass). The round of commit f70c03e repaired slew and hold with
``scan_en`` released (63 slew buffers on 72 nets, 626 hold buffers), gave
1,948 nets new guides and routed 6,408 landing nets again, then fill and
GDS followed. Flow extraction, worst over the corners loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - detailed route
     - after the round
   * - setup (ps; TNS ns)
     - -41.1; -0.70
     - -49.5; -0.91
   * - hold (ps; TNS ns)
     - -20.2
     - -20.3; -0.66
   * - slew misses
     - 111
     - 13
   * - routing violations
     - 0
     - 0
   * - area (um2)
     - --
     - 28,349

The worst setup path after the round runs from ``dmar_cpl_tag`` into the
tag compare. Hold repair in the round left misses (the flow's report names
``u_scatter.u_port.skid_data`` among them); they were not read further.

Not run
-------

The sign-off of this layout, the project's checks on its final database,
and the ECO revision on it. The flow's hold figure mixes corners and is not
the sign-off's.

