WINDHOEK-VRX integration notes
==============================

``vrx`` is one tile's entire receive side. The DPU carries two tiles, one per
400G port, so it is placed twice. It is a flat hard block in ASAP7 with
signals on M1 to M7 and its supply pins on M9.

Clocks
------

Both clocks enter at the south-west corner, where the tile spine passes.
``ctl_clk`` must come from the tile's divide-by-two of the core clock, with
its rising edges aligned to every other ``clk`` rising edge. The block times
every path between the two clocks as synchronous and has no synchronizers,
so the two must never be driven from unrelated sources. The block's clock
tree is built for at most 350 ps of insertion delay and 80 ps of skew at the
slow corner, to balance with the tile's other blocks.

The latency of the built tree, from the clock pin to the registers, is given
below for run 021's final database with the sign-off run's extraction, as
``checks/clock_tree.tcl`` reads it in function mode at each corner
(earliest register = latest minus skew). The tile balances its own tree
against these arrivals.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest, latest, skew (ps)
     - ``ctl_clk`` earliest, latest, skew (ps)
   * - SS
     - 293.4, 339.9, 46.5
     - 303.4, 320.3, 16.9
   * - TT
     - 226.1, 275.1, 49.0
     - 227.2, 238.4, 11.2
   * - FF
     - 185.5, 245.6, 60.1
     - 182.9, 190.3, 7.4

Resets
------

``rst_n`` and ``ctl_rst_n`` are active low and synchronous to their own
clocks, at least 8 cycles of that clock long. The tile must assert ``rst_n``
only while this block's DMA read and write channels are idle or reset with
it, and between packets on the ingress stream or with the packet source
reset too, so that the first beat after ``rst_n`` starts a packet. The
tile must assert ``ctl_rst_n`` only while the AXI4-Lite master is idle or
reset with it. After ``rst_n`` the block needs about 260 ``clk`` cycles before it takes
packets (``STATUS.READY``), and every queue starts disabled.

DMA engine
----------

.. list-table::
   :header-rows: 1

   * - requirement
     - reason
   * - one completion beat per read request, lane-aligned to its 64-byte block
     - the descriptor fetch writes lanes straight into window slots
   * - DMA writes made visible to the host in the order in which they were
       taken
     - the used descriptor follows its payload on the same channel
   * - each MSI-X request delivered behind every DMA write taken before it
     - taking a write is not visibility; without this a guest can see the
       interrupt before the used descriptor and miss the packet
   * - each 64-byte write beat made visible as one write
     - a used descriptor's flags must not be seen before its ID and length
   * - each AXI4-Lite read response delivered behind every DMA write taken
       before the read
     - a driver that reads ``QSTATE.BUSY`` at 0 takes the queue's buffers
       back, so no earlier write of the queue may land after that

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget inside the block
   * - ``rx_``
     - west
     - 355 ps in, ``rx_tready`` 355 ps out
   * - ``dmar_req_``
     - north, east part (ECO: east, upper half)
     - 355 ps out, ``dmar_req_ready`` 355 ps in
   * - ``dmar_cpl_``
     - north, east part (ECO: east, upper half)
     - 489 ps in, ``dmar_cpl_ready`` 400 ps out
   * - ``dmaw_``
     - east, lower half
     - 489 ps out, ``dmaw_ready`` 355 ps in
   * - ``msix_``
     - south
     - 400 ps
   * - ``csr_``
     - south
     - 800 ps of the 1,778 ps ``ctl_clk`` period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - shift mode (100 MHz): 2,000 ps in and out, ``scan_en`` at both clocks

In function mode ``scan_en`` must be held at 0 and ``test_mode`` is
static. In shift mode ``scan_en`` is timed from its pin to every scan flop's
SE pin and every clock gate's test enable, at ``clk`` and ``ctl_clk``, so
the tile must let it settle within 2,000 ps of the mean clock arrival after
the last shift edge, and hold it to the next edge as for any input.

Budgets count from the mean clock arrival at the block's registers, and every
hold budget is zero. The ``dmar_cpl_`` inputs and the ``dmaw_`` outputs are
already held to the 489 ps that the next stepping allows, so both revisions
share one timing contract on them. The two ready ports keep their own budgets
(``dmaw_ready`` 355 ps, ``dmar_cpl_ready`` 400 ps) in both revisions.

Revisions
---------

