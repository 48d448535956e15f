Run A3: both revisions on the restructured RTL, the base at 1,176 ps
====================================================================

Run A3 builds commit 6a9c399 from a clean clone, both revisions on 6 threads side by side
(``make REVISION=base 5_1_grt NUM_CORES=6``, the same for spec): the base at the 850 MHz grade's
1,176 ps and spec at 1,250 ps, with the restructured RTL (the accept loop, the lookup, the pass
select and the write port, each cycle-exact with release 1.1's RTL), the tree of run T2 and the
spare gates. Its base global route came within 10 ps, so its route was started
(``make REVISION=base gds NUM_CORES=6 ROUTE_CORES=12``).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (R14)
     - A3 base
     - A3 spec
   * - synthesized standard cell area, macros included
     - 16,857.8 um2
     - 16,645.5 um2
     - 
   * - utilization at the floorplan's measure (synthesized cells, scan growth, macros)
     - 49.1% base, 53.2% spec
     - 48.6% (16,055 flops)
     - 52.7% (17,793 flops)
   * - flops kept without a clock gate (``synth_ungated.txt``)
     - 
     - 1,882
     - 

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - SS unless named
     - T2 (release 1.1's RTL, base at 1,176 ps)
     - A3 base (1,176 ps)
     - A3 spec (1,250 ps)
   * - detailed placement, ideal clocks: setup WNS
     - -41.2 ps (A1's placement)
     - +2.4 ps
     - +3.1 ps
   * - after the tree: setup WNS, TNS
     - -271.1 ps, -435,480.6 ps
     - -257.3 ps, -180,746.6 ps
     - -251.3 ps, -97,178.0 ps
   * - after the tree's repair: setup WNS, TNS; hold at SS, FF
     - -32.9 ps, -4,305.0 ps; +13.1, +10.0 ps
     - -39.1 ps, -3,604.7 ps; +21.0, +10.0 ps
     - 0.0 ps, 0; +21.0, +10.0 ps
   * - global route, before its repair: setup WNS, TNS
     - -78.4 ps, -47,415.7 ps
     - -75.4 ps, -21,927.9 ps
     - -255.1 ps, -22,913.4 ps
   * - global route, after its repair: setup WNS, TNS
     - -39.1 ps, -19,325.7 ps
     - -8.6 ps, -47.2 ps
     - +15.6 ps, 0
   * - global route: hold at SS, FF; overflow
     - +20.0, +10.0 ps; 0 (34.45%)
     - +21.2, +10.0 ps; 0 (34.15%)
     - +23.0, +10.0 ps; 0 (37.27%)
   * - design area at global route
     - 19,748 um2
     - 19,391 um2
     - 20,935 um2 (57%)

The base's global route leaves eight endpoints below zero, all in the writeback head register
``ingress/wb`` (``runs/a3/global_route_worst_path.txt``, -8.6 ps): ``ingress/wb_filled[0]`` selects
the candidate in the table (``table_unit/_26978_``, an AO21x2 at 32.9 fF and 143.5 ps of slew, the
largest AO21), whose line is compared with every entry, and the accept decision comes back to the
head register's next-state mux. The candidate's select and its broadcast to the 32 entries are
the next cause: after the tree's repair the table's compare cells on that path stood 160 um east of
the ingress at x = 20 um, so the loop crosses the core twice (trial C1 takes it on). The global route's congestion map is ``runs/a3_congestion.png``
(70.9% of the tracks used over the core, 0 cells over capacity).

Route, ECO and sign-off
-----------------------

``make REVISION=base gds NUM_CORES=6 ROUTE_CORES=12`` took 47 minutes for the route stage (0 router
violations after the first route, 0 after the ECO's reroute) and 5 more for the ECO stage, fill,
the final stage and the GDS.

.. code-block:: text

    ECO: before                    Timing SS: setup WNS -28.4 ps, TNS -1415.4 ps; hold WNS 18.7 ps
    (route's ECO: 25 slew buffers, 5 cells resized, 103 hold buffers, then the reroute)
    ECO: readback                  Timing SS: setup WNS -36.9 ps, TNS -1138.0 ps; hold WNS 24.6 ps
    VT swap: 7 cells swapped, 0 refused for hold
    ECO: after                     Timing SS: setup WNS 3.5 ps, TNS 0.0 ps; hold WNS 24.6 ps
                                   Timing FF: hold WNS 9.8 ps

Release 1.1's base needed 63 VT swaps and three capture-clock moves to reach +1.1 ps at 1,250 ps;
A3's needed 7 swaps (two of them the launching registers ``ingress/req_filled[0]`` and
``wb_filled[0]``) to reach +3.5 ps at 1,176 ps.

Both grades were signed off on A3's final database in the clone, side by side on 6 threads each
(``signoff run signoff/dir_slice.toml -j 6 --record``, the same with ``dir_slice_850.toml``; the
lock is not applicable in a clone). Excerpts are in ``runs/a3/``.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - 800 MHz (``dir_slice``)
     - 850 MHz (``dir_slice_850``)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 26 passed, ``mutants`` failed; SIGNOFF PASS, 27 passed, with the grade's run list (below)
   * - setup at SS, TT, FF; output ports at SS
     - +77.5, +257.6, +348.4 ps; +78.3 ps
     - +3.5, +183.6, +274.4 ps; +4.3 ps
   * - hold at SS, TT, FF
     - +24.6, +16.0, +9.8 ps
     - the same
   * - port-register skew at SS; clock slew at TT
     - 16.9 ps; 58.0 ps (limit 60 ps)
     - the same
   * - mutants (all; control)
     - 26 of 30; 18 of 20
     - 24 of 30; 18 of 20
   * - IR drop, VDD and VSS
     - 1.42%, 1.35% (``runs/a3_ir_vdd.png``)
     - the same
   * - power on the workload run (TT)
     - 83.8 mW
     - 87.5 mW

The mutants are drawn from the RTL's text, so both grades draw the same 30, but the testbench runs
at the grade's period, which moves its traffic by cycles. At 850 MHz mutants 18
(``entry_way_held`` stuck at 1, caught at 800 MHz by ``models`` seed 11) and 28 (the bypass's
youngest-slot select, caught at 800 MHz by ``misses`` seed 6) survive as well as 16, 21, 23 and 26.
Mutants 21, 26 and 28 and control mutant 100 lie in the new bypass logic of the directory cache,
which the testbench cannot judge (review finding V5); the module test of the directory cache
catches such faults, but it has another top and cannot count for this check. Runs of the
mutants' own bench binaries at 1,176 ps over further seeds (seeds 1 to 14 of seven tests, 21 to 23
of eleven) caught 18 with ``models`` seed 23 and 28 with ``misses`` seeds 1, 5 and 7, and never 21
or 26. With both added to the run list, ``signoff run --only bench,mutants`` on A3's RTL passed at
both grades, but the design check allows 12 runs (CI failed on 14). The 850 MHz configuration's
list (design_850.json) therefore takes ``misses`` seed 1 and ``models`` seed 23 in place of seeds 6
and 11, and ``signoff run signoff/dir_slice_850.toml --only design,bench,coverage,mutants`` passes
on A3's RTL: 26 of 30 (survivors 16, 21, 23 and 26) and 18 of 20 (survivors 100 and 109). The
800 MHz list is unchanged. The whole 850 MHz sign-off, repeated with that list on A3's final
database (``signoff run signoff/dir_slice_850.toml -j 8 --record``, beside a CI rehearsal), gave
SIGNOFF PASS, 27 passed (``runs/a3/signoff_850_grade_list.txt``), with the figures of the first.

The design report on A3's final database (``make REVISION=base design-report``, ``runs/a3/``):
utilization 52.5%, SLVT 13.6% of 79,179 cells (release 1.1: 16.7%), density 49.9%, 52.8% and 58.8%
beside the table, the arbiter and the bypass, and clk insertion 247.2 to 347.6 ps at SS (skew
100.3 ps), 181.2 to 260.2 ps at TT (79.0 ps), 143.2 to 211.0 ps at FF (67.8 ps), against release
1.1's 114.4, 88.3 and 74.9 ps. The layout picture is ``runs/a3_final.png``.

The release bars (``signoff run --release -j 6``, both grades side by side, the 850 MHz one with
the grade's run list) passed 27 checks each and failed only ``record``: the 800 MHz run's clone
held R14's base rows in runs/signoff.csv (setup 0.0011 against 0.0775 ns, synthesized cells 74,043
against 71,157), and the 850 MHz run's clone had no 850 MHz row. The rows of A3's two recorded
sign-offs are those committed in runs/signoff.csv.

The hand-off views (``make handoff``, with the 850 MHz SDC of both modes) pass, 13 of 13 views.
The scan shift check (``make REVISION=base scan-shift scan-shift-bad``) passes: 16,055 scan flops in
the 16 chains, each shifted clean, and the planted fault is caught. Not run on A3: the spec
revision's route (started, then stopped to free the machine for the second 850 MHz sign-off) and
sign-off.
