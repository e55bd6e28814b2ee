029: the repair round with kept wires, on run 027's route
=========================================================

Run 029 is the new base: run 027's detailed route (RTL of commit 68f8994,
stages to the detailed route of that commit) taken through the round of
commit 14add25, which keeps the wires of unchanged nets, then fill, GDS and
sign-off, all at 8 threads (sign-off at 12). The stages of commits 7b9cdd4
and later to the final database read the same base flow; later commits
changed only comments in ``flow/routing.tcl``.

Round
-----

The round (``flow/eco.tcl``, ``repair_routed``) reads the routed
parasitics over placement estimates, repairs slew, hold to 8 ps and slew
again, legalizes the changed cells only, and gives new guides to the nets
that the repair touched, the nets under a non-default rule and the nets
whose kept M2 wire lands on a pin across a gcell line from the pin's access
point (``landing_nets``, run 028's cause of DRT-1231). Every other net keeps
its wires.

A first session also repaired setup. With placement estimates under the
nets that it changed, the resizer took the worst path from -31.0 to
-54.7 ps (10 buffers, 51 resizes, 32 pin swaps) and was stopped before
routing; the flow's rounds now leave setup alone.

.. code-block:: text

   repair: 56 slew buffers (64 nets), 586 hold buffers (1,076 endpoints), 8 slew nets
   legalized 1,196 cells; 2,324 nets with new guides, 6,577 landing nets routed again
   route: one try, no DRT-1231; violations by pass 19,454, 1,255, 550, 12, 1, 1, 0
   57.4 minutes (pin access about 12), peak 24.6 GB; round 74 minutes in all

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, SS setup)
     - run 027, detailed route
     - run 027, round routing every net
     - run 029, round with kept wires
   * - setup (ps; TNS ns)
     - -37.4; -0.49
     - -104.3; -2.1
     - -47.9; -1.36
   * - hold (ps)
     - -28.2
     - -0.6
     - -2.1 (FF, TNS -4.1 ps)
   * - slew misses (Liberty limits)
     - 113
     - --
     - 19
   * - routing violations
     - 0
     - 0
     - 0

Kept wires cost the worst paths 10.5 ps, against 67 ps when every net was
routed again. The worst path now runs from the context sweep's count
(``sweep_count[8]``) to the window SRAMs' write data through three hold
buffers, two of them from this round (hold33264 drives 21 fF): the hold
repair at the SRAM data pins took setup margin that the new wires did not
leave. The tag compare from ``dmar_cpl_tag`` follows.

Final stage: 5 minutes, design area 28,323 um2 (60%).

Sign-off
--------

``make signoff VARIANT=base RECORD=1 THREADS=12`` on the final database
(commit 7b9cdd4 in the run's worktree, whose base flow is 14add25's) gave
SIGNOFF OPEN in about 1 hour 38 minutes and wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - item
     - run 021
     - run 029
   * - setup, SS, function mode
     - -73.4 ps (369 endpoints, TNS -7.8 ns)
     - -47.9 ps (84 of 42,837 endpoints, TNS -1.36 ns)
   * - hold
     - -4.6 ps at SS (9 endpoints)
     - -2.1 ps at FF (5 endpoints), ``port_data[19]`` to ``stage_write_data[19]``
   * - slew over 320 ps
     - 1 pin
     - 19 pins at SS, 12 at TT and FF; worst ``_126289_/A1``, 390.6 ps
   * - 64-byte goal
     - 38.18
     - 38.18 (same RTL and bench)
   * - routing, DRC, LVS, IR drop, equivalence, clocks, sdc, macros, power
     - pass
     - pass (power 158.2 mW)

Project checks of the same run: scan shift, X propagation, SLVT share (6.1%
of 126,845 standard cells) and the check self-test pass; the clock tree
passes at 341.3 ps insertion and 43.6 ps skew at SS (273.3 and 46.8 ps at
TT, 244.2 and 57.4 ps at FF); the outline check fails at 59.71% (review row
F1).

Port paths, read with OpenROAD on the final database and the sign-off's SS
extraction (``runs/scripts/029_port_slack.tcl``):
setup from ``dmar_cpl_tag`` into ``tag_equal`` -34.0 ps, every other input
and every output met (worst output ``dmar_req_addr[35]``, +62.0 ps); hold
from inputs +1.0 ps at SS at ``rx_tdata[377]``. FF was not read so.

The 19 slew pins and the 5 hold endpoints come from the round's own new
wires, which its repair read as placement estimates. A second round on the
routed parasitics (the timing ECO stage, now on by default) follows as run
031.

.. image:: 029_kept_wires.png
   :width: 450
