035: long landing nets kept and scan_en's hold repaired in the round
====================================================================

Run 035 takes the present RTL (commit de30cf8) through the flow of commit
e5fb6ff at 12 threads, from synthesis on a new machine. The stages before
the round are those of run 034 and gave its figures to the tenth of a ps.
The round differs from run 034's in two ways:

- landing nets whose pins span more than 50 um keep their wires, as clock
  nets already did;
- the hold repair, which releases ``scan_en``, does not see setup from
  ``scan_en`` at the function clock, and repairs its paths as if it came
  20 ps early.

Figures by stage
----------------

Flow extraction, worst over the corners loaded; placement and route
estimates before the detailed route.

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup (ps; TNS ns)
     - hold (ps)
     - other
   * - synthesis (6)
     - --
     - --
     - 108,208 cells
   * - detailed placement (27 with floorplan)
     - -4.5; -0.03
     - --
     - --
   * - clock tree (29)
     - -36.8; -1.05
     - +10.0
     - --
   * - global route (54)
     - -20.8; -0.20
     - 0.0; -65.1 at SE pins with ``scan_en`` released (RSZ-0066)
     - no overflow
   * - detailed route (53)
     - -40.8; -0.65
     - -17.6
     - 0 violations, 79 slew misses
   * - round, after the skew
     - -8.0; -0.02
     - --
     - 26 skew buffers on 11 leaf nets
   * - after the round (65)
     - -110.8; -0.39
     - -4.1, the same with ``scan_en`` released
     - 41 slew misses, 0 routing violations, 28,351 um2

scan_en
-------

Released at the function clock, the ``scan_en`` tree misses setup by up
to 2.2 ns (-2,170.4 ps into ``u_desc_fetch.completion_data[476]`` SE on
the global route's estimates), since it is timed from a 355 ps input
budget through 2.5 ns of buffers. The hold repair keeps setup, so it left
the SE pins wired straight to the port at -65.1 ps (the worst
``u_writeback.skid_vector[3]``, 11.6 ps of wire against a capture clock
59 ps after the mean arrival). The shift mode, which owns that setup,
has 5.6 ns to spare. With setup from ``scan_en`` out of its view and
20 ps of early arrival, the round's repair found 989 endpoints short of
its margin (-83.7 ps) and met it with 717 hold buffers (+8.0 ps). After
the round's route, hold with ``scan_en`` released reads -4.1 ps, the
function mode's own worst.

The global route stage has the same blind spot; its repair is left as it
is in this run, since changing it reroutes the block.

Route and round
---------------

The round repaired slew with 65 buffers on 74 nets, kept the wires of
250 clock nets and 178 landing nets over 50 um, gave 1,919 nets new
guides and routed 5,978 landing nets again, in one try of 40.5 minutes
with no stop.

Setup lost 103 ps in the round, at the same place as in run 034: the
window SRAMs' write data (the four worst paths, -110.8 to -71.6 ps, end
in slots 2 and 3, the next in slot 0 at -32.0 ps). The
long nets kept their wires: the 2,375 nets routed in both databases grew
by 2.4 mm in all, 6 of them by more than 50 um. The loss comes from the
slew repair's buffers on those same long nets. ``net20371`` (BUFx2
``place20371`` into ``_124733_``, the worst path) spanned 99.8 um and ran
196.2 um after the detailed route. The slew repair split it with
``wire38319``; the round routed the two new pieces at 186.7 um (24.3 um
span) and 246.4 um (75.6 um span), 433 um in all, and the path gained
two long wire delays (179.4 and 230.6 ps at SS). Six of the round's 977
new nets are routed over three times their span and over 50 um, all
behind slew buffers of this kind (up to 311 um for a 90.7 um span).

.. code-block:: text

   Startpoint: u_desc_fetch.g_slot[2].high_select[3]$_DFFE_PN_
   Endpoint: u_desc_fetch.g_slot[2].u_window.u_macro (wd_in[63])
     744.8 v place20371/Y (BUFx2_ASAP7_75t_L)
     924.2 v wire38319/Y (BUFx12_ASAP7_75t_L)      179.4
    1154.8 v _124733_/Y (OA211x2_ASAP7_75t_SL)     230.6
    1209.6   data arrival time
    -110.8   slack (VIOLATED)

The round's global route adds to it. On the round's database, with the
5,408 nets that the round routed (new nets and nets whose length changed,
clock nets left out) stripped of their wires and the others kept, a global
route with the detailed route's track reductions gave 83.9 mm of guides
for the 5,077 nets that have any, 124 of them over three times their span
and 50 um, the longest 279.9 um (``net38336``, span 112.2 um). Without
the reductions, which the kept wires already impose, it gave 77.4 mm, 93
such nets and 176.1 um at the longest, with no overflow either way
(``runs/scripts/035_net_lengths.py``, ``035_round_nets.py`` and
``035_round_guides.tcl``).

Next: mend the slew of the long nets into the window SRAMs without new
nets (a larger driver in place), route the round's nets without the
track reductions, and cap the useful skew of port registers at the port
skew limit. Neither has been run through the detailed route.

Sign-off
--------

``make signoff-revision VARIANT=base SIGNOFF_FLOW=0 RECORD=1 THREADS=12``
on run 035's final database, at commit e5fb6ff, in 7,688 s. Verdict:
SIGNOFF FAIL, on the clocks check; slack, electrical and goals open. The
project's own checks after it are not in this record.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - -110.8 ps, ``g_slot[2].high_select[3]`` into the window SRAM's
       ``wd_in[63]``; 7 endpoints, TNS -0.39 ns
   * - hold, func, FF
     - -4.1 ps, ``write_data[24]`` into ``other_op[28]``; 3 endpoints
   * - hold, shift, FF
     - the same 3 function-mode endpoints; no path from ``scan_en`` among
       the worst
   * - slew
     - 41 pins over 320 ps at SS, 31 at TT and FF, worst 596 ps at
       ``_124426_/A2``
   * - ports, SS (``runs/scripts/029_port_slack.tcl`` on the sign-off's
       SS extraction)
     - setup -4.9 ps from ``dmar_cpl_tag`` into ``tag_equal[9]``, outputs
       +81.4 ps at the worst; hold from the inputs +3.2 ps
   * - clocks
     - failed: port register skew 71.0 ps at SS (at most 44.4 ps), 21 of
       1,789 port registers over, and 51.7 ps at TT (11), the worst
       ``tag_equal[18]`` at 372.8 ps against a mean of 301.8 ps: the
       round's useful skew clocks the tag compare registers, which take
       ``dmar_cpl_tag``, up to 72 ps later, and nothing caps it at the
       port limit
   * - goals
     - open: 64-byte packets 38.18 per 100 cycles
   * - passed
     - lock, design, size, structure, bench, coverage, equiv, placement,
       crossings, lvs, gatesim, mutants, rtl, parasitics, corners, drc
       (103 of 513 windows), grid, power, ir, macros, routing,
       exceptions, constrained, sdc

.. image:: 035_kept_long_nets.png
   :width: 450
