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
the next cause: the table's compare cells stand up to 160 um east of the ingress at x = 20 um, so
the loop crosses the core twice. The global route's congestion map is ``runs/a3_congestion.png``
(70.9% of the tracks used over the core, 0 cells over capacity).
