001: first synthesis and placement of the full RTL
==================================================

The first run of ``make place`` on the complete RTL (commit c6dee73, with
``CACHE_ENTRIES`` = 12) took the design from synthesis through detailed
placement in 17 minutes on 8 threads. It fixed the first outline and showed
where the RTL misses the clock.

.. image:: 001_first_placement.png
   :width: 600

Synthesis
---------

Synthesis gave 66,453 cells, of which 13,893 are flops and 29 are clock gates,
in 8,921 um2 (7,377 cells, 11.1%, are SLVT). That is a third above the planned
50,000 cells and half again the 6,000 um2 that the plan assumed, so
``CACHE_ENTRIES`` has to come down and the core grows.

Outline
-------

The floorplan stage sizes the core from the netlist::

  netlist 8921 um2 of cells, 9933 after the scan swap, 9972 of macros; 1299 SRAM inputs need 473 um2 of hold buffers; taps 238 um2
  core 257.040 x 183.600 um = 47193 um2

which is (9,972 + 1.16 x 9,933 + 473 + 238) / 0.48. The scan swap adds 11%
(DFFHQNx1 at 0.29 um2 becomes SDFHx1 at 0.36 um2). The channels came out at
11.66 um between the window SRAMs, 9.07 um between the context SRAMs and
14.26 um between the staging columns. The staging columns (67.2 um) leave
32.4 um of rows under the window SRAMs.

Placement
---------

Global placement ran at a density of 0.49 (lower bound 0.35), and the
placer's routing estimate ended at a weighted congestion of 1.02. After
repair and legalization the block holds 79,216 cells, 7,663 of them taps and
end caps, at 44% utilization (20,682 um2 of 47,193).

Timing at the slow corner, with ideal clocks, the real SDC, 5% OCV and 27 ps
of uncertainty, estimated from placement::

  worst slack max -555.0
  tns max -1191044.6

Of the 4,220 failing endpoints, 4,025 are in ``vrx_run_tracker``. Its loop
starts at ``command_new`` and ends at ``s_position_sum`` and ``victim_ring``
with about 45 cells in series. Next come the window SRAM address in
``vrx_desc_fetch`` (-485 ps, fed from the run tracker), the CSR doorbell
(-123 ps), the scatter's ``more_valid`` (-122 ps), the staging write enable
(-68 ps) and the ingress write pointer (-48 ps). The SE pins of the scan
flops are timed in function mode too (``scan_en`` is a port with a 355 ps
budget there), and reach the clock gates and ``ctl_clk`` registers with a
few picoseconds to spare before the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - cells after synthesis
     - 50,000
     - 66,453
   * - netlist area (um2)
     - 6,000
     - 8,921
   * - core (um)
     - 227 x 162
     - 257.04 x 183.60
   * - worst setup slack at placement (ps)
     - within 5% of the period
     - -555.0

Not checked here: hold (no tree yet), routing, and the IR drop of the grid.
