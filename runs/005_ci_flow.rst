005: the CI script end to end
=============================

Runs 004 and 005 are one call of ``bash .ci/run`` with an empty HOME and
``CI=true``, as CI starts it. Its flow step placed commit 012f3ca (run 004),
and its floorplan check built commit 093424f anew (run 005). It showed that
the script passes and how long it takes, and these are the first runs with
``scan_en`` held low in function mode.

.. image:: 005_ci_flow.png
   :width: 600

The script
----------

The script ended with::

  ci: place passed in 1022 s
  ci: bench passed in 0 s
  ci: early passed in 93 s
  ci: check-floorplan passed in 1009 s
  ci: 4 passed, 0 failed

The bench runs beside synthesis and had finished when the flow did. Both the
RTL and the function-mode SDC changed while the flow ran, so ``make
check-floorplan`` found new inputs and ran the flow again, which is why the
whole script took 35 minutes. With no change in between, the floorplan check
reuses the placed database and takes about 90 s, which puts CI at about 21
minutes: 17 for the flow, 1.5 for the early run and 1.5 for the check with its
two bad cases.

Function mode with scan_en held low
-----------------------------------

The function-mode SDC now holds ``scan_en`` at 0 by case analysis, since the
tile's test controller keeps it low outside scan test. Runs 001 to 003 timed
it as a port with a 355 ps budget, which left the SE pins of the scatter and
the writeback as much as 43 ps short before the clock tree. With the pin held,
those endpoints are timed in shift mode only. The flow reads the same SDC, so
the shift paths get no hold repair in function mode. The clock tree stage has
to repair them with the shift SDC.

Timing
------

The run tracker's loop was restructured between runs 003 and 005. At detailed
placement, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - 003
     - cf9050b
     - -424.9
     - -1,013,614
     - 3,980
   * - 004
     - 012f3ca
     - -204.2
     - -50,698
     - --
   * - 005
     - 093424f
     - -119.1
     - -2,399
     - 195

Of the 195 endpoints, 160 are in the run tracker and 24 in the descriptor
fetch, whose worst path (-119 ps) runs from ``completion_tag`` to
``fetched_available``. The staging write enable (-25 ps) and the ingress write
pointer (-25 ps) are the only others. The failing endpoints of run 004 were not
counted.

The outline stayed at 257.04 x 183.60 um. The placed block holds 77,993 cells
(5.0% SLVT) at 43.8% utilization, with 13,924 scan flops.
