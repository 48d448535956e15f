# dir_slice: home directory slice

`dir_slice` is the home agent for one sixteenth of the physical address space of a 16-slice
server chip, in ASAP7 at 800 MHz. Requests from the mesh stop on the west edge are matched and
queued in a 32-entry pending table, look up an 8-way, 2,048-entry directory cache, and are
answered by the protocol engine with forwards and responses to the west and memory commands to
the east. Line data moves between the edges through a 64-line buffer. A register ring on its own
clock crosses the block north to south. The block holds 13 SRAM macros and is delivered in two
revisions, `base` and `spec` (speculative memory reads), in one outline with identical pins.

![Placed layout, run T1: ways north, table macro west, line buffer south; cell density in grey](runs/t1_placed.png)

**Status: not signed off.** The design is at its trial netlist: full RTL, testbench, constraints
and the flow through detailed placement. Clock tree, routing, GDS and the whole sign-off run are
not done yet. The figures below come from the runs named, on the commits given in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1,250 ps, WNS >= 0 | WNS -31.8 ps, TNS -46.3 ps after detailed placement, ideal clocks; -86.2 ps at trial global route | T1 |
| Request to memory command, uncontended | 6 cycles | 5 | B1, latency run |
| Fill beat east to west, uncontended | 4 cycles | 3 | B1, latency run |
| Sustained requests | 2.0 cycles a request | 2.535 (miss) | B1, workload run |
| Sustained lines through the line buffer | 2.0 cycles a line | 2.536 (miss) | B1, workload run |
| Cells | 50,000 planned, 100,000 ceiling | 71,899 synthesized | T1 |
| Utilization | 50% | 50.0% at floorplan, 51% after placement | T1 |
| Outline | 3:2, west-east long | core 233.2 x 155.5 um | T1 |
| Routing congestion | no overflow | 0 overflow at trial global route | T1 |
| Protocol and pipeline models | no error, no deadlock | pass: 6.7 M states in 127 s, 2.9 M in 63 s | make model |
| Hold at FF, SLVT share, IR drop, DRC, LVS | see doc/specification.rst | not run | none |

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/dir_slice.toml --only lock,design,bench`, the flow through
global placement and scan stitching (failing on an unconstrained endpoint, an SDC object that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the stitched
database, and `scripts/check_floorplan.py`, which holds the placement to the floorplan and scan
targets and is run once on a database with planted faults, where it must fail.

Other targets: `make synth`, `make floorplan`, `make place`, `make route-trial`, `make model`
(the Murphi models, outside CI; needs the Debian package rumur).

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

- The workload run misses both throughput limits at 2.5 cycles (runs/bench.rst). It stays in the
  bench as a listed miss; mutants are not judged until every run passes.
- The Murphi models found three faults in the written rules (doc/models.rst): an INV that meets an
  outstanding read, way reservations registered at E3 instead of E2, and a stale link-queue entry
  after hand-over. The models carry the fixed rules; the interface, the microarchitecture note and
  the RTL are not yet checked against them, and the bench cases are not yet written.
- Setup at placement is 31.8 ps short, on the ingress credit count behind the accept stage.
- The cell count is 44% over the planned 50,000.
- Not done: clock tree, hold repair, routing, GDS, the whole sign-off run, coverage, the four-state
  Icarus check, the scan shift simulation, the `spec` revision.
- The three handshake crossings of ring_registers repeat one pattern and could share a module.
- Open weakness R16 of doc/design_review.rst (writeback data ahead of its header with a blocked
  request class).
