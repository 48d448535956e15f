Runs A1 and T2: the base at 1,176 ps, and a tree sized for one delay and balanced at its last level
====================================================================================================

Run A1 is the first build of the base revision at the 850 MHz grade's period, from commit e46cdf7:
synthesis and every constraint at 1,176 ps, the 31 spare gate clusters after global placement, and
study L1's leaf rule (BUFx5 where the load rule gave BUFx4). Run T2 takes A1's detailed placement
and builds the tree of commit 459adc3 on it, then the tree's repair and global route with the same
scripts. Both ran on 6 threads, from clean clones (A1: ``make REVISION=base 5_1_grt NUM_CORES=6``;
T2: ``flow/clock_tree.tcl``, ``clock_repair.tcl`` and ``global_route.tcl`` on a copy of A1's
``3_4_dpl.odb``). The RTL is release 1.1's.

The tree of 459adc3
-------------------

Study L1 found that the gates and leaf buffers, sized by load, spread the registers' clock as much
as the tree above them. T2's tree stage sizes them for one delay instead: 37 ps at SS, the delay of
an ICGx5 at a full group of 16, from straight-line fits of the library's delay and slew against load.
Groups of one to four registers get slower LVT and RVT ICGx1, ICGx2 and BUFx2. After the tree, three
rounds measure each driver's mean arrival at its registers (placement parasitics, propagated clocks),
take each clock's median as its target, and resize each driver for the delay that brings it there
(834, 234 and 57 drivers resized).

Insertion delay of clk at the 15,784 register clock pins, on A1's placement, placement parasitics,
one corner a session (``runs/t2_tree_measure.tcl`` on each run's ``4_1_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Corner
     - A1 (load rule, BUFx5 leaves): min, mean, max
     - T2 (one delay, balanced)
     - group means' standard deviation, A1 to T2
     - register clock slew, max
   * - SS
     - 300.0, 330.1, 353.0 ps
     - 317.0, 334.1, 347.0 ps
     - 9.7 to 3.5 ps
     - 47.3 to 75.0 ps (3,655 pins over 60 ps)
   * - TT
     - 220.6, 243.2, 264.1 ps
     - 231.7, 245.6, 258.6 ps
     - 7.7 to 3.4 ps
     - 35.7 to 52.3 ps (none over 60 ps)
   * - FF
     - 176.3, 194.9, 214.9 ps
     - 183.8, 196.3, 210.9 ps
     - 6.7 to 3.6 ps
     - 30.1 to 40.7 ps

The spread of clk at the registers falls from 53.0 to 30.0 ps at SS, 43.5 to 26.9 ps at TT and
38.6 to 27.1 ps at FF. The skew that ``report_clock_skew`` gives (124.9 ps against 124.1 ps at SS)
barely moves, because its worst pair is now a macro clock pin against a clock gate's own input,
which the last level does not touch. The slower drivers raise the clock slew at the registers, to
52.3 ps at TT against the sign-off limit of 60 ps; SS is not judged.

Timing
------

.. list-table::
   :header-rows: 1

   * - SS unless named, 1,176 ps
     - A1
     - T2
   * - detailed placement (ideal clocks): setup WNS, TNS
     - -41.2 ps, -12,711 ps
     - (A1's placement)
   * - after the tree: setup WNS
     - -275.1 ps
     - -271.1 ps
   * - after the tree's repair: setup WNS, TNS
     - -51.7 ps, -11,247.1 ps
     - -32.9 ps, -4,305.0 ps
   * - after the tree's repair: hold WNS at SS, at FF
     - +18.5 ps, +10.0 ps
     - +13.1 ps, +10.0 ps
   * - global route, before its repair: setup WNS, TNS
     - -90.6 ps, -59,507.6 ps
     - -78.4 ps, -47,415.7 ps
   * - global route, after its repair: setup WNS, TNS
     - not run (stopped for run A2)
     - -39.1 ps, -19,325.7 ps
   * - global route, after its repair: hold WNS at SS, at FF; overflow
     - 
     - +20.0 ps, +10.0 ps; 0 (34.45% of resources)
   * - design area after the tree's repair
     - 19,632 um2
     - 19,590 um2

The balanced tree gains 18.8 ps of WNS and 62% of TNS after the tree's repair, and 12.2 ps before
the global route's repair. At T2's global route the worst paths are still the accept loop
(``ingress/req_head`` through the table's match into ``ingress/wb_count``, ``req_count`` and
``table_unit/entry_line``, -39.1 to -34 ps), which the RTL change of run A2 takes on. A1's synthesis
at 1,176 ps gave the same area as at 1,250 ps (16,857.8 um2); ABC's delay target changed nothing.

Not run: A1's global-route repair, the route and sign-off of either. The tree change moves both
revisions' trees.
