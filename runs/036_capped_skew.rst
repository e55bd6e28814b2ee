036: port skew capped, slew drivers upsized, round routed without track reductions
===================================================================================

Run 036 takes the present RTL (commit de30cf8) through the flow of commit
88c08b0 at 12 threads, from synthesis on a new machine. The stages up to
the detailed route are those of runs 034 and 035 and gave their figures
to the tenth of a ps (detailed route: setup -40.8 ps, hold -17.6 ps, 79
slew misses, no marker). The round differs from run 035's in three ways:

- the useful skew on the tag compare registers stops at the port limit
  (44.4 ps after the mean arrival at SS) and at the 350 ps insertion
  limit, each less 6 ps;
- drivers of nets over the slew limit are upsized in place before
  repair_design, so that fewer long nets are split by new buffers;
- the round's global route runs without the track reductions.

Round
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - useful skew
     - mean arrival 298.5 ps at SS; 17 registers one level (24 ps), 6 left
       out with no room under the limits; 7 buffers on 7 leaf nets
   * - slew drivers
     - 23 drivers upsized on 26 nets, 20 of them to 32 ps of slew slack
       (mostly BUFx2 to BUFx3 or BUFx4); 3 with no larger cell
   * - after skew and upsizing
     - setup -35.3 ps (TNS -0.42 ns), placement estimates on changed nets
   * - slew repair
     - 54 violations, 44 buffers on 54 nets (run 035: 65 on 74)
   * - hold repair
     - 974 endpoints, 681 hold buffers
   * - route
     - 1,830 nets with new guides, 5,978 landing nets routed again, 250
       clock nets and 178 long nets kept; one try of 36.0 minutes, no
       marker
   * - after the round (flow extraction)
     - setup -40.8 ps (TNS -0.54 ns), hold -1.5 ps (the same with
       ``scan_en`` released), 32 slew misses, 28,342 um2

Setup into the window SRAMs' write data, which cost run 035 103 ps, no
longer leads. The worst paths run from ``dmar_cpl_tag[6]`` into the tag
compare registers that the cap left out or gave one level:
``tag_equal[16]`` -40.8 ps, ``[22]`` -40.7 ps, ``[21]`` -39.4 ps,
``[15]`` -37.6 ps, ``[23]`` -36.4 ps. Registers ``[15]``, ``[16]`` and
``[20]`` are clocked 299 to 302 ps (mid) and 321 to 323 ps (late), with
less than one 24 ps level of room under the insertion limit.

Threshold-swap stage
--------------------

``flow/threshold_swap.tcl`` (``TIMING_ECO=swap``) swaps LVT cells on
failing setup paths and LVT drivers of slew misses to their SLVT twins on
the round's extraction, and checks that every change is a swap in place
with the same pin shapes, so no wire moves. On the tree's database with
placement estimates it swapped 159 cells and took the failing endpoints
from 195 to 35 (TNS -0.97 to -0.28 ns), worst unchanged. On run 036's
routed database ``repair_timing`` crashed at its first swap (SIGSEGV in
``grt::GlobalRouter::addDirtyNet``, from ``dbInst::swapMaster``), with or
without a legalization first. With an incremental global route opened
before it (and never ended), a trial on the same database, not saved,
swapped 28 cells for setup and 3 slew drivers: slew misses 32 to 24,
setup -39.2 ps as before (TNS -0.51 ns), hold -1.5 ps, by the flow's
extraction re-read after the swaps. The stage is off by default, since
it has not been through sign-off; run 036's final database is the
round's.

Sign-off
--------

``make signoff-revision VARIANT=base SIGNOFF_FLOW=0 RECORD=1 THREADS=12``
on run 036's final database, at commit 88c08b0, in 6,223 s. Verdict:
SIGNOFF FAIL, on the clocks check, whose one failed item is the pending
row ``vrx:clocks`` that run 035's port skew had needed: nothing under it
fails any more, and the row is removed after this run. Every other
clocks item passed, port register skew among them. Open: slack,
electrical, goals (64-byte packets 38.18 per 100 cycles).

.. list-table::
   :header-rows: 1

   * - check
     - run 036
     - run 035
   * - setup, func, SS
     - -38.7 ps, ``dmar_cpl_tag[6]`` into ``tag_equal[16]``; 25
       endpoints, TNS -0.50 ns
     - -110.8 ps; 7 endpoints
   * - hold, func and shift, FF
     - -1.5 ps, ``stage_write_data[185]`` into a staging SRAM's
       ``wdata_in[57]``; 5 endpoints, TNS -3.6 ps
     - -4.1 ps; 3 endpoints
   * - slew over 320 ps, both modes
     - 8 pins at SS (worst ``wire37603/A`` 339.4 ps), 11 at TT, 24 at FF
       (worst ``_167959_/B`` 350.6 ps)
     - 41 at SS (worst 596 ps), 31 at TT and FF
   * - clocks
     - port register skew and clock slew passed; failed only on the stale
       pending row
     - failed: port register skew 71.0 ps at SS
   * - passed
     - lock, design, size, structure, bench, coverage, equiv, placement,
       crossings, lvs, gatesim, rtl, grid, drc, mutants, parasitics,
       corners, power, macros, ir, routing, exceptions, constrained, sdc
     - the same

.. image:: 036_capped_skew.png
   :width: 450
