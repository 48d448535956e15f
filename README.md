# dir_slice: home directory slice

`dir_slice` is the home agent for one sixteenth of the physical address space of a 16-slice
server chip, in ASAP7 at 800 MHz. Requests from the mesh stop on the west edge are matched and
queued in a 32-entry pending table, look up an 8-way, 2,048-entry directory cache, and are
answered by the protocol engine with forwards and responses to the west and memory commands to
the east. Line data moves between the edges through a 64-line buffer. A register ring on its own
clock crosses the block north to south. The block holds 13 SRAM macros and is delivered in two
revisions, `base` and `spec` (speculative memory reads), in one outline with identical pins.

![Run R5, final database: ways north in four pairs, table macro west, line buffer south; cells in grey, pins in red](runs/r5_final.png)

**Status: not signed off.** The RTL was frozen at commit 7f5228b and has changed three times since,
each for a report or a failing test (doc/specification.rst, RTL freeze). Run R5 took commit
163319e from an empty build folder to GDS and a whole sign-off in both modes at SS, TT and FF:
SIGNOFF OPEN (run R5b), with every miss listed in signoff/pending. The router is bounded to three passes
and left 4,408 markers, so the ECO stage repaired nothing and the routed database still misses
setup by 86 ps. Run R6 then ordered the scan chains by clock gate, which cut the hold cells of the
clock-tree stage from 9,914 to 2,305 and brought utilization to 55% at global route; R6 has not
been routed, so the routed figures below are R5's, from the flow before that change. Every run is
on 8 threads (`NUM_CORES=8`) unless its record says otherwise, and results repeat only at a fixed
count.

| Target | Limit | Measured | Run |
|---|---|---|---|
| CI (`bash .ci/run`), clean clone, empty HOME | 20 minutes aimed | 12 min 37 s, passes (rehearsal of 67d1955 with the chain order of 5574200) | clean clone, empty HOME |
| Setup, func | WNS >= 0 at SS, TT, FF | -86.0 ps at SS (204 of 34,190 endpoints, TNS -1,988 ps, into line buffer macro 3), +178.7 ps at TT, +251.5 ps at FF | R5, sign-off |
| Setup, shift | WNS >= 0 at SS, TT, FF | +786.9, +913.2, +981.1 ps | R5, sign-off |
| Hold, func and shift | WNS >= 0 at SS, TT, FF | +21.5, +12.0, +2.9 ps | R5, sign-off |
| Routing congestion | no overflow | 0 overflow; strip above the line buffer 86.4% used (85.9% in R6) | R5, R6 |
| Routing (router's checker) | no marker | 3,676 router markers and 380 shorts (router bounded to three passes, which left 4,408) | R5b, sign-off |
| DRC | no class beyond a stock block's | 232 markers in classes a stock block does not have (M4 spacing and bends, V4 and V5 spacing) | R5b, sign-off |
| LVS | clean | 197 shorts at the router's markers; ports, wells and devices clean | R5b, sign-off |
| Antenna | none | passes; the kit's LEF has no antenna rules | R5, sign-off |
| IR drop | 2.5% (plan 1.5%, review finding R10) | VDD 3.75% (26.3 mV) at the table's payload macro, VSS 2.24%; fed at the block's M9 pins | R5, sign-off |
| Power on the workload run | none stated | 83.1 mW at TT (macros 63.3, clock 4.4, leakage 1.9) | R5, sign-off |
| Clock slew at TT | 60 ps | 165.3 ps, 191 of 16,546 clock pins over | R5, sign-off |
| Signal slew | 320 ps | 137 pins over at SS (worst 555.7 ps), 105 at TT, 13 at FF | R5, sign-off |
| Port-register skew | 62.5 ps | 28.8 ps at SS, 21.3 ps at TT | R5, sign-off |
| Clock skew of clk (insertion delay) | none stated | SS 176.2 ps (314 to 491), TT 151.9 ps (231 to 383), FF 138.5 ps (184 to 323) | R5, make design-report |
| Equivalence, final against synthesized netlist | equal | every output, register and macro input proved equal | R5, sign-off |
| RTL against synthesized netlist | equal | 2 outputs, 4,988 of 14,190 register next states and 929 macro inputs differ; cause not found | R5, sign-off |
| Request to memory command, uncontended | 6 cycles | 5 | B4, R5 sign-off |
| Fill beat east to west, uncontended | 4 cycles | 3 | B4, R5 sign-off |
| Sustained requests | 2.0 cycles a request | 1.935 | B4, R5 sign-off |
| Sustained lines through the line buffer | 2.0 cycles a line | 1.932 | B4, R5 sign-off |
| Testbench, RTL and synthesized netlist | every run passes | 12 of 12 on the RTL; every run on the netlist | R5, sign-off |
| Coverage | 90% of lines and branches | 100% (1,425) and 100% (557) | R5, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | R5, sign-off |
| Cells, buffers and ties aside | 100,000 planned, 150,000 at most | 75,478 logic cells (83,126 synthesized); 98,713 standard cells placed, 90,517 in R6 | R5, R6 |
| Utilization | 50% (band 45% to 56%) | 57.6% final (cells 14,351 um2, taps 108 um2, macros 6,844 um2); 55% at global route in R6 | R5, R6 |
| SLVT share | at most 32% | 12.2% (12,079 of 98,713) | R5, make design-report |
| Outline | 3:2, west-east long | core 235.332 x 157.140 um, die 237.492 x 159.300 um (37,832 um2), fixed at RTL freeze | R1 |
| Protocol and pipeline models | no error, no deadlock | pass: 6.7 M states in 127 s, 2.9 M in 63 s | make model |
| Scan chains | 16 chains, every flop shifts | 15 core chains of 1,096 flops and a ring chain of 106 shift clean on the final netlist; 16,546 scan flops | R5, make scan-shift |
| Four-state simulation | no control output unknown after reset | passes | R5, make four-state |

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

- No database is signed off. signoff/pending lists every miss of run R5 with its figure: routing,
  DRC and LVS (router markers left by a router bounded to three passes), setup at SS, clock and
  signal slew, IR drop, the RTL-to-netlist comparison, and utilization in the design report.
- The rtl check finds differences between the RTL and the synthesized netlist (mem_cmd_op[1:0],
  4,988 register next states, 929 macro inputs) whose cause has not been found. The final netlist
  proves equal to the synthesized one, and every bench run passes on the synthesized netlist.
- The scan chain order of run R6 (by clock gate) is in the flow but has not been routed; the
  routed figures are R5's.
- The router is bounded to three passes, which leaves 4,408 markers, most of them M2 end-of-line
  keep-outs beside cell pins; more passes, or more room for pin access on M2, are the next step.
- Review finding R16 is fixed for the case that the overload run holds, and stays open in a
  narrower form: the slice still hangs if more writebacks have their data ahead of blocked headers
  than it has data lines left for them (doc/design_review.rst). No run holds that case.
- Two surviving mutants are held equivalent at the ports (doc/verification.rst).
- The cell count is well over the plan's 50,000; `PENDING_ENTRIES` stays at 32 (runs/t1_placement.rst).
- The `spec` revision is not started.
- The three handshake crossings of ring_registers repeat one pattern and could share a module;
  in scripts/, the PNG writer (layout picture, congestion map) and the per-corner library loading
  (design report, hand-off) are repeated and could be shared.
