024: useful skew on the failing registers, at global route
==========================================================

Run 024 tries useful skew on run 021's global route database (stages of
commit dd2589c, RTL of 4eb2b1a), with ``runs/scripts/024_useful_skew.tcl``
on 4 threads and the route's own estimates. It asks whether the setup
misses that run 021's round left (-73.4 ps after routing) can be taken by
clocking the capturing registers later, since most of them drive paths
with hundreds of picoseconds to spare.

Method
------

On run 021's routed database with the sign-off run's extraction, 369
endpoints fail setup at SS. Of the capturing registers, the park deadlines
(115 endpoints, -68.5 ps) have at least 489 ps on their own outgoing
paths, the cut flags (65, -20.1 ps) 119.7 ps, the ring pushes and command
flags 86 ps or more, and all of them at least 25 ps of hold. The slot
selects of the descriptor fetch (12, -73.4 ps) are the exception: their
outgoing paths into the window SRAMs fail too (-44.8 ps), and 34
endpoints are SRAM inputs.

The script delays each failing register endpoint by its miss plus 25 ps,
in steps of one BUFx4 (about 24 ps at SS), within its outgoing slack less
15 ps and 10 ps under the tree's 350 ps insertion limit. One chain of
buffers per leaf net drives the registers of each level; the buffers are
legalized and routed incrementally, then hold is repaired as the global
route stage does.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 021 global route
     - with skew
     - with skew, after hold repair
   * - setup (ps, TNS ns)
     - -127.3, -45.1
     - -127.3, -27.2
     - -127.3, -27.2
   * - hold (ps, TNS ns)
     - -0.4
     - -36.0, -1.9
     - -0.2
   * - cells added
     - --
     - 187 delay buffers on 166 leaf nets
     - 366 hold buffers more

Of 1,958 endpoints failing at global route, 957 registers took a delay (862
one buffer, 95 two) and 1,001 were left out: SRAM inputs, or registers
without room under the insertion limit or in their own outgoing paths.
Skew takes 40% off the total negative slack but nothing off the worst
path, which runs from the completion tag into a slot select
(``g_slot[3].low_select[0]``) through an AO32x1 that drives 5.4 fF in
164 ps: the slot selects and the window SRAMs' write data behind them have
no slack on either side. Those paths need their logic moved, not their
clocks.

Skew is not taken into the flow: it leaves the worst paths as they were,
costs 553 cells, and its effect on the clock checks (insertion, port
register skew and clock slew) and on hold at SS has not been seen on a
routed database. The picture shows the database after the hold repair.

.. image:: 024_useful_skew.png
   :width: 450
