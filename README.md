# WINDHOEK-VRX

WINDHOEK-VRX (`vrx`) is the virtio-net receive engine of one network-emulation
tile of a DPU. It takes steered packets from a 512-bit AXI4-Stream, stages them
in eight two-port SRAMs and writes each packet into the guest's mergeable
receive buffers on one of 256 packed virtqueues with in-order use: a 12-byte
virtio-net header, the payload cut at buffer boundaries, then one used
descriptor, with coalesced MSI-X requests. Descriptors are prefetched into a
four-slot window per queue, and a context cache of `CACHE_ENTRIES` (8) entries
holds the active queues' ring state. The block is built flat in ASAP7 for
1.125 GHz with 14 SRAM macros.

![routed layout, run 018](runs/018_staging_channels.png)

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), what the tile
must provide in [doc/integration.rst](doc/integration.rst), and the review of
the plan in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets

Bench figures come from the `workload` and `cache` runs of the testbench on
the RTL of commit 0c79adc. That RTL holds the changes made after RTL freeze
(several reads in flight per queue, held used descriptors, `QSTATE.BUSY`,
the scatter's header register in eight copies, and registered window write
selects and writeback slot choice, which leave every port cycle-exact).
Layout and sign-off figures come from run 018: the RTL of commit f35c6d5
(the same ports and cycles, without the registered selects), the floorplan
of commit 24698a7, routed in full, with the repair round stopped before its
reroute, judged by the whole `signoff run` and the project's own checks on
its final database. Timing is at the slow corner for setup and the fast one
for hold, with the real SDC, 5% OCV and 27 ps uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 888.9 ps (1.125 GHz) in every mode and corner | routed: setup -155.5 ps at SS (1,373 endpoints, the window SRAMs' write data), hold -25.0 ps at FF (231 endpoints) without the repair round; the round reached -1.9 ps and +0.0 ps before its reroute was stopped (run 018) | missed |
| DMA write beats per 100 cycles, 1,500-byte packets | at least 99 | 100.0 | met |
| ingress beats per 100 cycles, same window | reported | 100.0 | reported |
| 64-byte packets per 100 cycles | at least 50 (44.4 is the bound of one write channel); 42 asked after freeze | 21.45 with queues picked at random (13.95 at freeze); 38.18 with parked packets, a change built and measured on a copy and not taken in (review row C1) | missed |
| one busy queue of 64-byte packets, per 100 cycles | reported | 6.1 (3.2 at freeze) | reported |
| first ingress beat to first DMA write beat | at most 10 cycles | 10 | met |
| cells | about 50,000 | 91,151 after synthesis and 100,828 placed (run 018) | over |
| SLVT share | at most 25% | 5.9% of 103,537 standard cells (run 018) | met |
| outline | 1.4:1 at 48% of the routed block; die between 49,500 and 50,000 um2 | core 258.336 x 183.60 um (1.407:1), die 49,683 um2, fixed since RTL freeze; the routed block fills 53.6% of it (run 018) | die met; utilization missed |
| scan | 16 chains, `ctl_clk` flops on chains of their own | 14 chains of 1,265 or 1,266 flops on `clk`, 2 of 65 on `ctl_clk`, all shifted through on the final netlist (run 018) | met |
| power on the workload | reported | 148.0 mW with the SRAMs' stated figures (run 018) | reported |
| clock insertion, skew | at most 350 ps, 80 ps | 332.3 ps and 65.9 ps at the slow corner by `checks/clock_tree.tcl` with the sign-off extraction; port register skew and clock slew not judged, since the sign-off's timing audit did not finish (run 018) | insertion and skew met |
| routing | no violation | 0 after 7 router iterations in 71 minutes at 19.1 GB (run 018) | met |
| DRC | no class of error beyond a stock block's | 58 markers of M6.W.3 at the clock trunk's double-width wire ends; the rule is now 0.16 um, not yet built (run 018) | missed |
| LVS | clean | clean (run 018) | met |
| static IR drop | at most 3% per rail | 3.06% on VDD, 3.18% on VSS, at the middle staging SRAMs (run 018) | missed |
| equivalence of the final netlist with the RTL | signoff | not proved: 6,407 registers without a partner by name, 1,195 undecided, 102 reported different; the synthesized netlist is proved equal and the bench passes on the final netlist (run 018) | open |
| bench mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20 on commit 0c79adc, with five survivors in the new writeback logic (two argued equivalent; three failed a unit bench of the writeback when applied by hand, but that bench is not in the repository, since the mutants run mutates only the top and cannot use it); 29 of 30 and 20 of 20 on f35c6d5 | met, survivors listed |
| code coverage | 90% of lines and branches | 100% of lines and 99.8% of branches, 2 of 840 points excluded | met |

## State

The RTL was frozen at commit 1e28902, the RTL of the first routed block (run
014). The changes that followed, each with its reason: several reads in
flight per queue and used descriptors held per queue for the 64-byte rate
(review row C1), `QSTATE.BUSY` for a queue reset with a packet in flight
(M2, C11), the scatter's header register in eight copies for run 014's worst
path, and registered window write selects and writeback slot choice for the
paths of runs 017 and 018 that repair could not close. A fresh review of the
first three found N1 to N5, fixed or stated in `doc/design_review.rst`.

Closed: the specification, interface and integration documents; the review
tables (R1 to R13, S1 to S6, M1 to M7, P1, C1 to C14, N1 to N5, F1 to F14);
the full RTL at full size with all 14 macros; the self-checking testbench of
twelve runs and a counter bench, all passing, the mutants check and code
coverage; three Murphi models (`make model`); the constraints of both modes;
the flow to GDS on a designed floorplan with a fixed outline, scan chains
stitched by location, a designed clock trunk, global routing without
overflow and, since run 018, a detailed route that ends with no violation in
71 minutes, fill and the GDS stream; `make signoff` with the project's own
checks; CI. In run 018 the whole `signoff run` passed the bench on the RTL
and on both netlists, coverage, mutants, equivalence of the synthesized
netlist with the RTL, structure, crossings, placement, macros, the supply
grid, power and LVS.

Open, with their figures above and in `signoff/pending`: setup, hold, slew
and capacitance, since the repair round's incremental global route did not
finish (the round itself reached -1.9 ps of setup and no hold miss); the
trunk rule's M6.W.3 markers (the new width is not yet built); IR drop at the
staging SRAMs, 0.06 and 0.18 points over, since the capture registers now
sit in the staging channels; the final netlist's equivalence with the RTL,
whose cause is not yet found; the 64-byte rate; the utilization of the fixed
outline (53.6% routed, against 48%, review row F1); the cell count above the
estimate. The parked-packet change, which reached 38.18 small packets per
100 cycles, is not in the design: its bench left 6 of 30 mutants alive
against a bar of 26 caught, and its review found a staging fault that loses
data. Five mutants of the registered writeback choice survive, as listed
above. The design is not signed off.

## Tools

The test command, which CI runs, is `bash .ci/run`.


The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and, for `make model` only,
the Debian package `rumur`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `signoff run signoff/vrx.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | synthesis (ORFS), floorplan, power grid and scan flops, then global and detailed placement, into `build/flow/base` |
| `make bench` | the testbench through `signoff` |
| `make model` | the three Murphi models (outside CI) |
| `make check-floorplan` | the placed design and flow settings against the floorplan and scan targets |
| `make cts`, `make check-clock-tree` | the clock tree with timing repair, and the project's own insertion and skew check on it |
| `make route`, `make final` | global and detailed routing, the scripted ECO stage, fill, and the GDS; `ROUTE_PASSES=N` stops the detailed router after iteration N and `ECO=0` skips the repair round, for a trial layout |
| `make signoff` | the flow to GDS, the whole `signoff run`, then the project's own checks on the final results, with a table of verdicts; `RECORD=1` writes `runs/signoff.csv` |
| `make eco` | the ECO revision into `build/flow/eco`: the DMA read pins moved to the upper east edge by a script on the base's final database, then its routing, repair, fill and GDS; `make signoff VARIANT=eco` judges it |
| `make check-eco-faults` | plants faults in the ECO's first-stage database and shows that the ECO's own frozen and change-count checks stop each |
| `make pin-tables` | rewrites the pin tables of the integration notes: the ECO's from `eco/pin_order.py`, the base's read off its final database |
| `make views` | the hand-off views of a signed-off revision into `build/views/VARIANT`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, the sign-off run's SPEF at each corner, and the SDC of each mode |
| `checks/scan_shift` | shifts a pattern through every scan chain of a gate netlist |
| `checks/selftest.sh` | shows each of the project's own checks failing on a bad input |
