030: port buffers beside their pins
===================================

Run 030 asks whether the worst routed path of run 027 (``dmar_cpl_tag[0]``
into ``tag_equal[22]``, -37.4 ps) starts too weakly. The port's own buffer
stood 147 um from its pin after global placement, so the SDC's driving cell
(BUFx4) drove the whole wire (48.5 fF, 107.5 ps at SS). 532 of 2,006 ports
had their first cell over 40 um from the pin. The trial moved each port's
own buffer that stood over 10 um from its pin beside the pin at detailed
placement, ahead of the stage's repair (``runs/scripts/030_port_buffers.tcl``),
on run 027's global placement (commit 1e664e2 with the trial's change), at
8 threads. It was stopped after the clock tree.

A first look on run 027's routed database (``repair_design`` with a wire
length limit on the ``dmar_cpl_tag`` nets only, placement estimates under
the new nets) read the worst path at -72.1 ps with 40 um and -45.2 ps with
80 um, against -51.6 ps read the same way without the change.

.. list-table::
   :header-rows: 1

   * - stage (SS, ps; TNS ns)
     - run 027
     - run 030
   * - port buffers moved
     - --
     - 902
   * - detailed placement, ideal clocks
     - -3.2; -0.05
     - -16.5; -0.22 (``dmar_cpl_tag[5]``)
   * - clock tree, after its setup repair
     - -54.0; -1.0
     - -95.3; -3.1 (``dmaw_ready`` into the DMA write port's clock gate)

The buffer at the pin now drives the long wire itself: behind it, the
first load's delay grew to 186 ps on ``dmar_cpl_tag[5]``, and the DMA
write port's clock gate enable from ``dmaw_ready`` reached its gate with a
492 ps slew. Where the loads lie far from the pin, the placer's buffer
halfway along the wire served better. Not taken in.

.. image:: 030_port_buffers.png
   :width: 400
