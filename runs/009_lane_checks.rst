009: descriptor fetch lane checks in the match cycle
====================================================

Commit e774201 registers the descriptor fetch's lane checks (availability for
either wrap counter, the faulty-descriptor test with its 32-bit zero test of
the length, the saturation test) in the match cycle, so the lookup only
selects. This run placed it in ``build/flow/lead`` on 8 threads.

.. image:: 009_lane_checks.png
   :width: 600

Timing at detailed placement, slow corner, ideal clocks::

  worst setup slack -119.9 ps, total -23520.6 ps; worst hold slack -4.8 ps

The descriptor fetch has no failing endpoint any more (31 in run 008, worst
-114 ps). The run tracker, which met within 19 ps in run 008, now has 653
failing endpoints, worst -120 ps at its refill queue (the 60-bit read address
sum into ``refill_entry``), then its entry writes (-55 ps) and command
capture (-52 ps). Its logic did not change between the two runs; only its
placement did, so about 100 ps of its slack moves from one placement to the
next. The next round pipelines the refill address sum and places the run
tracker as one cluster, as the plan asks for the loop, rather than taking
another RTL change on chance.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 009
   * - WNS (ps)
     - -114.1
     - -119.9
   * - TNS (ps)
     - -819
     - -23,521
   * - failing endpoints
     - 77
     - 653
