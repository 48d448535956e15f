# dir_slice: home directory slice

`dir_slice` is the home agent for one sixteenth of the physical address space of a 16-slice
server chip, in ASAP7 at 800 MHz. Requests from the mesh stop on the west edge are matched and
queued in a 32-entry pending table, look up an 8-way, 2,048-entry directory cache, and are
answered by the protocol engine with forwards and responses to the west and memory commands to
the east. Line data moves between the edges through a 64-line buffer. A register ring on its own
clock crosses the block north to south. The block holds 13 SRAM macros and is delivered in two
revisions, `base` and `spec` (speculative memory reads), in one outline with identical pins.

![Run R3 at global route: ways north in four pairs, table macro west, line buffer south; cells in grey, pins in red](runs/r3_placed.png)

**Status: not signed off.** The RTL was frozen at commit 7f5228b and has changed three times since,
each for a report or a failing test (doc/specification.rst, RTL freeze). Run R3 took the current
RTL through placement, the clock tree and global route on the outline fixed at freeze; its first
detailed-route pass left 42,178 markers, mostly on M2. Run R4 repeats global route with more
room on M2 (34,201 markers after the first pass, 5,541 after the second) and bounds the router to two passes, so that the
run reaches GDS and a whole sign-off with its markers listed. No GDS or whole sign-off run exists
yet. The figures below come from the runs named,
whose records are in runs/. Runs R1 to R4 are on 8 threads (`NUM_CORES=8`), and results repeat
only at that count.

| Target | Limit | Measured | Run |
|---|---|---|---|
| CI (`bash .ci/run`), clean clone, empty HOME | 20 minutes aimed | about 14 minutes, passes (function 5.5, flow 6, checks 1, early sign-off 2) | commits 4b426fa and b289c35 |
| Core clock, setup at SS with 5% OCV | 1,250 ps, WNS >= 0 | +2.9 ps placed (ideal clocks); -0.5 ps after the tree and repair; -25.8 ps, TNS -1,871.3 ps at global route (estimated wires) | R3 |
| Hold at FF and SS | WNS >= 0 | +8.4 ps at FF, +24.6 ps at SS at global route (estimated wires); 10,255 hold buffers | R3 |
| Routing congestion | no overflow | 0 overflow at global route; strip above the line buffer 85.6% used | R3 |
| Detailed route | no marker | 42,178 markers after the first pass (two thirds on M2); with more room on M2, 34,201 after the first and 5,541 after the second | R3, R4 |
| Request to memory command, uncontended | 6 cycles | 5 | B4, latency run |
| Fill beat east to west, uncontended | 4 cycles | 3 | B4, latency run |
| Sustained requests | 2.0 cycles a request | 1.935 | B4, workload run |
| Sustained lines through the line buffer | 2.0 cycles a line | 1.932 | B4, workload run |
| Testbench | every run passes | 12 of 12 | B4 |
| Coverage | 90% of lines and branches | 100% and 100% | B4 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | B4 |
| Cells | 50,000 planned, 100,000 ceiling | 83,139 instances synthesized, 13 macros included | R3 |
| Utilization | 50% | 52.5% stitched, 53% placed, 58% at global route | R3 |
| Outline | 3:2, west-east long | core 235.332 x 157.140 um, die 237.492 x 159.300 um (37,832 um2), fixed at RTL freeze | R1 |
| Protocol and pipeline models | no error, no deadlock | pass: 6.7 M states in 127 s, 2.9 M in 63 s | make model |
| Scan chains | 16 chains, every flop shifts | 15 core chains of 1,096 flops and a ring chain of 106 shift clean; 16,546 scan flops, none left out | R3, make scan-shift at global route |
| Four-state simulation | no control output unknown after reset | passes | make four-state |
| SLVT share | at most 32% | not yet measured on R3 (11.3% at R1's global route) | R1 |
| Clock skew of clk at SS | none stated | 264.2 ps at global route (estimated wires) | R3 |
| IR drop, DRC, LVS, power | doc/specification.rst | not yet measured: no final database | none |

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

- Detailed routing has not finished on the current RTL (runs/r3_full_pass.rst); no GDS, final
  netlist or whole sign-off run exists. signoff/pending lists every check that has not passed.
- Review finding R16 is fixed for the case that the overload run holds, and stays open in a
  narrower form: the slice still hangs if more writebacks have their data ahead of blocked headers
  than it has data lines left for them (doc/design_review.rst). No run holds that case.
- Two surviving mutants are held equivalent at the ports (doc/verification.rst).
- The cell count is 66% over the planned 50,000; `PENDING_ENTRIES` stays at 32 (runs/t1_placement.rst).
- Utilization reaches 58% at global route against the 50% target, of which about 4 points are
  10,255 hold buffers. clk's skew of 258 to 264 ps between gated and free branches causes most of
  them; chains stitched by clock gate as well as by place would need fewer.
- The `spec` revision is not started.
- The three handshake crossings of ring_registers repeat one pattern and could share a module;
  in scripts/, the PNG writer (layout picture, congestion map) and the per-corner library loading
  (design report, hand-off) are repeated and could be shared.
