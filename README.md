# dir_slice: home directory slice

`dir_slice` is the home agent for one sixteenth of the physical address space of a 16-slice
server chip, in ASAP7 at 800 MHz. Requests from the mesh stop on the west edge are matched and
queued in a 32-entry pending table, look up an 8-way, 2,048-entry directory cache, and are
answered by the protocol engine with forwards and responses to the west and memory commands to
the east. Line data moves between the edges through a 64-line buffer. A register ring on its own
clock crosses the block north to south. The block holds 13 SRAM macros and is delivered in two
revisions, `base` and `spec` (speculative memory reads), in one outline with identical pins.

![Run R7, final database: ways north in four pairs, table macro west, line buffer south; cells in grey, pins in red](runs/r7_final.png)

**Status: not signed off.** The RTL was frozen at commit 7f5228b and has changed three times since,
each for a report or a failing test (doc/specification.rst, RTL freeze). Run R7 ran `make signoff`
as one command at commit 5bcaf06, from an empty build folder to GDS, a whole sign-off in both modes
at SS, TT and FF, and the own checks: SIGNOFF OPEN, with every miss listed in signoff/pending. The
router is bounded to three passes and left 4,760 markers, so the ECO stage repaired nothing and the
routed database misses setup by 42.5 ps and hold by 2.8 ps. Run R8 then found why the rtl check
failed (synthesis widened arrays, merged flops and recoded a register), and the synthesis of commit
b5113a8 passes that check on its floorplan database; R8 reached global route and has not been
routed, so the routed figures below are R7's, from the synthesis before that change. Every run is
on 8 threads (`NUM_CORES=8`) unless its record says otherwise, and results repeat only at a fixed
count.

