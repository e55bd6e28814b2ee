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

| base revision (run 021) | ECO revision (run 023) |
|---|---|
| ![base, run 021](runs/021_parked_packets.png) | ![ECO, run 023](runs/023_eco_on_run_021_final.png) |

The block ships in two revisions with the same RTL, clock tree and macros:
the base, with the DMA read pins on the north edge, and an ECO that moves
every DMA read pin to the upper half of the east edge for the tile's next
stepping.

The design is described in [doc/specification.rst](doc/specification.rst), its
ports and registers in [doc/interface.rst](doc/interface.rst), what the tile
must provide in [doc/integration.rst](doc/integration.rst), and the review of
the plan in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Targets

Bench figures come from the `workload` and `cache` runs of the testbench on
the RTL of commit 4eb2b1a, which both revisions share. That RTL holds the
changes made after RTL freeze (parked packets, several reads in flight per
queue, held used descriptors, `QSTATE.BUSY`, the scatter's header register
in eight copies, registered window write selects and writeback slot choice,
and a context sweep no longer gated by reset, which leave every port
cycle-exact). Base figures come from run 021: the RTL of commit 4eb2b1a
through the stages of commit dd2589c (placement to routing as in commit
98548ef, then the repair round that routes every net again), judged by
`make signoff RECORD=1` on its final database, which wrote
`runs/signoff.csv`. ECO figures come from run 023: the ECO scripts of
commit 8e8376c on run 021's final database, judged by `make signoff
VARIANT=eco` at commit 33fbf23 and recorded in `runs/signoff.csv` by a
second run at commit 0f2165c (SIGNOFF OPEN, the same figures). Timing is at the slow corner for setup
and the fast one for hold, with the real SDC, 5% OCV and 27 ps uncertainty.

| target | specification | base (run 021) | ECO (run 023) | state |
|---|---|---|---|---|
| core clock | 888.9 ps (1.125 GHz) in every mode and corner | setup -73.4 ps at SS (369 endpoints, TNS -7.8 ns, the descriptor fetch's completion tag into its slot selects); hold -4.6 ps at SS at 9 ingress port registers, met at TT and FF | setup -120.8 ps at SS (256 endpoints, TNS -7.5 ns) on the same paths, -96.5 ps before its repair round; hold -2.0 ps at FF at 9 moved completion inputs, met at SS and TT | missed |
| port budgets | base: 355 to 489 ps by interface; ECO: 489 ps on the DMA write outputs and read completion inputs, `dmaw_ready` 355 ps, `dmar_cpl_ready` 400 ps | setup met on every port; hold -4.6 ps at SS at 9 `rx_tdata` inputs | setup met on the moved ports (+36.0 ps on the worst path from a moved input, +69.8 ps at the worst moved output, flow extraction); hold -2.0 ps at FF at 9 `dmar_cpl_data` inputs | setup met; hold missed |
| DMA write beats per 100 cycles, 1,500-byte packets | at least 99 | 100.0 | same RTL | met |
| ingress beats per 100 cycles, same window | reported | 100.0 | same RTL | reported |
| 64-byte packets per 100 cycles | at least 50 (44.4 is the bound of one write channel); 42 asked after freeze | 38.18 with queues picked at random and parked packets (21.45 before them, 13.95 at freeze; review row C1) | same RTL | missed |
| one busy queue of 64-byte packets, per 100 cycles | reported | 5.6 (3.2 at freeze) | same RTL | reported |
| first ingress beat to first DMA write beat | at most 10 cycles | 10 | same RTL | met |
| cells | about 50,000 | 107,769 after synthesis | same netlist | over |
| SLVT share | at most 25% | 11.1% of the synthesized cells; 6.3% of 123,746 standard cells routed | 6.7% of 123,468 standard cells routed | met |
| outline | 1.4:1 at 48% of the routed block; die between 49,500 and 50,000 um2 | core 258.336 x 183.60 um (1.407:1), die 49,683 um2, fixed since RTL freeze; the routed block fills 59.1% of it | the same outline; the routed block fills 59.2% of it | die met; utilization missed |
| ECO changes | cells added, resized and moved at most 6% of the standard cells; clock tree, macros, outline, other pins and logic as in the base | -- | 2,434 cells added, resized or moved (1,342, 465, 627), 1.97% of the base's 123,746; the sign-off's frozen check finds clock cells and clock-net connectivity, macros, outline, every other pin and the logic as in the base | met |
| scan | 16 chains, `ctl_clk` flops on chains of their own | 16 chains holding all 20,662 scan flops (65 to 1,467 a chain), all shifted through on the final netlist | the base's chains, all shifted through on the ECO's final netlist | met |
| power on the workload | reported | 158 mW with the SRAMs' stated figures | 158 mW | reported |
| clock insertion, skew | at most 350 ps, 80 ps | 339.9 ps and 46.5 ps at SS by `checks/clock_tree.tcl` with the sign-off extraction; port register skew and clock slew pass the sign-off's clocks check | 340.1 ps and 45.1 ps at SS, within 3 ps of the base's at each corner (the tree is the base's); the sign-off's clocks check passes | met |
| routing | no violation | none | none: the detailed router ended with no marker and the sign-off's routing check passes | met |
| DRC | no class of error beyond a stock block's | none beyond a stock block's in the 103 of 513 windows that the deck ran on | none beyond a stock block's in the 103 of 513 windows that the deck ran on | met |
| LVS | clean | clean | clean | met |
| static IR drop | at most 3% per rail | 2.48% on VDD, 2.23% on VSS | 2.49% on VDD, 2.23% on VSS | met |
| equivalence of the final netlist with the RTL | signoff | proved by the sign-off's rtl check, with the register arrays mapped to flops in synthesis | proved by the sign-off's rtl check on the ECO's final netlist | met |
| bench mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 with parked packets, survivors 2, 3 and 9 (argued equivalent or free by the interface) | same RTL and bench | met, survivors listed |
| code coverage | 90% of lines and branches | 100% of lines and 99.9% of branches, 2 of 1,083 points excluded | same RTL and bench | met |

## Release

Release 1.0 is not made. It waits for one `make signoff` from a clean
checkout that builds and judges both revisions, and that run does not fit
one sitting yet: the base took 3 hours 38 minutes to a routed database, 1
hour 55 minutes in its repair round and 1 hour 45 minutes in sign-off (run
021), and the ECO about 40 minutes in its first stage, 1 hour 15 minutes
to route, 1 hour 57 minutes in its round and 1 hour 44 minutes in sign-off
(run 023): about 12 hours in all, with the base's sign-off beside the
ECO's first stage, since a router and a sign-off run do not fit in memory
side by side. The steps that take turns for memory (each detailed route,
each round and each sign-off run) alone add up to about 10 hours at 8
threads, more than a sitting of 8 hours, so the release run has to become
shorter before it can be made: a round that keeps the wires of unchanged
nets would save about an hour a round, but stopped the router on a pin
without access point in runs 021 and 025. Both revisions have a GDS, a
final netlist and the hand-off views from their final runs, built from
committed files but in separate runs, and neither is signed off: both are
open on setup, hold, slew and the 64-byte goal (SIGNOFF OPEN for the ECO
in its recorded run, run 023's record).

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

Closed: the specification, interface and integration documents (clock
latency at SS, TT and FF, both pin orders, port budgets per revision);
the review tables (R1 to R13, S1 to S6, M1 to M7, P1, C1 to C14, N1 to N5,
F1 to F14); the full RTL at full size with all 14 macros; the self-checking
testbench and a counter bench, all passing, the mutants check and code
coverage; three Murphi models (`make model`); the constraints of both modes
and both revisions; the flow to GDS on a designed floorplan with a fixed
outline, scan chains stitched by location, a designed clock trunk, global
routing without overflow, detailed routing, and a repair round on the
routed database (and a timing ECO stage after it, off by default since run
025); the ECO flow on the base's final database (pins placed
from the integration notes' table, only the cells that the move needs
changed, every net routed again along the kept guides, its own repair
round, fill and GDS), whose sign-off shows the base's clock tree, macros,
outline, other pins and logic unchanged (frozen) and the final netlist
equivalent to the RTL; the hand-off views of both revisions (`make
views`); the project's own checks; CI. `make signoff` without `VARIANT`
builds and judges both revisions, but that combined run has not been made:
each revision was judged by a run of its own.

Open, with their figures above and in `signoff/pending`:

- setup on the completion tag's paths into the slot selects (base -73.4 ps,
  ECO -120.8 ps): the tag compare, the selection of the matched read's
  fields and the wire to the slot selects beside their window SRAMs do not
  fit one cycle at SS. Five attempts have missed: the round's resizer (run
  021), a decode beside the compare in the RTL (run 022, worse at global
  route), useful skew at global route (run 024) and by clock-tree pads on
  the routed tree (run 025: 3 of 202 branches move, the rest are held by
  hold on the other side), and a timing ECO after the round (run 025),
  whose resizer stopped at -54.5 ps and whose route took the worst path to
  -100.9 ps, since its repaired nets to the far slot selects routed 34 to
  41 fF long. Routing every net again after a repair costs the worst paths
  more than the repairs gain, and keeping the other nets' wires stops the
  router on a pin without access point (DRT-1231, runs 021 and 025). Since
  then (commits a7b9e2c and 68f8994, not yet signed off), the completion
  tag is compared a cycle ahead, park deadlines and used descriptor
  addresses are summed beside their lookups, and setup is repaired on the
  global route's estimates: run 027 reached -39.7 ps at global route and
  -37.4 ps (TNS -0.5 ns) after detailed routing, flow extraction, but its
  round, which routes every net again, left -104.3 ps. Run 028 found the
  cause of DRT-1231 (kept M2 wires that end across a gcell line from the
  pin's access point) and routed a hold repair with kept wires clean once
  the stopping net was rerouted (setup -75.3 ps on run 021's database, 1.9
  ps off). The next step is a round with kept wires on run 027's route,
  then sign-off and the ECO on it;
- hold: base -4.6 ps at SS at nine ingress port registers, ECO -2.0 ps at
  FF at nine moved completion inputs; the routed base keeps no hold margin
  for flat timing at the tile. A hold repair to 8 ps on the routed base
  (run 025) took 385 buffers and kept setup, but its route with the other
  nets' wires kept stopped on DRT-1231, and routing every net again costs
  setup;
- slew over 320 ps at one pin (base) and seven (ECO);
- the 64-byte rate (38.18 of the 42 asked);
- the utilization of the fixed outline (59.1% routed against 48%, review
  row F1) and the cell count above the estimate;
- a whole `make signoff` of both revisions within six hours (about 12 now,
  see Release).

Known weaknesses, not yet tested or fixed: probes of the parked packets
showed that the read table of 24 entries, shared by all queues, stops every
queue's refills while queues hold 24 reads; a run with `--only sdc` that
was to show the ECO's 489 ps entries failing on an SDC that gives those
ports 400 ps was stopped after 30 minutes beside the sign-off and again
after 50 minutes alone (in the whole run the sdc check ended with the
timing audits, after 104 minutes), so that the entries bind is seen only
from the sign-off's sdc check passing on the right SDC; the rounds'
resizer reads the nets that it changes as wireless (EST-0027), so run 021's
round read -19.2 ps for paths that routed at -73.4 ps (the timing ECO reads
them with estimates; a round so has not been run); flat timing with the
tile has not been run.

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
