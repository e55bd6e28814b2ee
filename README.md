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

| base revision (run 029) | ECO revision (run 023) |
|---|---|
| ![base, run 029](runs/029_kept_wires.png) | ![ECO, run 023](runs/023_eco_on_run_021_final.png) |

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

Bench, mutant and coverage figures come from the present RTL (commit
de30cf8), the same bench figures as on the RTL of commit 68f8994 (run
029's sign-off) and of commit 4eb2b1a that the ECO (run 023) carries. The
RTL holds the changes made after RTL freeze (see State), which leave
every port cycle-exact but for the three faults that commits 792d773 and
de30cf8 mend (review rows G1 to G3). The layout columns below come from
the RTL of 68f8994, the last to be signed off; the present RTL's layout is
run 036 (see Layout of the present RTL). Base
figures come from run 029: the
RTL and stages of commit 68f8994 to the detailed route (run 027), then the
repair round of commit 14add25, which keeps the wires of unchanged nets,
fill and GDS, judged by `make signoff VARIANT=base RECORD=1`, which wrote
`runs/signoff.csv`. ECO figures come from run 023: the ECO scripts of
commit 8e8376c on run 021's final database (the previous base: setup
-73.4 ps, hold -4.6 ps at SS, one slew pin), judged by `make signoff
VARIANT=eco` at commit 33fbf23 and recorded in `runs/signoff.csv` by a
second run at commit 0f2165c (SIGNOFF OPEN, the same figures). Timing is at the slow corner for setup
and the fast one for hold, with the real SDC, 5% OCV and 27 ps uncertainty.