| Target | Limit | Measured | Run |
|---|---|---|---|
| CI (`bash .ci/run`), clean clone, empty HOME | 20 minutes aimed | 15 min 30 s, passes (rehearsal of a30afb5; later commits change runs/ and this file only) | clean clone, empty HOME |
| Setup, func | WNS >= 0 at SS, TT, FF | -42.5 ps at SS (753 of 34,190 endpoints, TNS -5,430 ps, ingress queue into the pending table's lines), +241.6 ps at TT, +328.7 ps at FF | R7, sign-off |
| Setup, shift | WNS >= 0 at SS, TT, FF | +777.7, +906.2, +975.4 ps | R7, sign-off |
| Hold, func and shift | WNS >= 0 at SS, TT, FF | +12.0, +4.6, -2.8 ps (one scan input at FF) | R7, sign-off |
| Routing congestion | no overflow | 0 overflow; strip above the line buffer 85.9% used | R7, R8 |
| Routing (router's checker) | no marker | 4,018 router markers and 458 shorts (router bounded to three passes, which left 4,760) | R7, sign-off |
| DRC | no class beyond a stock block's | 244 markers in classes a stock block does not have (M4 spacing and bends, V4 and V5 spacing) | R7, sign-off |
| LVS | clean | 219 shorts at the router's markers; ports, wells and devices clean | R7, sign-off |
| Antenna | none | not applicable: the kit's LEF has no antenna rules | R7, sign-off |
| IR drop | 2.5% (plan 1.5%, review finding R10) | VDD 3.75% (26.3 mV) at the table's payload macro, VSS 2.24%; fed at the block's M9 pins | R7, sign-off |
| Power on the workload run | none stated | 83.1 mW at TT | R7, sign-off |
| Clock slew at TT | 60 ps | 228.0 ps, 184 of 16,546 clock pins over | R7, sign-off |
| Signal slew | 320 ps | 117 pins over at SS (worst 564.2 ps), 98 at TT, none at FF | R7, sign-off |
| Port-register skew | 62.5 ps | 43.5 ps at SS, 30.1 ps at TT, 25.4 ps at FF | R7, sign-off |
| Clock skew of clk (insertion delay) | none stated | SS 217.9 ps (312 to 530), TT 187.4 ps (232 to 420), FF 170.1 ps (188 to 358) | R7, make design-report |
| Equivalence, final against synthesized netlist | equal | every output, register and macro input proved equal | R7, sign-off |
| RTL against synthesized netlist | equal | R7: 2 outputs, 4,957 of 14,222 register next states and 935 macro inputs differ; R8's synthesis passes (4 of 52,966 points on random runs), not yet routed | R7, sign-off; R8, rtl check alone |
| Request to memory command, uncontended | 6 cycles | 5 | B4, R7 sign-off |
| Fill beat east to west, uncontended | 4 cycles | 3 | B4, R7 sign-off |
| Sustained requests | 2.0 cycles a request | 1.935 | B4, R7 sign-off |
| Sustained lines through the line buffer | 2.0 cycles a line | 1.932 | B4, R7 sign-off |
| Testbench, RTL and synthesized netlist | every run passes | 12 of 12 on the RTL; every run on the netlist | R7, sign-off |
| Coverage | 90% of lines and branches | 100% (1,425) and 100% (557) | R7, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | R7, sign-off |
| Cells, buffers and ties aside | 100,000 planned, 150,000 at most | 83,126 synthesized, 90,517 standard cells placed (R7); 79,267 synthesized, 87,816 at global route (R8) | R7, R8 |
| Utilization | 50% (band 45% to 56%) | 55.3% final (cells 13,512 um2, taps 108 um2, macros 6,844 um2) | R7, make design-report |
| SLVT share | at most 32% | 13.5% (12,181 of 90,517) | R7, make design-report |
| Outline | 3:2, west-east long | core 235.332 x 157.140 um, die 237.492 x 159.300 um (37,832 um2), fixed at RTL freeze | R1 |
| Protocol and pipeline models | no error, no deadlock | pass: 6.7 M states in 127 s, 2.9 M in 63 s | make model |
| Scan chains | 16 chains, every flop shifts | 15 core chains of 1,096 flops and a ring chain of 106 shift clean on the final netlist; 16,546 scan flops | R7, make scan-shift |
| Four-state simulation | no control output unknown after reset | passes | R7, make four-state |

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants,goals`
(the testbench, coverage and mutants), the flow through global placement and scan stitching (failing on an unconstrained
endpoint, an SDC object that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the stitched database, and `scripts/check_floorplan.py`, which holds the
placement to the floorplan and scan targets and is run once on a database with planted faults,
where it must fail.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make eco` (extracted timing
of the routed database, with repair and reroute of whatever misses), `make final` (fill and GDS),
`make own-checks` (scan shift simulation, four-state Icarus run, utilization, SLVT share and
clock report, each with its planted-fault test), `make handoff` (abstract, netlist, SPEF,
Liberty and SDC from the final database), `make signoff` (from a clean checkout to GDS, then the
whole sign-off and the own checks; hours, outside CI) and `make model` (the Murphi models,
outside CI; needs the Debian package rumur).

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

- No database is signed off. signoff/pending lists every miss of run R7 with its figure: routing,
  DRC and LVS (router markers left by a router bounded to three passes), setup at SS and one hold
  path at FF, clock and signal slew, IR drop, and the RTL-to-netlist comparison.
- The synthesis of commit b5113a8 passes the rtl check on its floorplan database (run R8), but
  it has not been routed; the routed database of R7 comes from the synthesis before it and still
  fails the check. R8's netlist keeps 317 flops that duplicate others in the RTL.
- The router is bounded to three passes, which leaves 4,760 markers, most of them M2 end-of-line
  keep-outs beside cell pins and M3 spacing; more passes, or more room for pin access on M2, are
  the next step, and the ECO stage repairs timing only on a route without markers.
- Clock slew at TT reached 228 ps, 184 pins over, worst at the line buffer's `dat_data` registers
  (R5: 165 ps).
- Review finding R16 is fixed for the case that the overload run holds, and stays open in a
  narrower form: the slice still hangs if more writebacks have their data ahead of blocked headers
  than it has data lines left for them (doc/design_review.rst). No run holds that case.
- Two surviving mutants are held equivalent at the ports (doc/verification.rst).
- The cell count is well over the plan's 50,000; `PENDING_ENTRIES` stays at 32 (runs/t1_placement.rst).
- The `spec` revision is not started.
- The three handshake crossings of ring_registers repeat one pattern and could share a module;
  in scripts/, the PNG writer (layout picture, congestion map) and the per-corner library loading
  (design report, hand-off) are repeated and could be shared.
