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

![routed layout, run 021](runs/021_parked_packets.png)

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), what the tile
must provide in [doc/integration.rst](doc/integration.rst), and the review of
the plan in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets

Bench figures come from the `workload` and `cache` runs of the testbench on
the RTL of commit 4eb2b1a. That RTL holds the changes made after RTL freeze
(parked packets, several reads in flight per queue, held used descriptors, `QSTATE.BUSY`,
the scatter's header register in eight copies, registered window write
selects and writeback slot choice, and a context sweep no longer gated by
reset, which leave every port cycle-exact). Layout and sign-off figures come
from run 021: the RTL of commit 4eb2b1a (parked packets) through the stages
of commit dd2589c (placement to routing as in commit 98548ef, then the
repair round that routes every net again), judged by `make signoff
RECORD=1` on its final database, which wrote `runs/signoff.csv`. Timing is at
the slow corner for setup and the fast one for hold, with the real SDC, 5%
OCV and 27 ps uncertainty.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 888.9 ps (1.125 GHz) in every mode and corner | setup -73.4 ps at SS (369 endpoints, TNS -7.8 ns, the descriptor fetch's completion tag into its slot selects); hold -4.6 ps at SS at 9 ingress port registers, met at TT and FF (run 021 after its repair round; -120.5 ps before it) | missed |
| DMA write beats per 100 cycles, 1,500-byte packets | at least 99 | 100.0 | met |
| ingress beats per 100 cycles, same window | reported | 100.0 | reported |
| 64-byte packets per 100 cycles | at least 50 (44.4 is the bound of one write channel); 42 asked after freeze | 38.18 with queues picked at random and parked packets (21.45 before them, 13.95 at freeze; review row C1) | missed |
| one busy queue of 64-byte packets, per 100 cycles | reported | 5.6 (3.2 at freeze) | reported |
| first ingress beat to first DMA write beat | at most 10 cycles | 10 | met |
| cells | about 50,000 | 107,769 after synthesis (run 021) | over |
| SLVT share | at most 25% | 11.1% of the synthesized cells; 6.3% of 123,746 standard cells routed (run 021) | met |
| outline | 1.4:1 at 48% of the routed block; die between 49,500 and 50,000 um2 | core 258.336 x 183.60 um (1.407:1), die 49,683 um2, fixed since RTL freeze; the routed block fills 59.1% of it (run 021) | die met; utilization missed |
| scan | 16 chains, `ctl_clk` flops on chains of their own | 16 chains holding all 20,662 scan flops (65 to 1,467 a chain, `ctl_clk` flops on chains of their own), all shifted through on the final netlist (run 021) | met |
| power on the workload | reported | 158 mW with the SRAMs' stated figures, the total of the sign-off's IR analysis (run 021) | reported |
| clock insertion, skew | at most 350 ps, 80 ps | 339.9 ps and 46.5 ps at the slow corner by `checks/clock_tree.tcl` with the sign-off extraction; port register skew and clock slew pass the sign-off's clocks check (run 021) | met |
| routing | no violation | none: the detailed router ended with no marker and the sign-off's routing check passes (run 021) | met |
| DRC | no class of error beyond a stock block's | none beyond a stock block's in the 103 of 513 windows that the deck ran on (run 021) | met |
| LVS | clean | clean (run 021) | met |
| static IR drop | at most 3% per rail | 2.48% on VDD, 2.23% on VSS with the grid of commit ed9a2e6 (run 021) | met |
| equivalence of the final netlist with the RTL | signoff | proved by the sign-off's rtl check on run 021's final netlist, with the register arrays mapped to flops in synthesis | met |
| bench mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 with parked packets, survivors 2, 3 and 9 (argued equivalent or free by the interface); 26 of 30 and 18 of 20 before them, with five survivors in the writeback | met, survivors listed |
| code coverage | 90% of lines and branches | 100% of lines and 99.9% of branches, 2 of 1,083 points excluded | met |

## State

The RTL was frozen at commit 1e28902, the RTL of the first routed block (run
014). The changes that followed, each with its reason: several reads in
flight per queue and used descriptors held per queue for the 64-byte rate
(review row C1), `QSTATE.BUSY` for a queue reset with a packet in flight
(M2, C11), the scatter's header register in eight copies for run 014's worst
path, registered window write selects and writeback slot choice for the
paths of runs 017 and 018, a context sweep no longer gated by reset for
run 019's worst path, and parked packets for the 64-byte rate (C1, P2 to
P7, Q1 to Q6).

