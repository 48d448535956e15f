# dir_slice: home directory slice

`dir_slice` is the home agent for one sixteenth of the physical address space of a 16-slice
server chip, in ASAP7 at 800 MHz. Requests from the mesh stop on the west edge are matched and
queued in a 32-entry pending table, look up an 8-way, 2,048-entry directory cache, and are
answered by the protocol engine with forwards and responses to the west and memory commands to
the east. Line data moves between the edges through a 64-line buffer. A register ring on its own
clock crosses the block north to south. The block holds 13 SRAM macros and is delivered in two
revisions, `base` and `spec` (speculative memory reads), in one outline with identical pins.

![Run R9, final database: ways north in four pairs, table macro west, line buffer south; cells in grey, pins in red](runs/r9_final.png)

**Status: not signed off.** Run R9 routed the synthesis of run R8 to no router marker (eight
passes, 4 hours on 8 threads) and signed it off: the rtl check, DRC and LVS pass on a routed
database for the first time, and what stays open is 26 shorts of an M2 supply rail into the way
macros' obstruction, setup at SS (-45.1 ps), hold at FF (-7.8 ps), clock and signal slew and IR
drop, each in signoff/pending. R9's ECO stage was stopped for time, so none of its setup, hold or
slew misses were repaired. R9 ran its stages by hand on R8's build and is not a `make signoff`
from a clean checkout. Since R9, the RTL closes review finding R16 (commit 33dd648) and drops 91
duplicate flops, and the flow has the macro grids of run I1, the balanced clock tree of run C1,
pin access padding (run D1) and a router bound of eleven passes; run R10 took all of it to global
route with setup and hold met (SS 0.0 ps, FF +10.0 ps) and no overflow, but nothing of HEAD has
been routed. Every run is on 8 threads (`NUM_CORES=8`) unless its record says otherwise, and
results repeat only at a fixed count.