| target | specification | base (run 029) | ECO (run 023, on run 021) | state |
|---|---|---|---|---|
| core clock | 888.9 ps (1.125 GHz) in every mode and corner | setup -47.9 ps at SS (84 endpoints, TNS -1.36 ns: the context sweep count into the window SRAMs' write data through hold buffers of the round, then the completion tag compare from its port); hold -2.1 ps at FF at 5 endpoints (ingress `port_data` to `stage_write_data`) | setup -120.8 ps at SS (256 endpoints, TNS -7.5 ns) on the completion tag's paths into the slot selects, -96.5 ps before its repair round; hold -2.0 ps at FF at 9 moved completion inputs, met at SS and TT | missed |
| port budgets | base: 355 to 489 ps by interface; ECO: 489 ps on the DMA write outputs and read completion inputs, `dmaw_ready` 355 ps, `dmar_cpl_ready` 400 ps | setup -34.0 ps from `dmar_cpl_tag` into the tag compare, met at every other input and every output (+62.0 ps at the worst); hold +1.0 ps at SS from the inputs (OpenROAD on the sign-off's SS extraction, `runs/scripts/029_port_slack.tcl`; FF not read so) | setup met on the moved ports (+36.0 ps on the worst path from a moved input, +69.8 ps at the worst moved output, flow extraction); hold -2.0 ps at FF at 9 `dmar_cpl_data` inputs | setup missed (base); hold missed (ECO) |
| DMA write beats per 100 cycles, 1,500-byte packets | at least 99 | 100.0 | the same on the RTL of 4eb2b1a | met |
| ingress beats per 100 cycles, same window | reported | 100.0 | the same on the RTL of 4eb2b1a | reported |
| 64-byte packets per 100 cycles | at least 50 (44.4 is the bound of one write channel); 42 asked after freeze | 38.18 with queues picked at random and parked packets (21.45 before them, 13.95 at freeze; review row C1) | the same on the RTL of 4eb2b1a | missed |
| one busy queue of 64-byte packets, per 100 cycles | reported | 5.6 (3.2 at freeze) | the same on the RTL of 4eb2b1a | reported |
| first ingress beat to first DMA write beat | at most 10 cycles | 10 | the same on the RTL of 4eb2b1a | met |
| cells | about 50,000 | 109,133 after synthesis | 107,769 after synthesis | over |
| SLVT share | at most 25% | 6.1% of 126,845 standard cells routed | 6.7% of 123,468 standard cells routed | met |
| outline | 1.4:1 at 48% of the routed block; die between 49,500 and 50,000 um2 | core 258.336 x 183.60 um (1.407:1), die 49,683 um2, fixed since RTL freeze; the routed block fills 59.71% of it | the same outline; the routed block fills 59.2% of it | die met; utilization missed |
| ECO changes | cells added, resized and moved at most 6% of the standard cells; clock tree, macros, outline, other pins and logic as in the base | -- | 2,434 cells added, resized or moved (1,342, 465, 627), 1.97% of the base's 123,746; the sign-off's frozen check finds clock cells and clock-net connectivity, macros, outline, every other pin and the logic as in the base | met |
| scan | 16 chains, `ctl_clk` flops on chains of their own | 16 chains holding all 20,686 scan flops (65 to 1,469 a chain), all shifted through on the final netlist | the base's chains, all shifted through on the ECO's final netlist | met |
| power on the workload | reported | 158.2 mW with the SRAMs' stated figures | 158 mW | reported |
| clock insertion, skew | at most 350 ps, 80 ps | 341.3 ps and 43.6 ps at SS by `checks/clock_tree.tcl` with the sign-off extraction (273.3 and 46.8 at TT, 244.2 and 57.4 at FF); port register skew and clock slew pass the sign-off's clocks check | 340.1 ps and 45.1 ps at SS, within 3 ps of run 021's at each corner (the tree is run 021's); the sign-off's clocks check passes | met |
| routing | no violation | none | none: the detailed router ended with no marker and the sign-off's routing check passes | met |
| DRC | no class of error beyond a stock block's | none beyond a stock block's in the 103 of 513 windows that the deck ran on | none beyond a stock block's in the 103 of 513 windows that the deck ran on | met |
| LVS | clean | clean | clean | met |
| static IR drop | at most 3% per rail | 2.53% on VDD, 2.59% on VSS | 2.49% on VDD, 2.23% on VSS | met |
| equivalence of the final netlist with the RTL | signoff | proved by the sign-off's rtl check, with the register arrays mapped to flops in synthesis | proved by the sign-off's rtl check on the ECO's final netlist | met |
| bench mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 on the present RTL, survivors 2, 3 and 9 (argued equivalent or free by the interface) | the same on the RTL of 4eb2b1a | met, survivors listed |
| code coverage | 90% of lines and branches | 100% of 1,991 lines and 99.87% of 774 branches on the present RTL (`vrx_writeback.sv` line 220 uncovered), one exclusion of 2 points | 100% of lines and 99.9% of branches on the RTL of 4eb2b1a | met |

## Layout of the present RTL

Run 036 (`runs/036_capped_skew.rst`) is the base layout that `make`
builds at this commit: the present RTL through the flow to GDS at 12
threads, in about 4 hours 10 minutes. Its round caps the useful skew of
the tag compare registers at the port skew limit (44.4 ps after the mean
arrival at SS) and under the 350 ps insertion limit, upsizes the drivers
of nets over the slew limit before the slew repair buffers them, and
routes its nets without the track reductions. By the flow's extraction
it ends at setup -40.8 ps (TNS -0.54 ns), hold -1.5 ps (the same with
`scan_en` released) and 32 slew misses, with no routing violation; run
035 ended at -110.8 ps, -4.1 ps and 41. The worst setup paths now run
from `dmar_cpl_tag` into the tag compare registers that the cap left
with one level of skew or none. Its sign-off (`make signoff-revision
VARIANT=base SIGNOFF_FLOW=0 RECORD=1 THREADS=12` at commit 88c08b0)
read setup -38.7 ps at SS, hold -1.5 ps at FF and 8 slew pins at SS (24
at FF); LVS, DRC, equivalence, the benches on the netlists, IR drop,
routing and port register skew passed. Its verdict, SIGNOFF FAIL, came
from the clocks check's pending row for run 035's port skew, which no
longer fails and is removed; slack, electrical and the 64-byte goal stay
open. The ECO has not been
run on it.

## Release

Release 1.0 is not made. It waits for one `make signoff` from a clean
checkout that builds and judges both revisions, and that run does not fit
one sitting yet. The base takes about 2 hours 52 minutes to a routed
database at 12 threads (run 036: synthesis and floorplan 10 minutes,
global placement 17, detailed placement 7, clock tree 26, global route
51, detailed route 61), 50 minutes in its round, 5 in its final stage and
about 2 hours 8 minutes in sign-off at 12 threads (run 035: 7,688 s):
about 6 hours alone. The ECO adds its first stage (about 40 minutes),
its route and round, and its sign-off (1 hour 44 minutes in run 023), the
routes and sign-offs taking turns for memory. Both revisions have a GDS,
a final netlist and the hand-off views from their final runs, built from
committed files but in separate runs (the ECO's on run 021, an earlier
base), and neither is signed off: the base is open on setup, hold, slew
and the 64-byte goal (run 036), the ECO on the same (run 023).

## State

The RTL was frozen at commit 1e28902, the RTL of the first routed block (run
014). The changes that followed, each with its reason: several reads in
flight per queue and used descriptors held per queue for the 64-byte rate
(review row C1), `QSTATE.BUSY` for a queue reset with a packet in flight
(M2, C11), the scatter's header register in eight copies for run 014's worst
path, registered window write selects and writeback slot choice for the
paths of runs 017 and 018, a context sweep no longer gated by reset for
run 019's worst path, parked packets for the 64-byte rate (C1, P2 to
P7, Q1 to Q6), and for the worst paths of runs 021 and 026 the completion
tag compared a cycle ahead, with port and held tags compared apart, and
park deadlines and used descriptor addresses summed beside their lookups;
for run 029's worst path, each window SRAM's own sweep counter (commit
15fe681). Three faults found in the laid-out block are mended (review rows
G1 to G3): a started packet gets through staging with one free beat
(parked packets holding the rest had hung the block), `QSTATE.BUSY` counts
a packet from its first beat, and reads on rings of fewer than four
descriptors stay within one ring size of the head. The shift mode now
times `scan_en` (G4).

Closed: the specification, interface and integration documents (clock
latency at SS, TT and FF, both pin orders, port budgets per revision);
the review tables (R1 to R13, S1 to S6, M1 to M7, P1, C1 to C14, N1 to N5,
F1 to F14, G1 to G4); the full RTL at full size with all 14 macros; the self-checking
testbench and a counter bench, all passing, the mutants check and code
coverage; three Murphi models (`make model`); the constraints of both modes
and both revisions; the flow to GDS on a designed floorplan with a fixed
outline, scan chains stitched by location, a designed clock trunk, global
routing without overflow, detailed routing, and a repair round on the
routed database that keeps the wires of unchanged nets (run 029), and a
timing ECO stage after it (off by default; run 031); the ECO
flow on the base's final database (pins placed from the integration
notes' table, only the cells that the move needs changed, its own repair
round, fill and GDS; since commit 7b9cdd4 it keeps the base's wires too,
where run 023 routed every net again), whose sign-off shows the base's clock tree, macros,
outline, other pins and logic unchanged (frozen) and the final netlist
equivalent to the RTL; the hand-off views of both revisions (`make
views`); the project's own checks; CI. `make signoff` without `VARIANT`
builds and judges both revisions, but that combined run has not been made:
each revision was judged by a run of its own.

Open, with their figures above and in `signoff/pending`:

- setup: base -38.7 ps at SS on run 036's sign-off (25 endpoints, TNS
  -0.50 ns), ECO -120.8 ps (run 023, on run 021). The
  worst paths run from `dmar_cpl_tag` into the tag compare, whose
  registers now take at most the skew that the port and insertion limits
  leave (one 24 ps level or none). A threshold-swap stage on the routed
  database (`TIMING_ECO=swap`) left the worst path as it was in a trial
  on run 036 and is off. Run 035 missed by -110.8 ps into the window SRAMs'
  write data, through slew buffers of its round. Earlier misses: the round's resizer
  (run 021), a decode beside the compare (run 022), useful skew (run
  024), clock-tree pads and a timing ECO that routed every net (run 025),
  the tag compared a cycle ahead (runs 026, 027), port buffers at their
  pins (run 030), and routing long landing nets again (run 034);
