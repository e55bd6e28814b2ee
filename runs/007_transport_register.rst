007: transport register toward staging, other operations chosen ahead
=====================================================================

Runs 004 to 006 took the run tracker's loop from -425 ps to about -120 ps
(match and usable counts a cycle ahead, position advance one stage later,
replay a cycle later, command captured without an enable, the table lookup
of the descriptor fetch a cycle ahead of its checks). Run 006 then showed the
staging write enable at -122 ps: the ingress decided a beat's write from the
room in staging and drove the SRAMs in the south-east from the west edge in
the same cycle. Commit d1ff4c9 adds a transport register that carries write
enable, address and data toward staging, announces a beat to the scatter
only once it is in the SRAM, and lets the run tracker's register of other
operations take a new one only when it is empty. This run placed that
commit, in ``build/flow/lead`` on 6 threads.

.. image:: 007_transport_register.png
   :width: 600

Timing at detailed placement, slow corner, ideal clocks, real SDC, 5% OCV,
27 ps uncertainty::

  worst setup slack -105.5 ps, total -56349.8 ps; worst hold slack -2.7 ps

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
   * - ``vrx_run_tracker``
     - 1,410
     - -105.5
   * - ``vrx_ingress``
     - 7
     - -103.3
   * - ``vrx_scatter``
     - 1
     - -22.7
   * - ``vrx_desc_fetch``
     - 7
     - -15.5

The staging SRAM pins and the descriptor fetch's completion path are no
longer among the misses. Two causes remain. In the run tracker the victim
buffer's push (``last_evict_index`` through the eviction choice into
``victim_ring``) and the entries' writes sit 80 ps deeper than in run 005,
where the same logic placed closer together; the worst slack moves by that
much between placements. In the ingress the write pointer's own loop, a
subtraction of the release pointer as a ripple chain, the room check and the
increment, misses by 103 ps. The next round keeps the staged-beat count as a
register with both next values ready, and splits the victim push from the
eviction choice.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - this run
   * - cells after synthesis
     - 68,480
     - 69,255
   * - core (um)
     - 257.04 x 183.60
     - 260.06 x 185.76
   * - placed cells, SLVT
     - 77,993, 5.0%
     - 79,527, 4.0%
   * - placed utilization
     - 43.8%
     - 43.3%
   * - WNS, TNS (ps)
     - -119.1, -2,399
     - -105.5, -56,350

``make check-floorplan`` passed on this database and failed on both bad
cases. Not checked here: hold after a clock tree, routing and IR drop, which
no run has reached yet.