| Target | Limit | Measured | Run |
|---|---|---|---|
| CI (`bash .ci/run`), clean clone, empty HOME | 20 minutes aimed | 14 min 5 s, passes (rehearsal of 0eae8db; later commits change the README only) | clean clone, empty HOME |
| Setup, func | WNS >= 0 at SS, TT, FF | -45.1 ps at SS (161 of 34,762 endpoints, TNS -1,443 ps; ports -11.9 ps), +222.6 ps at TT, +315.5 ps at FF, before ECO repair; HEAD at global route: SS 0.0 ps | R9, sign-off; R10, flow |
| Setup, shift | WNS >= 0 at SS, TT, FF | +794.3, +917.8, +984.3 ps | R9, sign-off |
| Hold, func and shift | WNS >= 0 at SS, TT, FF | +24.8, +9.5, -7.8 ps (11 endpoints at FF) | R9, sign-off |
| Routing congestion | no overflow | 0 overflow; strip above the line buffer 86.4% used | R10, global route |
| Routing (router's checker) | no marker | 0 router markers after eight passes; 26 shorts of the core M2 VDD rail into the way macros' obstruction | R9, sign-off |
| DRC | no class beyond a stock block's | none | R9, sign-off |
| LVS | clean | clean (ports, wiring, wells; the kit has no device deck) | R9, sign-off |
| Antenna | none | not applicable: the kit's LEF has no antenna rules | R9, sign-off |
| IR drop | 2.5% (plan 1.5%, review finding R10) | VDD 3.76% at the table's payload macro, VSS 2.25% (grid before I1); with the macro grids 1.33% and 1.26% on R7's database with the grid rebuilt | R9, sign-off; I1 |
| Power on the workload run | none stated | 83.3 mW at TT | R9, sign-off |
| Clock slew | 60 ps | 176.2 ps at TT, 150 of 16,832 clock pins over (tree before C1); C1's tree at global route: 73.4 / 57.9 / 51.8 ps at SS / TT / FF | R9, sign-off; C1 |
| Signal slew | 320 ps | 161 pins over at SS (worst 552.9 ps), 52 at TT, 7 at FF | R9, sign-off |
| Port-register skew | 62.5 ps | 39.2 ps at SS, 29.1 ps at TT, 23.7 ps at FF | R9, sign-off |
| Clock skew of clk | about 80 ps at SS aimed | R9 routed (R8's tree): SS 141.2 ps (309.0 to 450.1), TT 109.3, FF 96.1; C1's tree at global route: SS 101.2, TT 77.0, FF 63.4 ps | R9, make design-report; C1 |
| Equivalence, final against synthesized netlist | equal | every output, register and macro input proved equal | R9, sign-off |
| RTL against synthesized netlist | equal | passes (3 of 52,966 points on random runs); HEAD's synthesis passes on its floorplan database (4 of 49,996) | R9, sign-off; R10 |
| Request to memory command, uncontended | 6 cycles | 5 | HEAD, function run |
| Fill beat east to west, uncontended | 4 cycles | 3 | HEAD, function run |
| Sustained requests | 2.0 cycles a request | 1.937 | HEAD, function run |
| Sustained lines through the line buffer | 2.0 cycles a line | 1.942 | HEAD, function run |
| Testbench, RTL and synthesized netlist | every run passes | 12 of 12 on HEAD's RTL (wb_order included); every run on R9's netlist | HEAD, function run; R9 |
| Coverage | 90% of lines and branches | 100% (1,368) and 100% (544) | HEAD, function run |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | HEAD, function run |
| Cells | the requirements plan about 50,000; the specification's limit is 100,000, which the size check takes as its planned figure and fails above 150,000 | 71,729 synthesized without buffers and ties (78,906 standard cells, run S2); HEAD synthesizes 74,056 cells, 81,405 at global route | S2, R10 |
| Utilization | 50% (band 45% to 56%) | 55.2% final (R9, 87,816 standard cells); HEAD 53% at global route | R9, make design-report; R10 |
| Density beside the table, the arbiter and the fill bypass | 60% (room for the spec revision) | 62.9%, 60.1%, 65.9% (90th percentile of 10 um bins) | R7 final, make design-report |
| SLVT share | at most 32% | 16.2% final (R9); HEAD 15.1% at global route | R9, make design-report; R10 |
| Outline | at most 37,833 um2 of die (goal) | core 235.332 x 157.140 um, die 237.492 x 159.300 um (37,832 um2), fixed at RTL freeze | R9, sign-off |
| Protocol and pipeline models | no error, no deadlock | pass: 4.0 M states in 72 s, 2.9 M in 49 s | HEAD, make model |
| Scan chains | 16 chains, every flop shifts | 15 core chains of 1,115 or 1,116 flops and a ring chain of 104 shift clean on the final netlist; 16,832 scan flops | R9, make scan-shift |
| Four-state simulation | no control output unknown after reset | passes | R9, make four-state |

"HEAD, function run" is `signoff run --only lock,design,bench,coverage,mutants,placement,goals`
at commit 33dd648, the check that CI runs.

## Test command

    bash .ci/run

It runs `make ci`: the flow through global placement and scan stitching (failing on an
unconstrained endpoint, an SDC object that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the stitched database, `scripts/check_floorplan.py`, which holds
the placement to the floorplan and scan targets and is run once on a database with planted faults,
where it must fail, and `signoff run signoff/dir_slice.toml --only
lock,design,bench,coverage,mutants,placement,goals` on the detail-placed database that it built, so
that the goals include the die area as well as the throughput and latency. `make bench-spec` then
runs the same function checks on the `spec` revision with `signoff/dir_slice_spec.toml`, after its
synthesis, floorplan and a quick placement without timing, from which the die is measured.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make eco` (extracted timing
of the routed database, with repair and reroute of whatever misses), `make final` (fill and GDS),
`make own-checks` (scan shift simulation, four-state Icarus run, utilization, SLVT share,
density beside the spec revision's logic and clock report, each with its planted-fault test),
`make ir-map` (pictures of the sign-off's drop on each rail), `make handoff` (abstract, netlist, SPEF,
Liberty and SDC from the final database), `make signoff` (from a clean checkout to GDS, then the
whole sign-off and the own checks; hours, outside CI) and `make model` (the Murphi models,
outside CI; needs the Debian package rumur).

The `spec` revision is built by the same targets with `REVISION=spec` (for example
`make REVISION=spec place`) into build/spec. Its RTL is a copy of rtl/ with eco/spec.patch and the
files of eco/rtl/ applied, which `make spec-rtl` writes to build/spec/rtl. `make signoff` signs off
both revisions, base first, and `make signoff-base` or `make signoff-spec` signs off one.
`make signoff-spec` builds the base's final database first, because the frozen check compares the
outline and pins of `spec` with it.

## Tools

The project needs the installed `signoff` command (the sign-off of this design; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys
with read_slang, Verilator 5, Icarus Verilog and KLayout. `.ci/run` checks for them and installs
the Debian packages it can.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `dir_pkg.sv` holds the shared types |
| tb/ | the self-checking testbench and its models; tb/macros/ the macro simulation models |
| model/ | Python reference model and the Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/, scripts/ | ORFS synthesis settings, the project's own Tcl stages and checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, microarchitecture, verification, design review, integration notes |
| runs/ | run table, run records and the layout picture |

## Open items

- No database is signed off. signoff/pending lists every miss of run R9 with its figure: 26 shorts
  of an M2 supply rail into the way macros' obstruction, setup at SS and hold at FF, clock and
  signal slew, and IR drop. The design report's density beside the pending table, the command
  arbiter and the fill bypass misses 60% (R7 final) and is listed too.
- HEAD has not been through `make signoff`. Its RTL (the R16 fix and the duplicate flops removed)
  and flow (macro grids, clock tree, padding, router bound, ECO stage) reached global route in run
  R10 only; the IR fix of run I1 is measured on R7's database with the grid rebuilt, not on a
  routed one.
- The ECO stage's reroute on R9's route restarted the router's first pass over the whole die
  (36.8 GB, 20% in 8.5 minutes) and was stopped for time, so the ECO repair of setup, hold and slew
  on a routed database has not yet run to the end.
- Clock skew at SS is 101.2 ps at global route with C1's tree, above the 80 ps aimed at, and three
  clock pins stay over 60 ps at SS. Scan chains now cross gate clones, which raised the hold
  buffers after the tree to about 2,800; stitching chains by clone group is the likely fix.
- A partial placement blockage cannot thin placement here, since the placement check counts a
  cell inside one as outside every row; the density beside the spec revision's logic needs
  another means.
- The testbench's checks for WB_ACK before the writeback data, a forward between WB_GO and WB_ACK,
  a shared home, a line write before its data, and WB_GO to an agent with no data have not been
  seen to fail on a faulty RTL. The slice matches WB_DATA by home alone, and no run sends data from
  another agent naming a waiting writeback's entry.
- Two surviving mutants are held equivalent at the ports (doc/verification.rst).
- The `spec` revision has a specification (doc/speculative_read.rst) and a design review (findings
  S1 to S7; S6 and S7 open), but no model, RTL, testbench or layout.
- The ir check adds the configuration's `macro_mw` to the macros' own Liberty power (4.94 mW at
  the payload macro), which may count a macro twice; this is not settled.
- Placed databases before the final stage cannot be read by Yosys, because the scan enable tree's
  nets share their buffers' names until the final stage renames them.
- The three handshake crossings of ring_registers repeat one pattern and could share a module;
  in scripts/, the per-corner library loading (design report, hand-off) is repeated; the message
  model pops its forward queues and its FIFOs with two procedures of one shape, and two of the
  testbench's drain loops repeat each other.