- hold: base -1.5 ps at FF at 5 endpoints on run 036's sign-off (run
  035: -4.1 ps), ECO
  -2.0 ps at FF (run 023); the routed base keeps no hold margin for flat
  timing at the tile yet;
- slew over 320 ps: base 8 pins at SS (worst 339.4 ps), 11 at TT and 24
  at FF (worst 350.6 ps) on run 036's sign-off (run 035: 41 at SS, worst
  596 ps); ECO 7 (run 023);
- the 64-byte rate (38.18 of the 42 asked);
- the utilization of the fixed outline (59.71% routed against 48%, review
  row F1) and the cell count above the estimate;
- the ECO on run 036; the columns above come from the RTL of 68f8994;
- a whole `make signoff` of both revisions within six hours (see Release);
- the integration notes' latency, hold and view figures still come from
  runs 021 and 023.

Known weaknesses, not yet tested or fixed: probes of the parked packets
showed that the read table of 24 entries, shared by all queues, stops every
queue's refills while queues hold 24 reads; a run with `--only sdc` that
was to show the ECO's 489 ps entries failing on an SDC that gives those
ports 400 ps was stopped after 30 minutes beside the sign-off and again
after 50 minutes alone (in the whole run the sdc check ended with the
timing audits, after 104 minutes), so that the entries bind is seen only
from the sign-off's sdc check passing on the right SDC; the rounds read
the nets that they change as placement estimates since run 029 (before,
as wireless: EST-0027), which do not match their routes either; flat timing with the tile has not been run.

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