Closed: the specification, interface and integration documents; the review
tables (R1 to R13, S1 to S6, M1 to M7, P1, C1 to C14, N1 to N5, F1 to F14);
the full RTL at full size with all 14 macros; the self-checking testbench and
a counter bench, all passing, the mutants check and code coverage; three
Murphi models (`make model`); the constraints of both modes; the flow to GDS
on a designed floorplan with a fixed outline, scan chains stitched by
location, a designed clock trunk, global routing without overflow, detailed
routing, and a repair round on the routed database that repairs on the
routed wires, then routes every net again along the kept guides (1 hour 55
minutes in run 021, 68 of them in the detailed router);
`make signoff` with the project's own checks; CI. In run 019 the whole
`signoff run` passed the bench on the RTL and on both netlists, coverage,
mutants, equivalence of the synthesized netlist with the RTL, structure,
crossings, placement, macros, the supply grid, power, DRC, LVS, the corners
and parasitics, and, for the first time, the clocks (port register skew and
clock slew), SDC, exceptions and constrained-endpoint checks, whose audits
finished in the doubled time-out.

Open, with their figures above and in `signoff/pending`: setup, where the
repair round's resizer stops at about -19 ps on the completion tag's paths
into the slot selects and routing every net again after it leaves -73.4 ps
(run 021; an RTL change for those paths, tried in run 022, cleared them at
placement but timed worse at global route, -157.9 ps against -127.3, and was
not taken in); hold at SS at nine ingress port registers (-4.6 ps); slew at
one pin; the 64-byte rate (38.18 of the 42 asked); the utilization of the
fixed outline (59.1% routed, against 48%, review row F1); the cell count
above the estimate; a whole `make signoff` from a clean checkout within five
hours (run 021 took 3 hours 38 minutes to a routed database, the round 1
hour 55 minutes and the sign-off 1 hour 45 minutes). The design is not
signed off: run 021's sign-off was open on slack, electrical and the
64-byte goal, and failed only on the pending row for the record, which it
wrote and which is removed since.

Known weaknesses, not yet tested or fixed: probes of the parked packets
showed that the read table of 24 entries, shared by all queues, stops every
queue's refills while queues hold 24 reads; the ECO revision has run
through its first stage on run 021's final database (run 023: 1.52% of the
standard cells changed, clock tree, macros, flops and other pins as in the
base, the moved ports at +16.3 ps and better on a global route), and its
detailed route, repair round, GDS and sign-off are still to finish; the
hand-off views (`make views`, which now reads the ECO's budgets for its
revision) have not been built from a final run, and release 1.0 waits for
both revisions.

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
| `make signoff` | both revisions: the base to GDS, then the base's `signoff run` and own checks beside the ECO's flow, sign-off and checks, with a table of verdicts for each; `VARIANT=base` or `VARIANT=eco` judges one; `RECORD=1` writes `runs/signoff.csv`. The detailed router and the `signoff run` take turns on a lock, since two of them do not fit in this machine's memory |
| `make eco` | the ECO revision into `build/flow/eco`: the DMA read pins moved to the upper east edge by a script on the base's final database, then its routing, repair, fill and GDS |
| `make check-eco-faults` | plants faults in the ECO's first-stage database and shows that the ECO's own frozen and change-count checks stop each |
| `make pin-tables` | rewrites the pin tables of the integration notes: the ECO's from `eco/pin_order.py`, the base's read off its final database |
| `make views` | the hand-off views of both revisions (or of `VARIANT`) after their sign-off, into `build/views/VARIANT`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, the sign-off run's SPEF at each corner, and the SDC of each mode |
| `checks/scan_shift` | shifts a pattern through every scan chain of a gate netlist |
| `checks/selftest.sh` | shows each of the project's own checks failing on a bad input |
