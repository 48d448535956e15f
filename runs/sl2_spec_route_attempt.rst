Run SL2: spec placed, routed and timed in the base's floorplan with R12's flow
=============================================================================

The spec revision was built from an empty build folder with ``make REVISION=spec 4_2_cts_repair
NUM_CORES=3 ROUTE_CORES=12`` at commit 83f0f7e, beside run R12, and taken to global route with
``make REVISION=spec 5_1_grt NUM_CORES=3 ROUTE_CORES=12`` at commit 0908f81, so it carries R12's
global route stage (constant loads tied, slew margin, 15 ps setup margin) and the 0.544 um M7
straps. The route stage, whose first pass needs about 35 GB, could not run beside R12's route or
its sign-off on the machine's 47 GB; its fourth start, ``make REVISION=spec gds NUM_CORES=3
ROUTE_CORES=12`` at commit 314ec86 (route stage of 0908f81, ECO stage of 6cf26d5), ran alone and
finished.

Placement and global route
--------------------------

.. code-block:: text

    3_4_dpl:        Design area 20350 um^2 55% utilization.
    4_2_cts_repair: Timing SS: setup WNS 0.2 ps; FF hold WNS 10.0 ps; 57% utilization
    5_1_grt:        Constant nets: fill_alloc_header\[69\] = 0, 48 loads tied (and [70])
                    Timing SS: setup WNS -250.7 ps, TNS -53378.4 ps   (first estimate)
                    [INFO RSZ-0038] Inserted 960 buffers in 465 nets.
                    [INFO RSZ-0032] Inserted 261 hold buffers.
                    Timing SS: setup WNS -4.7 ps, TNS -4.7 ps; hold WNS 28.6 ps
                    Timing FF: setup WNS 253.7 ps, TNS 0.0 ps; hold WNS 9.5 ps
                    Design area 21289 um^2 58% utilization.

The worst path after repair, -4.7 ps, is the base's own class (``ingress/wb_head[1]`` to
``table_unit/entry_wait_dir[26]``); the speculative read's logic is not on the worst paths. Global
route has no overflow; 73.2% of the core's tracks are used (R12's base 70.1%), 87.6% in the strip
above the line buffer (``sl2_congestion.png``).

Route
-----

The first three starts of the route stage on 12 threads were stopped: by the machine's
out-of-memory killer at 10:32, when R12's sign-off ran beside it (the router held 32.7 GB); on
purpose at 10:51, when the route stage was set back to R12's (commit 0b40221); and on purpose at
11:19, to let R12's sign-off run. The fourth start, from 12:18:

