034: useful skew on the tag compare and clock nets kept in the round
=====================================================================

Run 034 takes run 033's database after the tree (RTL of de30cf8; the
tree script changed since only in a comment) through the global route of
commit 0c8db8f, with ``scan_en`` released for its hold repair, and the
round of commit 1f10591, at 12 threads.

Run 033's sign-off
------------------

Before this run, ``signoff run --only slack,electrical,clocks`` judged run
033's final database:

.. list-table::
   :header-rows: 1

   * - check
     - run 033
   * - setup, func, SS
     - -48.5 ps, ``dmar_cpl_tag[6]`` into ``tag_equal[17]``; 33 endpoints,
       TNS -0.88 ns
   * - hold, func, FF
     - -20.3 ps, ``skid_data[501]`` into ``dmaw_data[501]``; 90 endpoints
   * - hold, func, TT
     - -4.3 ps; 15 endpoints
   * - hold, shift, FF
     - -20.3 ps (the same path); 173 endpoints, none from ``scan_en`` among
       the worst ten
   * - slew, SS, both modes
     - 13 pins over 320 ps, worst 373 ps
   * - clocks
     - passed

``checks/clock_tree.tcl`` on that database with the sign-off's extraction
read 350.1 ps of insertion at SS (``u_ingress.port_data[353]``), 0.1 ps over
the limit, and 50.9 ps of skew.

Two causes were read off run 033's databases:

- The tag compare registers (``u_desc_fetch.tag_equal``) are clocked 53 ps
  before the mean arrival that the port budget counts from (272 ps against
  325 ps at SS), with 97 ps or more on their outgoing paths.
- The round's hold repair read +8.0 ps, and the hold misses came after it:
  250 clock nets were routed again as landing nets. The worst capture
  clock ran through ``clk_ports_c8_r2``, whose wire to a port clock gate
  went from 27.0 to 56.5 ps at FF.

Commit 1f10591 puts a chain of BUFx4 (24 ps a level at SS) ahead of the
tag registers that miss setup, and keeps the clock nets' wires in the
round. On run 033's routed database the skew took the worst path from
-47.0 to -9.7 ps on the route's extraction, before any hold repair.

Figures by stage
----------------

Flow extraction, worst over the corners loaded. Stages up to the tree are
run 033's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps; TNS ns)
     - hold (ps)
     - other
   * - global route
     - -20.8; -0.20
     - 0.0 with ``scan_en`` held; -65.1 at SE pins with it released, which
       the repair left (RSZ-0066)
     - no overflow
   * - detailed route (50 minutes)
     - -40.8; -0.65
     - -17.6
     - 0 violations, 79 slew misses
   * - round, after the skew
     - -8.0; -0.02
     - --
     - 26 skew buffers on 11 leaf nets
   * - after the round
     - -131.5; -0.72
     - -2.7
     - 62 slew misses, 0 routing violations, 28,351 um2

The round inserted 65 slew buffers on 74 nets and 6 hold buffers, and its
hold repair ended at +1.9 ps (RSZ-0064), from -63.7 ps at SE pins. It kept
the wires of 250 clock nets, gave 1,925 nets new guides and routed 6,151
landing nets again. The route took 43.4 minutes in one try, with no stop.

Hold after the round is -2.7 ps, against run 033's -20.3 ps. Setup lost
123 ps, at the window SRAMs' write data of slots 2 and 3. On the worst
path, ``place20393`` (BUFx2) drives 50.4 fF into ``_124751_`` (428 ps).
After the detailed route that net ran 98.8 um on M6 and 13.2 um on M7.
After the round, routed again as a landing net, it ran 320 um on M2 to M6,
160.8 um of it on M3: the round's global route, with every kept wire as a
blockage, found no room on M6 beside the SRAMs. Of the 6,475 landing nets
on run 034's routed database, 537 span more than 20 um (half perimeter of
their cells), 185 more than 50 um and 30 more than 100 um; ``net20393`` is
one of the 185. Long landing nets need to keep their wires, or their
layers, in the next round, at the risk of a DRT-1231 stop that
``route_keeping_wires`` takes up.

.. image:: 034_tag_skew.png
   :width: 450

Sign-off
--------

``make signoff-revision VARIANT=base SIGNOFF_FLOW=0 RECORD=1 THREADS=12``
on run 034's final database. The figures below were read from its log
before the run ended; the checks still running then (clocks, sdc,
constrained, exceptions, goals, faults, record) and the verdict are not
in this record.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -131.5 ps, ``g_slot[2].high_select[3]`` into the window SRAM's
       ``wd_in[55]``; 13 endpoints, TNS -0.72 ns
   * - hold, func, FF
     - -2.7 ps, ``write_data[24]`` into ``other_op[28]``; 1 endpoint
   * - hold, shift, FF
     - -13.2 ps from ``scan_en`` into ``u_writeback.u_request.entry[15]``
       SE; 61 endpoints, TNS -0.24 ns
   * - slew
     - 62 pins over 320 ps at SS, 39 at TT and FF, worst 927 ps at
       ``_123511_/A2``
   * - passed
     - lock, design, size, structure, bench, coverage, equiv, placement,
       crossings, lvs, gatesim, rtl, mutants, grid, drc, power, parasitics,
       corners, ir, macros, routing
