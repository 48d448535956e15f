Runs
====

Each row is one run of the flow or of the testbench that decided something. The flow figures are
at the slow corner (SS, 0.63 V, 100 C) in func, with 5% derates, uncertainty, scan flops and clock
gates in. Up to detailed placement the clocks are ideal and the parasitics estimated from
placement; after the clock tree the clocks are propagated, and hold is at FF. A short record of
each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or state
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - T1, `t1_placement.rst`
     - RTL of 17:30, flow of commit 4caa099
     - detailed placement; trial global route
     - -31.8 (placed), -86.2 (global route)
     - -46.3 (placed), -3,410 (global route)
     - not run
     - 0 (trial global route)
     - not run
     - 16,767 synthesized (71,899 cells); 18,370 placed, 51% of the core
   * - B1, `bench.rst`
     - commit d5f0bb3
     - testbench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 10 runs pass; workload 2.5 cycles a request against 2.0
   * - B2, `bench.rst`
     - commit ba5fb5b (RTL of a48c438)
     - testbench on RTL; synthesized netlist timed without wires
     - +106.6 (synthesis only; -4.1 at 81aa19b)
     - 0 (synthesis only)
     - not run
     - n/a
     - n/a
     - 17,114 synthesized (77,381 cells); 10 of 10 runs pass, workload 1.935 cycles a request and a line against 2.0
   * - B3, `bench.rst`
     - commit 7f5228b
     - testbench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 12 runs pass (overload fails on R16); workload 1.935 cycles a request and a line against 2.0
   * - B4, `bench.rst`
     - commit 840adf4
     - testbench on RTL; coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass; workload 1.935 a request, 1.932 a line; coverage 100%; mutants 28 of 30 and 20 of 20
   * - B5, `b5_rtl_faults.rst`
     - 65c0b41 (mended RTL of 9823614) and the same tree with the RTL of 35f6aea
     - testbench on RTL (base at 800 and 850 MHz, spec); module tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before the mends: bench 14 of 16 (base), 15 of 16 (spec), the ring registers' module test fails; after: 16 of 16 in each, module tests pass, figures unchanged
   * - A1, `a1_backend.rst`
     - RTL of b38696d, flow scripts being written
     - global route (stopped)
     - -38.8 (placed), -19.8 (after the tree and repair), -428.3 (global route)
     - -59.5 (placed), -83.4 (after the tree and repair)
     - -28.6 at FF after repair
     - 0 after 45 extra iterations (29.5 min)
     - not run
     - 18,851 placed (51%); 20,287 after the tree and repair (55%)
   * - S1, `s1_timing_study.rst`
     - copies of R1's databases, RTL of 7f5228b
     - clock tree and repair (estimated wires)
     - -0.0 with the way pairs turned and accept-loaded registers ungated, against -0.2
     - -0.0, against -0.3
     - +9.8 at FF
     - not run
     - not run
     - 20,965 after the tree and repair, against 20,528
   * - R1, `r1_first_pass.rst`
     - RTL of 7f5228b, flow of a8278c0 and 24e5f5c
     - detailed route, first pass (stopped)
     - -61.0 (placed), -0.2 (after the tree and repair), -38.7 (global route, after repair)
     - -210.6 (placed), -0.3, -361.3
     - +0.8 at FF, +23.1 at SS (global route)
     - 0 after 11 extra iterations
     - 33,418 router markers after the first pass; no GDS
     - 18,772 placed (51%); 20,711 after global route (56%)
   * - R2, `r2_accept_and_scan_enable.rst`
     - RTL of 30c1aee (R16), flow of 5c5e254
     - clock tree repair (stopped)
     - -31.6 (placed), -38.5 (after the tree, first repair), -85.3 (after hold repair)
     - -7,193.5 (placed), -10,023.0, -22,349.1
     - 8,037 hold buffers, not finished
     - not run
     - not run
     - 19,727 placed (53%)
   * - R3, `r3_full_pass.rst`
     - RTL of 7e3c109, flow of 4b426fa
     - detailed route, second pass
     - +2.9 (placed), -0.5 (after the tree and repair), -25.8 (global route, after repair)
     - 0 (placed), -0.9, -1,871.3
     - +8.4 at FF, +24.6 at SS (global route); 10,255 hold buffers
     - 0 (3 minutes)
     - 42,178 router markers after the first pass
     - 19,679 placed (53%); 21,297 after global route (58%)
   * - R4, `r4_route_layers.rst`
     - R3's clock-tree database, global route of 1edea6d, router of cd8d513
     - detailed route, second pass (bounded to two)
     - -70.6 (right after global route), -97.4 (after repair)
     - -61,976.9, -1,137.1
     - +7.5 at FF, +25.8 at SS (global route)
     - 0 (2 minutes 45 s)
     - 34,201 router markers after the first pass (R3: 42,178), 5,541 after the second
     - 21,302 after global route (58%)
   * - R5, `r5_full_pass.rst`
     - commit 163319e from an empty build folder; ECO stage and later again at 67d1955 plus its fix (R5b)
     - GDS and a whole sign-off, both modes, SS, TT and FF
     - -86.0 (func SS, extracted), +178.7 (TT), +251.5 (FF)
     - -1,988
     - +21.5 at SS, +12.0 at TT, +2.9 at FF
     - 0
     - 4,408 router markers after three passes; R5b: 3,676 markers of the router's checker, 232 deck markers beyond a stock block's, 197 LVS shorts
     - 21,302 (57.6% with taps and macros); 98,713 standard cells
   * - R6, `r6_scan_by_clock_gate.rst`
     - commit 163319e with chains ordered by clock gate, 4 threads
     - global route
     - +0.4 (after the tree and repair), -18.0 (global route, after repair)
     - 0, -160.5
     - +6.1 at FF, +28.7 at SS (global route); 2,305 hold cells after the tree (R5: 9,914)
     - 0
     - not run
     - 20,431 after the tree (55%), 20,463 after global route (55%)
   * - R7, `r7_make_signoff.rst`
     - commit 5bcaf06 from an empty build folder, ``make signoff`` as one command
     - GDS, a whole sign-off in both modes at SS, TT and FF, and the own checks
     - -42.5 (func SS, extracted), +241.6 (TT), +328.7 (FF)
     - -5,430
     - +12.0 at SS, +4.6 at TT, -2.8 at FF (one scan input)
     - 0
     - 4,760 router markers after three passes; 4,018 markers of the router's checker, 244 deck markers beyond a stock block's, 219 LVS shorts
     - 20,463 (55.3% with taps and macros); 90,517 standard cells
   * - R8, `r8_synthesis_keeps_flops.rst`
     - commit b5113a8, 4 threads
     - global route; rtl check on the floorplan database
     - -6.9 (after the tree and repair), -22.9 (global route, after repair)
     - -7.4, -60.6
     - +8.7 at FF, +28.5 at SS (global route)
     - 0
     - not run; rtl check passes (R7's synthesis: 4,986 register next states differ)
     - 17,582.5 synthesized (79,267 cells); 20,415 after global route (55%), 87,816 standard cells
   * - S2, `s2_table_depth.rst`
     - RTL of R8 less 91 duplicate flops; 24 and 32 entries, 4 threads
     - synthesis and bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17,533.6 synthesized at 32 entries (78,919 instances, 71,729 cells without buffers and ties); 24 entries 72,520 instances and 2.112 cycles a request
   * - I1, `i1_ir_macro_grids.rst`
     - R7's final database with its grid rebuilt by ``flow/pdn.tcl`` before and after the macro grids
     - ir check only
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged; IR VDD 3.76% to 1.33%, VSS 2.24% to 1.26%
   * - D1, `d1_router_markers.rst`
     - R7's router reports; R8's clock tree routed globally with pin access padding, 4 threads
     - global route
     - -14.3 (after repair)
     - -108.2
     - +10.0 at FF
     - 0
     - not run (R7: 24,752 markers after the first pass)
     - 20,402 after global route (55%)
   * - C1, `c1_clock_balance.rst`
     - R8's placement with the clock tree of commit c434508, 4 threads
     - global route
     - +3.0 (after the tree and repair), -0.8 (global route, after repair)
     - 0, -1.0
     - +8.4 at FF (global route); 2,845 hold buffers after the tree
     - 0
     - not run
     - 20,339 after global route (55%), 87,073 standard cells
   * - R10, `r10_closure_fixes_global_route.rst`
     - commit 6233031 from an empty build folder, 4 threads
     - global route; rtl check and gatesim on the floorplan database
     - +0.1 (after the tree and repair), 0.0 (global route, after repair)
     - 0, 0
     - +10.0 at FF, +26.4 at SS (global route); 2,642 hold buffers after the tree
     - 0
     - not run; rtl check passes
     - 16,857.8 synthesized (74,056 cells); 19,499 after global route (53%), 81,405 standard cells
   * - R9, `r9_router_to_convergence.rst`
     - R8's global route (synthesis of b5113a8), detailed route with no pass bound and the later stages by hand, 8 threads
     - GDS and a whole sign-off (the ECO stage's reroute stopped for time, so no ECO repair)
     - -45.1 (func SS, extracted), +222.6 (TT), +315.5 (FF)
     - -1,443
     - +24.8 at SS, +9.5 at TT, -7.8 at FF (11 endpoints)
     - 0
     - 0 router markers after eight passes; 26 shorts of an M2 rail to the way macros' obstruction; DRC and LVS clean
     - 13,463 cells (79,254 synthesized); 909,400 um of wire
   * - SP1, `../doc/verification.rst`
     - spec patch of commit 3b9dfac, bench of 2d47c4e
     - testbench on the spec RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 12 runs pass; workload 2.144 cycles a request against 2.0 (design review S8)
   * - SP2, `../doc/verification.rst`
     - spec patch of commit 88631c5
     - testbench on the spec RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass; workload 1.931 a request, 1.940 a line (seeds 1 to 20: 1.903 to 1.966); latencies 6 and 3
   * - SM1, `../doc/models.rst`
     - model/message_spec.m of commit 4c1482e
     - message model of the spec revision
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,988,620 states, 34 of 34 covers, liveness proved; three wrong rules each give a counterexample
   * - SP3, `../doc/verification.rst`
     - spec function run of commit eabc405 (`make REVISION=spec bench`)
     - testbench, coverage and mutants of the spec RTL; quick placement for the die
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs; coverage passes; mutants 24 of 30 against 26 (6 survivors), control passes; die 37,832 um2
   * - SP4, `../doc/verification.rst`
     - spec bench of commit 99cd4d8
     - testbench and mutants of the spec RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs; mutants 28 of 30 and 19 of 20; base unchanged (28 of 30, 20 of 20)
   * - SL1, `sl1_spec_global_route.rst`
     - spec revision at commit 4c1482e from an empty build folder, 4 threads
     - global route
     - +4.1 (placed), +0.2 (after the tree and repair), -2.2 (global route, after repair)
     - 0, 0, -9.3
     - +8.9 at FF (global route); 2,824 hold buffers after the tree
     - 0
     - not run
     - 18,232.1 synthesized (84,525 cells); 21,201 after global route (57%)
   * - R11, `r11_make_signoff.rst`
     - `make signoff-base` from an empty build folder at aa7fca5, ECO stage of e4ecc35, 12 threads
     - GDS, a whole sign-off and the own checks
     - -19.3 (func SS, extracted), +204.2 (TT), +290.9 (FF)
     - -366
     - +24.8 at SS, +16.6 at TT, -10.8 at FF (5 endpoints)
     - 0
     - 0 router markers after seven passes, and again after the ECO reroute; routing, LVS and IR clean; 4 DRC markers of M7.W.2 on the macro grids' straps
     - 12,561.5 cells (74,043 synthesized, 81,554 placed, 52.8%); 858,914 um of wire
   * - R12, `r12_closure.rst`
     - base from an empty build folder at 83f0f7e; global route and route of 0908f81; ECO stage and later of 6cf26d5; 12 threads
     - GDS, a whole sign-off, release runs at ceee18e and d0709c3 (ECO stage of d0709c3 run again, nothing changed) and the own checks
     - +6.2 (func SS, extracted, after the VT swap), +215.1 (TT), +296.5 (FF); -0.1 at SS before the swap
     - 0
     - +21.4 at SS, +15.6 at TT, +2.2 at FF
     - 0
     - 0 router markers after the route and after the ECO reroute; routing, LVS, DRC and IR clean
     - 12,634.4 cells (74,043 synthesized, 82,047 placed, 53.0%); 859,197 um of wire
   * - SL2, `sl2_spec_route_attempt.rst`
     - spec from an empty build folder at 83f0f7e, global route of 0908f81 (3 threads), route of 0908f81 (12 threads), ECO stage and later of d0709c3 (3 threads)
     - GDS, hand-off, a whole sign-off (d0709c3), a release run (d74099f) and the own checks
     - -4.7 (global route, after repair), -48.7 (route), -28.8 (after the route's ECO), +3.0 (after 42 VT swaps; func SS, sign-off), +187.0 (TT), +266.2 (FF)
     - 0 (final)
     - +29.8 at SS, +17.2 at TT, +9.4 at FF
     - 0
     - 0 router markers after the route and the ECO reroute; routing, LVS, DRC and IR (1.43%) clean; slew 315.1 ps after one driver's swap (377.8 before)
     - 21,307 (57.6%); 1,013,721 um of wire
   * - R13, `r13_clean_signoff.rst`
     - `make signoff` from a clean clone of d74099f, empty build folder (base 12 threads; spec 3, route stage 12)
     - GDS of both revisions, both whole sign-offs, the own checks, both release runs (SIGNOFF PASS)
     - +6.2 (base), +3.0 (spec), func SS; databases equal to R12's and SL2's
     - 0
     - +2.2 (base), +9.4 (spec) at FF
     - 0
     - 0 router markers; routing, LVS, DRC and IR clean in both; SIGNOFF PASS for both
     - as R12 and SL2
   * - R15, `r15_clean_signoff.rst`
     - `make signoff` from a clean clone of 187f481 (the R14 flow), empty build folder, both revisions at 6 threads, route stage 12
     - GDS of both revisions, both whole sign-offs, the own checks, both release runs (SIGNOFF PASS)
     - +1.1 (base), +3.4 (spec), func SS; final DEF and GDS equal to R14's
     - 0
     - +3.3 (base), +8.7 (spec) at FF
     - 0
     - 0 router markers; routing, LVS, DRC and IR clean in both; SIGNOFF PASS for both
     - as R14
   * - P1, `p1_placement_density.rst`
     - flow of 33ab5b7 with global placement at 0.56, both revisions, 6 threads, R12's synthesis and floorplan
     - clock tree repair (global route stopped)
     - +4.4 (base, placed), +0.1 (base, after the tree and repair); +1.9 (spec, placed), -16.4 (spec, after the tree and repair)
     - 0 (base); -315.1 (spec)
     - +10.0 at FF (both); 2,832 and 3,035 hold buffers
     - not run
     - not run
     - base 52.6%, density beside the table, arbiter, bypass 58.8%, 57.3%, 62.4%; spec 57.1%, 59.3%, 60.7%, 64.4%
   * - P2, `p1_placement_density.rst`
     - flow of 33ab5b7 with global placement at 0.52, base, 6 threads
     - global route
     - -0.4 (placed), +0.7 (after the tree and repair), +10.3 (global route, after repair)
     - -0.4 (placed), 0 after
     - +10.0 at FF; 2,819 hold buffers
     - 0 (34.7% of tracks)
     - not run
     - 53.1% after global route; density 55.8%, 55.5%, 61.7%
   * - SB1, `sb1_slim_scoreboard.rst`
     - spec with the area trial patch `sb1_slim_scoreboard.patch` (function not kept), flow of 33ab5b7, 6 threads
     - clock tree repair
     - +2.0 (placed), +0.1 (after the tree and repair)
     - 0
     - 2,806 hold buffers
     - not run
     - not run
     - 17,853.0 synthesized (82,929 cells); 13,663.5 um2 of cells after the tree's repair, 55.7% (SL2 57.0%)
   * - P3, `p1_placement_density.rst`
     - P2's placement; the clock tree stage places again, timing-driven, after the gate copies; base, 6 threads
     - global route (stopped in its repair)
     - -239.0 (start of the tree's repair), +0.2 (after it), -307.3 (global route, before repair)
     - -110,185 (start of the tree's repair)
     - -90.0 at FF (global route, before repair); 3,029 hold buffers
     - 0 (36.3% of tracks)
     - not run
     - 51.9% after the tree's repair; density 49.6%, 51.6%, 55.4%; the scan enable tree rebuffered
   * - P3b, `p1_placement_density.rst`
     - flow of 33ab5b7 with `p3_gate_copy_room.patch` (0.52, placed again without timing weights after the gate copies), both revisions, 6 threads
     - base: final database and a whole sign-off (not recorded), SIGNOFF FAIL on clocks and record; spec: clock tree repair
     - base -7.1 (after the tree's repair), +1.4 (global route, after repair), +4.4 (ECO stage, extracted); spec +0.6 (after the tree's repair)
     - base -21.2, then 0
     - base +9.7 at FF (ECO stage); 3,191 and 3,201 hold buffers
     - 0 (34.4% of tracks)
     - base: 0 router markers; DRC, LVS, routing, slack, electrical, IR pass; clock slew 186.3 ps at TT and port skew 94.2 ps fail
     - base 53.5% final, density 52.0%, 51.6%, 57.7%, clk skew 172.9 ps at SS; spec 57.3%, density 57.8%, 57.1%, 64.7% after the tree's repair
   * - P3c, `p1_placement_density.rst`
     - P3b's detailed placement (base); clock tree stage of `p3c_gate_copy_room.patch` (gates and leaf buffers sized and set again after the incremental placement), 6 threads
     - clock tree stage
     - not repaired
     - not repaired
     - not run
     - not run
     - not run
     - density 49.8%, 51.9%, 55.4%; worst clock pin slew 62.5 ps at SS with placement parasitics (P3b 204.6, R12 51.5)
   * - R14, `r14_closure.rst`
     - flow of `r14_flow.patch` on de0e92f (0.52 placement, room for the gate copies, gates grouped again, no cloning in the route's ECO, VT swap with the launching register, capture-clock step), both revisions at 6 threads, route 12; on main from 4c4c945
     - GDS and a whole sign-off of both revisions (SIGNOFF PASS: base 28 passed, spec 29), the own checks
     - base -38.0 (global route), -48.9 (ECO stage readback), +1.1 (after 63 VT swaps and 3 capture-clock moves; func SS, sign-off), +136.9 (TT), +213.6 (FF); spec -5.6 (global route), -10.0 (readback), +3.4 (sign-off), +150.1 (TT), +221.8 (FF)
     - 0 (final, both)
     - base +11.4 at SS, +7.0 at TT, +3.3 at FF; spec +26.4, +16.6, +8.7 (sign-off)
     - 0 (base 34.3%, spec 38.1% of resources)
     - 0 router markers after the route and the ECO reroute; routing, LVS, DRC and IR (1.42% both) clean; clock slew 44.3 and 36.8 ps
     - base 53.0% final, density 51.3%, 54.3%, 59.6% (design report passes), 899,174 um of wire; spec 57.6%, density 59.0%, 56.1%, 66.0%, 999,813 um
   * - L1, `l1_leaf_delays.rst`
     - study on R14's base after the clock tree's repair (`l1_leaf.tcl`), 2 threads; not in the flow
     - clock tree stage
     - -36.8 (R14), -29.8 with the 169 BUFx4 leaf buffers as BUFx5
     - -10,388.7, -7,337.2
     - +20.5 at SS, unchanged
     - not run
     - not run
     - leaf driver delay 15.6 to 44.3 ps (median 35.2) against the tree's spread of 278.1 to 311.0 ps at their inputs
   * - L2, `l1_leaf_delays.rst`
     - R14's base from its detailed placement with leaf buffers sized BUFx5 where the flow gives BUFx4 (one rule in `driver_master`), 3 threads; not in the flow
     - global route
     - -17.5 (after the tree's repair; R14 -36.8), -68.8 (global route, before repair; R14 -91.4), -25.1 (after repair; R14 -38.0), on two `mem_wr_data` port paths; the ingress loop -7.4
     - -348.5 (after the tree's repair; R14 -10,379.5), -57.0 (global route; R14 -2,566.6)
     - +5.3 at FF after the tree's repair (R14 +9.9), +10.0 at global route (R14 +7.7)
     - 0 (34.3% of resources)
     - not run
     - 19,431 um2 after the tree's repair (R14 19,412)
   * - G0, `g0_850_baseline.rst`
     - release 1.1's base final database (R14) signed off at 850 MHz with `signoff/dir_slice_850.toml`, 10 threads
     - sign-off at 1,176 ps
     - -72.9 (func SS), +62.9 (TT), +139.6 (FF); shift +786.9
     - -74,510 over 1,848 register endpoints and 174 output ports
     - +11.4 at SS, +7.0 at TT, +3.3 at FF (as at 800 MHz)
     - 0 (R14)
     - routing, LVS, DRC and IR pass, as at 800 MHz
     - as R14; 27 checks pass, slack and record fail
   * - A1, `t2_clock_tree.rst`
     - e46cdf7: base at 1,176 ps, spare gates, BUFx5 leaves; release 1.1's RTL; 6 threads
     - global route, before its repair (stopped there)
     - -41.2 (placed), -51.7 (after the tree's repair), -90.6 (global route, before repair), at 1,176 ps
     - -12,711 (placed), -11,247.1 (tree's repair), -59,507.6 (global route, before repair)
     - +18.5 at SS, +10.0 at FF (tree's repair)
     - not reached
     - not run
     - 16,857.8 synthesized; 19,632 after the tree's repair
   * - T2, `t2_clock_tree.rst`
     - A1's placement with the tree of 459adc3 (one driver delay, last level balanced); 6 threads
     - global route
     - -32.9 (after the tree's repair), -78.4 (global route, before repair), -39.1 (after repair), at 1,176 ps
     - -4,305.0 (tree's repair), -19,325.7 (global route)
     - +20.0 at SS, +10.0 at FF (global route)
     - 0 (34.45% of resources)
     - not run
     - 19,748 at global route; clk at the registers 317.0 to 347.0 ps at SS (A1: 300.0 to 353.0)
   * - A3, `a3_850_build.rst`
     - 6a9c399 (restructured RTL, tree of T2, spare gates), clean clone; base at 1,176 ps, 6 threads, route stage 12
     - base: GDS, sign-off at 800 and 850 MHz; spec: global route
     - base +2.4 (placed), -39.1 (tree's repair), -8.6 (global route, after repair), -36.9 (ECO readback), +3.5 at 850 MHz and +77.5 at 800 MHz (func SS, sign-off, after 7 VT swaps); spec +15.6 (global route, 1,250 ps)
     - base -47.2 (global route), 0 (final); spec 0 (global route)
     - base +24.6 at SS, +9.8 at FF (sign-off); spec +23.0 at SS, +10.0 at FF (global route)
     - 0 (base 34.15%, spec 37.27% of resources)
     - base: 0 router markers after the route and the ECO; routing, DRC, LVS and IR (1.42%) clean; 800 MHz SIGNOFF PASS (27 passed); 850 MHz all but mutants (24 of 30), then SIGNOFF PASS (27 passed) with the grade's run list
     - base 16,645.5 synthesized, 52.5% final, SLVT 13.6%; spec 57% at global route
   * - A4, `c1_registered_candidate.rst`
     - 64cfd06 with trial C1 (the accept candidate registered in the ingress, four line copies); base at 1,176 ps, 3 threads; not in the design
     - global route
     - -4.9 (after the tree's repair), -72.4 (global route, before repair), -28.6 (after repair), on table_unit/sched_info into the protocol engine's clock gate enables
     - -20.6 (tree's repair), -566.0 (global route)
     - +22.4 at SS (global route)
     - 0 (34.35% of resources)
     - not run
     - 16,783.1 synthesized; 19,503 at global route
   * - M1, `m1_signoff_memory.rst`
     - A3's base final database signed off at 850 MHz again, ``-j 3``, with the process tree's memory sampled every 2 s
     - sign-off
     - +3.5 at 850 MHz (the same database as A3)
     - 0
     - +9.8 at FF
     - not run
     - SIGNOFF PASS, 28 passed, 3,162 s on 3 threads
     - memory peak 20.3 GB, 10 to 12 GB for 1,822 s of the run; A3's route peaked at 35.0 GB, so the 850 MHz sign-off runs beside the base's 800 MHz sign-off in ``make signoff``
   * - R16, `r16_release_signoff.rst`
     - 25799f2, ``make signoff`` from a clean clone with an empty build link; 6 threads, route stage 12
     - both revisions: GDS and sign-off; the base at 800 and 850 MHz
     - base +77.5 at 800 MHz, +3.5 at 850 MHz (7 VT swaps; A3's database byte for byte); spec +15.6 (global route), -36.4 (readback), +5.5 (11 VT swaps)
     - 0 (final, both)
     - base +9.8 at FF; spec +6.9 at FF
     - 0 (spec 37.27% of resources at global route)
     - base: SIGNOFF PASS at 800 MHz (28 passed) and at 850 MHz (28 passed), release bars SIGNOFF PASS at both grades (29 passed each); spec: SIGNOFF FAIL, electrical only (4 scan enable pins at 330.9 ps against 320 ps)
     - base 52.5%, spec 56.7% final; ``make signoff`` 4 h 34 min 32 s, peak 40.8 GB
   * - R17, `r17_release_signoff.rst`
     - 3bf393a (the RTL mends of 9823614, scan enable leaves of at most 16 pins), ``make signoff`` from a clean clone; 6 threads, route stage 12; the clone brought to 5ad9234 (testbench and own checks only) before the spec's sign-off
     - both revisions: GDS and sign-off; the base at 800 and 850 MHz
     - base -24.7 at 1,176 ps (global route), -60.9 (readback), +1.9 at 850 MHz and +75.9 at 800 MHz (32 VT swaps); spec +10.7 (global route), -14.0 (readback), +5.1 (1 VT swap)
     - 0 (final, both)
     - base +6.3 at FF; spec +9.8 at FF
     - 0 (base 34.42%, spec 37.46% of resources at global route)
     - base: SIGNOFF PASS at 800 MHz and at 850 MHz (28 passed each), function checks again with the new testbench pass, release bars SIGNOFF PASS at both grades (29 passed each, new testbench); spec: SIGNOFF FAIL, electrical only (25 scan enable pins, 418.0 ps at SS, trial E2)
     - base 52.4%, spec 57.5% final; ``make signoff`` 4 h 47 min 42 s, peak 40.4 GB
   * - E1, `e1_load_split.rst`
     - R16's spec databases with runs/e1_load_split.patch (load split in the ECO stage); not in the design
     - ECO stage, stopped in its reroute
     - not reached
     - not reached
     - not reached
     - not run
     - the split went in (9 of 18 loads behind a new BUFx12f), but the router in the new session began a whole detailed route; stopped
     - 
   * - E2, `e2_scan_enable_rebuild.rst`
     - R17's spec ``4_1_cts.odb`` with the scan enable tree built again (`e2_scan_enable_rebuild.tcl`), 2 threads; not in the design
     - clock tree stage, placement estimate
     - not run
     - not run
     - not run
     - not run
     - scan enable pins over 320 ps: 82 before (largest leaf 95 loads, worst 579.5 ps), 0 after (largest leaf 10)
     - 
   * - R18, `r18_release_signoff.rst`
     - 0fe077e (the scan enable tree built again in the clock tree stage), ``make signoff`` from a clean clone; 6 threads, route stage 12; the clone brought to ccdc8f2 (testbench) during the base's route, to 2ca1919 (launch clock moves; the base's ECO stage and later stages built again) after the base's GDS, and to 7a86117 (pending list) before the spec's sign-off was run again
     - both revisions: GDS and sign-off; the base at 800 and 850 MHz
     - base -46.8 at 1,176 ps (global route), -60.0 (readback), +0.4 at 850 MHz and +74.4 at 800 MHz (14 VT swaps, 1 launch and 14 capture clock moves); spec -6.1 (global route), -4.9 (readback), +6.8 (4 VT swaps)
     - 0 (final, both)
     - base +4.1 at FF; spec +9.1 at FF
     - 0 (base 33.65%, spec 36.54% of resources at global route)
     - base: SIGNOFF PASS at 800 MHz and at 850 MHz (28 passed each), release bars SIGNOFF PASS at both (29 passed each); spec: SIGNOFF FAIL in the run for its pending row alone, SIGNOFF PASS (29 passed) run again at 7a86117, release bars SIGNOFF PASS (30 passed)
     - base 53.1%, spec 57.6% final; ``make signoff`` 3 h 22 min 49 s
   * - E3, `e3_clock_moves.rst`
     - R18's base ``5_3_eco.odb`` and its extraction, capture registers to SLVT (`e3_capture_register_swap.tcl`) and clock moves (`e3_clock_moves.tcl`), 2 threads; the launch move went into flow/eco.tcl (2ca1919)
     - ECO stage, extracted route
     - -13.2 (as run), -8.7 (capture registers), -6.4 (capture moves), +2.8 (then the launch's leaf buffer to SLVT); the stage of 2ca1919: +0.4
     - 0 after the launch move
     - +4.1 at FF
     - not run
     - not run
     - 
   * - R19, `r19_ir_share_signoff.rst`
     - 9823789 (limits files copied from the specification's lock: ``ir_drop_pct = 1.5`` on each rail) on R18's final databases; sign-off 6 threads each for the base's two side by side, 12 for the spec
     - sign-off and release bars of the three configurations; no stage built again
     - base +74.4 at 800 MHz, +0.4 at 850 MHz; spec +6.8 (as R18)
     - 0
     - base +4.1 at FF; spec +9.1 at FF
     - not run
     - SIGNOFF PASS for dir_slice, dir_slice_850 and dir_slice_spec (28, 28, 29 passed) with ``ir`` at 1.5% (VDD 1.421%, 1.499%, 1.424%); release bars SIGNOFF PASS (29, 29, 30 passed)
     - base 53.1%, spec 57.6% final (R18)