.. list-table::
   :header-rows: 1

   * - Pass
     - Route, markers after it
   * - 0
     - 23,561 (R12's base: 17,782)
   * - 1
     - 5,092
   * - 2
     - 4,033
   * - 3
     - 130
   * - 4, 5
     - 1, 0

On the extracted route, before the ECO: SS setup -48.7 ps (TNS -968.4 ps, 118 endpoints, worst
``directory/result_word[37]``), FF hold +0.3 ps, 24 nets over the slew limit. The ECO repaired
slew on 24 nets, resized 93 cells for setup (to +5.1 ps on its view, which times new and changed
nets without wire), inserted 165 hold buffers and rerouted to 0 markers. Read back from a new
extraction, with the scan enable tree's nets renamed, setup stood at -28.8 ps (TNS -488.9 ps):
the ECO's view had also lost those nets' parasitics (``STA-1652``). The ECO stage's VT swap then
moved 42 cells of the worst paths to SLVT (22 in the ingress queue, 17 in the directory lookup,
3 in the table), none refused for hold:

.. code-block:: text

    Timing SS: setup WNS -28.8 ps, TNS -488.9 ps; hold WNS 29.8 ps, TNS 0.0 ps
    VT swap: 42 cells swapped, 0 refused for hold
    Timing SS: setup WNS 3.0 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
    Timing FF: setup WNS 266.1 ps, TNS 0.0 ps; hold WNS 9.4 ps, TNS 0.0 ps
    Final: 0 violations left by the router (5_2_eco_drc.rpt)
    Design area 21307 um^2 58% utilization.

Wire 1,013,721 um (R12's base 859,197 um), 1,219,947 vias.

Checks on the final database
----------------------------

``signoff run signoff/dir_slice_spec.toml --only frozen,slack,electrical,drc -j 8`` at commit
07f2590 (the whole sign-off of ``spec`` did not fit in the session):

.. code-block:: text

    PASS  frozen       3 of 3 items passed      (pins, pin order and outline equal to R12's final)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst lines/_19198_/A1 0.3778 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst lines/_19198_/A1 0.3778 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL dir_slice_spec (not signed off): 3 passed; failed: electrical; not run: the rest

The one slew miss was
already on the ECO's list before its repair (387.7 ps); the VT swap repairs setup only.

- ``make REVISION=spec compare-lef``: ``PASS compare_lef: size and 1938 pins agree`` against R12's
  abstract; ``compare-lef-bad`` fails on every plant.
- ``make REVISION=spec handoff``: 11 of 11 views. clk insertion delay SS 228.8 to 301.4 ps, TT
  173.2 to 233.9 ps, FF 139.7 to 194.6 ps; worst clock to output SS 811.7 ps (``mem_wr_data``).
- ``make REVISION=spec scan-shift``: passes (0 failures).
- ``make REVISION=spec design-report``: utilization 57.6% outside 45% to 56% (review finding S7);
  SLVT share 16.1%; density beside the pending table 65.5%, the command arbiter 64.8%, the fill
  bypass 72.4% against 60%; clk skew at SS 102.8 ps.
- Not run on ``spec``: the rest of the sign-off (routing, LVS, IR, clocks, rtl,
  gate simulation, equivalence, power), the release run and the planted-fault runs of its own
  checks; four-state cannot run (Icarus stops on the spec patch's ``line_buffer.sv`` line 166).

Slew repair and the whole sign-off
----------------------------------

The slew miss sat on one net, ``ingress_wr_data[188]``: one OA21x2 (RVT) in the ingress queue
driving a single AO21x2 pin in the line buffer 72 um east, through 33.8 fF of wire. The route's
ECO had judged the net on its global route and left it at 377.8 ps. Commit d0709c3 gives the ECO
stage a second swap after the setup swap: the driver of each pin over the slew limit moves to
SLVT, whose layout differs only in its implant layers, so no wire moves; a swap is undone if hold
misses or the slew does not fall. Only the ECO stage and those after it ran again
(``make REVISION=spec gds NUM_CORES=3 ROUTE_CORES=12``; every earlier stage was up to date):

.. code-block:: text

    VT swap: 42 cells swapped, 0 refused for hold
    Slew swap: ingress/_12009_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL, slew at lines/_19198_/A1 377.8 to 315.1 ps
    Slew swap: 1 drivers swapped, 0 refused

The base revision's ECO stage ran again with it and found no slew miss, so nothing changed there.

``make REVISION=spec signoff-revision NUM_CORES=3 ROUTE_CORES=12 SIGNOFF_CORES=10`` at commit
d0709c3 (whole sign-off with ``--record``, drop map, own checks):

.. code-block:: text

    PASS  routing      6 of 6     0 opens of 95,714 nets, 0 shorts, 0 rule violations
    PASS  drc          3 of 3     0 markers in judged rules
    PASS  lvs          7 of 7
    PASS  slack        36 of 36   setup +3.0 / +187.0 / +266.2 ps, hold +29.8 / +17.2 / +9.4 ps (SS / TT / FF)
    FAIL  electrical   13 of 14   fail pending/*: nothing fails under the pending row dir_slice_spec:electrical: remove the row
                                  worst slew 315.1 ps at lines/_19198_/A1 (SS), worst capacitance 19.24 fF (FF)
    PASS  clocks       16 of 16   clock slew 48.0 ps at TT, port skew 27.4 ps at SS
    PASS  ir           2 of 2     VDD 1.43% (9.99 mV), VSS 1.36% (9.52 mV) at the table's payload macro
    PASS  power        4 of 4     86.19 mW on the workload at TT
    PASS  frozen, rtl, equiv, gatesim, crossings, structure, mutants, coverage, bench, ...
    SIGNOFF FAIL dir_slice_spec (not signed off): 28 passed; failed: electrical

The one failed item is the stale pending row, removed in commit d74099f. Own checks of that run:
four-state passes (649 core and 79 ring samples, 0 unknown; commit 53ae208 gives Icarus a form of
the spec patch's revision write), scan shift passes (17,595 scan flops), the design report misses
utilization (57.6%) and density beside the spec logic (65.5%, 64.8%, 72.4%), as listed; each
planted-fault test fails as it must. ``make REVISION=spec handoff``: 11 of 11 views, insertion
delays unchanged (clk SS 228.8 to 301.4 ps); ``make REVISION=spec compare-lef`` passes on 1,938 pins.

Pictures of the final database: ``sl2_final.png`` (cells in grey, macros in blue, pins in red) and
``sl2_ir_vdd.png`` (VDD drop of the sign-off at d0709c3).
