Runs
====

This table lists the runs of the flow. A run that decided something also has a
record of its own, NNN_name.rst, with a picture of the layout. The commit is
that of the sources that the run read. Runs 001 to 006 ran the flow scripts
before their first commit.

Timing is at the slow corner with the real SDC, 5% OCV and the uncertainty,
estimated from placement (ideal clocks) or from extraction once the block is
routed. From run 014 on, routed timing is the sign-off run's, with setup at
SS and hold at FF. Hold before the clock tree is taken with ideal clocks and no repair.
Area counts standard cells, taps and macros, and cells are the standard cells
with their taps. A dash means that the run did not reach the stage that gives
the figure.

The scripts in ``runs/scripts`` are experiments that the flow does not run,
kept outside the build and CI. Each reads the database of the run that its
name gives, at the commit that the table names for that run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
     - cells
   * - 001
     - c6dee73
     - detailed placement
     - -555.0
     - -1,191,045
     - -4.2
     - --
     - --
     - 20,682
     - 79,216
   * - 002
     - 2e00a02
     - detailed placement
     - -506.7
     - -1,167,936
     - -4.4
     - --
     - --
     - 20,741
     - 79,371
   * - 003
     - cf9050b
     - detailed placement
     - -424.9
     - -1,013,614
     - -4.5
     - --
     - --
     - 20,566
     - 78,112
   * - 004
     - 012f3ca
     - detailed placement
     - -204.2
     - -50,698
     - -4.5
     - --
     - --
     - 20,719
     - 79,405
   * - 005
     - 093424f
     - detailed placement
     - -119.1
     - -2,399
     - -3.0
     - --
     - --
     - 20,651
     - 77,993
   * - 006
     - 1db8aac
     - detailed placement
     - -122.3
     - -6,651
     - -4.4
     - --
     - --
     - 20,710
     - 78,389
   * - 007
     - d1ff4c9
     - detailed placement
     - -105.5
     - -56,350
     - -2.7
     - --
     - --
     - 20,907
     - 79,527
   * - 008
     - b402efb
     - detailed placement
     - -114.1
     - -819
     - -3.4
     - --
     - --
     - 20,902
     - --
   * - 009
     - e774201
     - detailed placement
     - -119.9
     - -23,521
     - -4.8
     - --
     - --
     - 20,862
     - --
   * - 010
     - 61ef582 less its command change
     - detailed placement
     - -52.7
     - -10,317
     - -0.3
     - --
     - --
     - 20,951
     - --
   * - 011
     - 61ef582
     - detailed placement
     - -0.8
     - -1.5
     - -13.0
     - --
     - --
     - 20,943
     - --
   * - 012
     - 1e28902, stages of f42efec
     - global route
     - -76.9
     - -1,790
     - -38.9
     - 0
     - --
     - 22,921
     - 88,790 after the tree
   * - 013
     - the commit of its record
     - clock tree
     - -59.9
     - -848
     - 2.0
     - --
     - --
     - --
     - 85,664
   * - 014
     - 1e28902, stages of 737df94
     - GDS of a trial route
     - -160.9
     - -7,494
     - -82.3
     - 0
     - 3,716 after two router passes
     - 22,907
     - 89,174
   * - 015
     - the commit of its record, placement of run 014
     - clock tree
     - -65.6
     - -1,367
     - 9.2
     - --
     - --
     - --
     - 82,614
   * - 016
     - 1e28902, stages of 737df94, on copies of run 014's databases
     - first router pass on run 014's global route, global route and placement trials
     - --
     - --
     - --
     - 0 (run 014's route), 139 with the M2 reduction at 0.5, 0 at 0.5 with the staging channels open
     - 27,388 after the first pass
     - 22,907
     - 89,174
   * - 017
     - RTL of f35c6d5, stages of 79cf47b
     - clock tree; global route without overflow, its setup repair stopped
     - -29.2 (clock tree)
     - -479
     - 8.9
     - 0
     - --
     - 24,043 placed
     - 100,975 placed
   * - 018
     - RTL of f35c6d5, stages of 24698a7
     - detailed route without violations; repair round stopped in its reroute; final and GDS without it; sign-off
     - -155.5
     - -21,396
     - -25.0
     - 0
     - 58
     - 25,420
     - 103,537 in the final netlist
   * - 019
     - RTL of 0c79adc, stages of 2b42ce7, round of c606b62
     - detailed route, repair round, final and GDS; sign-off
     - -90.0
     - -2,853
     - -0.0
     - 0
     - 0
     - 25,673
     - 107,006 in the final database
   * - 020
     - RTL of 0c79adc, stages of ed9a2e6
     - global route, timing on its estimates; detailed route stopped
     - -116.3
     - -25,083
     - 0.0
     - 0
     - --
     - 25,667
     - --
   * - 021
     - RTL of 4eb2b1a, stages of 98548ef
     - detailed route, sign-off without the round
     - -120.5
     - -20,365
     - -7.6
     - 0
     - 0
     - 28,007
     - --
   * - 021
     - RTL of 4eb2b1a, stages of dd2589c
     - repair round, final, sign-off
     - -73.4
     - -7,822
     - -4.6 (SS)
     - 0
     - 0
     - 28,042
     - 123,746
   * - 022
     - dd2589c with an RTL change not taken in
     - global route, timing on its estimates
     - -157.9
     - -76,666
     - --
     - 0
     - --
     - 28,091
     - --
   * - 023
     - ECO scripts of 8e8376c on run 021's final database
     - ECO route, repair round, final, sign-off
     - -120.8
     - -7,468
     - -2.0 (FF)
     - 0
     - 0
     - 28,075
     - 123,468
   * - 024
     - run 021's global route with useful skew (``runs/scripts/024_useful_skew.tcl``)
     - global route, timing on its estimates
     - -127.3
     - -27,224
     - -0.2
     - 0
     - --
     - --
     - --
   * - 025
     - 9a240ee: the timing ECO on run 021's repaired database, not taken in
     - timing ECO, fill and GDS; not signed off
     - -100.9
     - -4,162
     - +1.4
     - 0
     - 1
     - --
     - --
   * - 026
     - a7b9e2c
     - global route, timing on its estimates
     - -88.6
     - -18,480
     - 0.0
     - 0
     - --
     - 28,068
     - --
   * - 027
     - 68f8994
     - detailed route, flow extraction
     - -37.4
     - -489
     - -28.2
     - 0
     - 0
     - 28,229
     - --
   * - 027
     - 68f8994
     - repair round, final; not signed off
     - -104.3
     - -2,081
     - -0.6
     - 0
     - 0
     - --
     - --
   * - 028
     - run 021's repaired database, hold repair with kept wires (``runs/scripts/028_keep_retry.tcl``)
     - detailed route, flow extraction
     - -75.3
     - -7,667
     - +1.7 (FF)
     - 0
     - 0
     - --
     - --
   * - 029
     - 68f8994 to the detailed route (run 027), round of 14add25 with kept wires
     - final, judged by sign-off (SIGNOFF OPEN)
     - -47.9
     - -1,363
     - -2.1 (FF)
     - 0
     - 0
     - 28,323
     - 126,845
   * - 030
     - 1e664e2 with run 027's global placement; port buffers beside their pins (``runs/scripts/030_port_buffers.tcl``), not taken in
     - clock tree, placement estimates
     - -95.3
     - -3,083
     - --
     - --
     - --
     - --
     - --
   * - 031
     - eec7471 on run 029's repaired database: timing ECO stage, not taken in
     - final; not signed off
     - -61.1
     - -1,749
     - +3.4
     - 0
     - 0
     - 28,338
     - --
   * - 032
     - 12a8cae (RTL of 15fe681, per-slot sweep counters)
     - clock tree, placement estimates; global route not run
     - -44.4
     - -2,830
     - --
     - --
     - --
     - 26,365 (placed)
     - --
   * - 033
     - de30cf8 (flow of b13f265, round of f70c03e)
     - final; not signed off (flow extraction)
     - -49.5
     - -905
     - -20.3
     - 0
     - 0
     - 28,349
     - --
   * - 034
     - de30cf8 (run 033 to the tree; global route of 0c8db8f, round of 1f10591)
     - final; flow extraction, sign-off below when run
     - -131.5
     - -718
     - -2.7
     - 0
     - 0
     - 28,351
     - --
   * - 035
     - e5fb6ff (RTL of de30cf8)
     - final; flow extraction, sign-off below when run
     - -110.8
     - -390
     - -4.1
     - 0
     - 0
     - 28,351
     - --
   * - 036
     - 88c08b0 (RTL of de30cf8)
     - final; flow extraction, sign-off in its record
     - -40.8
     - -545
     - -1.5
     - 0
     - 0
     - 28,342
     - --