Two revisions ship. The base keeps the DMA read pins on the east part of the
north edge. The ECO revision moves every ``dmar_req_`` and ``dmar_cpl_`` pin to
the upper half of the east edge, in the DMA engine's pin order below, and keeps
everything else: clock tree, macros, other pins and RTL. Its budgets are
489 ps on the DMA write outputs and the read completion inputs, 355 ps on
``dmaw_ready`` and 400 ps on ``dmar_cpl_ready``. Every other port keeps the
budget of the table above.

Run 023's sign-off found the ECO's clock cells, clock-net connectivity,
macros, outline, logic and every pin but the moved ones as in run 021's
final database. Its own clock tree check reads the latency of the table
above within 3 ps at each corner (SS: 340.1 ps, skew 45.1 ps), so the
table serves both revisions. The ECO changed 1.97% of the standard cells (1,342 added, 465
resized, 627 moved; 1,620 repeaters of the old pin places removed).

DMA read pin order
~~~~~~~~~~~~~~~~~~

The DMA engine takes the same order on its own edge, so that no two wires
between the engine and the block cross. Each pin is 0.24 um deep on M4, and
its offset is that of its centre from the die's north-east corner, southwards.
The pins stand 0.144 um apart (three M4 tracks), so the 604 pins take 87 um
of the upper half, which is about 95 um long.

The request channel comes first, next to the corner: valid, ready, then the
tag, length and address, each from its top bit down. Its port registers sit in
the north-east corner, and ``dmar_req_ready`` must reach the request port's
clock gate enable in the same cycle, so it gets the shortest way in. The
completion channel follows: valid, ready, error and tag, then the 512 data
bits. The descriptor fetch rotates the four completion lanes into the four
window slots, so bit b of any lane can go to the same word bit of any window
SRAM. The four lanes' bit b therefore stand together (lanes 0 to 3), and the
bits run from descriptor bit 127 (the flags) down to bit 0 (the address). The
window SRAMs sit in the north-east with their write-data pins rising from
word bit 0 to 127 towards the north, so each bit's wires run west to the
SRAMs without crossing those of the other bits.

``eco/pin_order.py`` writes the table below, and the ECO script places the
pins from it.

.. include:: pins_eco.inc

The base's order, read off run 021's final database by ``eco/pin_table.tcl``
(``make pin-tables``; the same table as read off run 014's), follows in the
same form. Its pins lie on M5 along the north edge, measured westwards
from the same corner, in the order of the port names.

.. include:: pins_base.inc

Supply
------

VDD and VSS come in on M9 straps across the whole block, fed by the tile's
bumps above them. Run 021 dropped 2.48% on VDD and 2.23% on VSS with the
sign-off run's sources at the M9 pins, inside the 3% per rail; the ECO
(run 023) 2.49% and 2.23%. The block and
the tile share that 3%, so the tile's own grid must keep its drop to the
block's M9 under about 0.5%.

Flat timing at the tile
-----------------------

Hold inside a block is expected to read 4 to 6 ps worse when the block is
timed flat with the tile than alone, on this kit. The clock tree stage
repairs hold with a margin of 10 ps, but the repair round on the routed
block aims at 3 ps only, and run 021's sign-off reads hold at +0.1 ps at
FF, +1.3 ps at TT and -4.6 ps at SS (the ingress port registers). The base
therefore leaves no margin for flat timing; a later round must repair hold
to about 8 ps before the block is timed flat. Run 025 made that repair on
the routed base (385 buffers, setup unchanged), but its route stopped
before the end, so no database with the margin exists yet. Flat timing with the tile has
not been run. Both clocks must reach the block's clock pins with their rising
edges aligned, as the block's SDC assumes.

Views
-----

``make views`` writes the hand-off views of both revisions, or of one with
``VARIANT=base`` or ``VARIANT=eco``, into ``build/views/VARIANT`` after the
revision's sign-off run. Both sets have been built, the base's from run 021
and the ECO's from run 023, each in about 7 minutes:

.. list-table::
   :header-rows: 1

   * - view
     - corners
   * - GDS (``vrx.gds``) and LEF abstract (``vrx.lef``)
     - --
   * - Liberty (``vrx_SS.lib``, ``vrx_TT.lib``, ``vrx_FF.lib``)
     - SS, TT, FF, one corner a session, from the function-mode SDC without
       its driving cell
   * - netlist (``vrx.v``)
     - --
   * - SPEF (``vrx_SS.spef``, ``vrx_TT.spef``, ``vrx_FF.spef``)
     - SS, TT, FF, the sign-off run's extraction
   * - SDC (``vrx_func.sdc``, ``vrx_shift.sdc``)
     - as resolved on the layout

The SRAMs have typical Liberty only, so every figure that depends on them,
the models' arcs through SRAM paths included, is an estimate.

