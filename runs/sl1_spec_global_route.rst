Run SL1: the spec revision placed and routed globally in the base's floorplan
=============================================================================

``make REVISION=spec 5_1_grt NUM_CORES=4`` ran at commit 4c1482e from an empty build folder, with
the spec patch of commit 88631c5 (run SP2's RTL). The floorplan, pins, macros and power grid come
from the same scripts as the base's, and at the tap stage they were found identical to the base's
(outline, 1,938 pin shapes, 13 macro places, 89,134 grid shapes and 20 blockages) when the build
plumbing was written. The machine was shared with run R11's detailed routing.

.. list-table::
   :header-rows: 1

   * - Item
     - base (run R11, same stages)
     - spec (SL1)
   * - synthesis
     - 74,056 cells, 16,857.8 um2
     - 84,525 cells, 18,232.1 um2
   * - detail placement
     - 18,786 um2, 51%
     - 20,350 um2, 55%, setup SS +4.1 ps
   * - hold buffers after the tree
     - 2,642
     - 2,824
   * - after the tree and repair
     - 19,442 um2 (53%), SS setup +0.1 ps, FF hold +10.0 ps
     - 21,076 um2 (57%), SS setup +0.2 ps, FF hold +10.0 ps
   * - global route, before repair
     - SS setup -64.7 ps
     - SS setup -263.6 ps, FF hold -11.0 ps
   * - global route, after repair
     - SS setup -1.0 ps, FF hold +10.0 ps, 53%
     - SS setup -2.2 ps, FF hold +8.9 ps, 21,201 um2 (57%)
   * - overflow, wire length
     - 0, 1,029,128 um
     - 0, 1,227,858 um
   * - track usage, whole core and strip above the line buffer
     - 70.1%, 87.0%
     - 73.2%, 87.5%

The spec netlist adds 10,469 cells and 1,374 um2 to the base's, about 2.5 times the estimate of
*Speculative memory reads of the home directory slice*, and the block ends global route at 57%,
above the 56% that the floorplan check holds for the base (design review finding S7). Wire length
grows by 19%. Before repair the worst setup slack at global route is -263.6 ps, against -64.7 ps in
the base, and repair brings it to -2.2 ps. The paths behind those figures were not read in this run,
so whether they are the scoreboard's cross-block paths of the note's Timing section is open.

Not run: detailed routing, the ECO stage, fill, GDS, sign-off and the own checks of ``spec``. The
congestion map is ``sl1_congestion.png``.

Release run of spec
-------------------

``signoff run signoff/dir_slice_spec.toml --release -j 4`` at commit c07dacd, on SL1's build
folder, which has no final database:

.. code-block:: text

    PASS  lock, design, size, bench, coverage, mutants
    ERROR rtl, ir, placement, lvs, antenna, routing, drc, structure, grid, macros, frozen, ... :
            error run: files.odb: there is no file build/spec/flow/results/6_final.odb
    ERROR gatesim      12 of 13 items passed
    SIGNOFF FAIL dir_slice_spec (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
    crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record

Only the checks that need no layout pass. The spec revision is not signed off.
