022: slot-select decode beside the tag compare, judged at global route
====================================================================

Run 022 takes an RTL change for run 021's two worst routed paths through the
stages of commit dd2589c on 6 threads, up to global route, beside run 021's
repair round. The change was not committed: it stays out of the RTL, since
global route read it worse than run 021.

Change tried
------------

.. list-table::
   :header-rows: 1

   * - run 021 path (routed slack)
     - change
   * - descriptor fetch completion tag into the slot selects (-120.5 ps)
     - each outstanding read's lane masks decoded from its own fields beside
       the tag compare, so that the compare is followed only by the
       selection of the matched entry; the low field's select no longer
       reads the read's wrap counter
   * - context sweep count into the window SRAMs' write data (-105.2 ps)
     - a sweep select flop beside each window SRAM in place of the run
       tracker's one select with a 512-input buffer tree

The testbench's figures were unchanged with the change (bench 16 of 16,
mutants 26 of 30 and 20 of 20), and a lockstep bench of the descriptor fetch
against its old version ran 500 seeds without a mismatch.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - synthesized cells
     - 107,769
     - 108,289
   * - worst setup after detailed placement (ps, TNS ns)
     - -6.0, -0.03
     - -28.3, -0.84
   * - placed area (um2, share of the outline)
     - 26,164 (55.2%)
     - 26,195 (55%)
   * - hold buffers after the tree
     - 11,479
     - 11,861
   * - setup after the tree's repair (ps, TNS ns)
     - -41.4, -1.4
     - -77.5, -12.3
   * - setup on global-route estimates (ps, TNS ns)
     - -127.3, -45.1
     - -157.9, -76.7
   * - global route: extra iterations, M2, M3 usage
     - 10, 46.0%, 39.5%
     - 11, 46.1%, 39.9%

At placement the slot selects gained 34 ps (-6.0 to +27.9 ps), as meant.
The worst paths moved elsewhere: after the tree, the ingress packet queue
into the run tracker's park deadlines (22 levels, -77.5 ps); at global
route, the run tracker's descriptor valid and the fetch's found wrap into a
window SRAM's address (-157.9 ps), whose last mux gate drives 20.6 fF of wire
to the macro pin at 127 ps of slew. Neither path was among run 021's worst,
so the change bought its two paths at the cost of a placement that timed
worse everywhere; TNS rose by 31.6 ns at global route.

The placed layout:

.. image:: 022_slot_select_decode.png
   :width: 450

Stage times: synthesis to global route 1 hour 25 minutes on 6 threads,
beside run 021's round on 8.
