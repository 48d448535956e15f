R6: scan chains ordered by clock gate
=====================================

R6 asks why the clock-tree stage adds about 10,000 hold buffers, and takes one fix as far as
global route. It starts from commit 163319e, changes only ``flow/scan_stitch.tcl``, and runs on 4
threads in a build folder of its own, so its placement differs slightly from R5's (detailed
placement reads +2.5 ps and 19,680 um2 against R5's +2.9 ps and 19,679 um2).

Cause
-----

R5's clock-tree stage inserted 9,914 hold cells (9,913 ``HB4xp67``). Followed forward to the pin
that each one protects, 8,741 of them reach a scan input, 668 sit on input port paths and 505 on
functional paths through logic. The chains were stitched by place alone, so 10,357 of their 16,530
links join flops on different branches of the tree. Registers behind one clock gate are clocked
within 2 ps of each other, but the 248 gates of clk arrive from 139 to 192 ps at FF (late, with
OCV), and a shift path is a bare QN to SI wire with nothing to cover that difference:

.. code-block:: text

    endpoints below the 10 ps margin at the start of 4_2_cts_repair (R5)
    SI, gate to a different gate     6,506   worst -44.4 ps
    SI, gated to free or back          583   worst -32.7 ps
    D pins                             894   worst -29.3 ps
    macro input pins                   203   worst -20.0 ps
    SI, same gate                        0

Fix
---

Each of the 15 stripes keeps its path south and back north, but is now taken one clock gate at a
time (the free flops form one more group), groups in the order of their median place along the
path, and each group snakes along the path in rows 2 um deep. The ring chain is ordered the same
way. Links across branches fall from 10,357 to 876. The chains stay 15 of 1,096 flops and one of
106, and ``make check-floorplan`` passes on the stitched database.

.. list-table:: R5 (commit 163319e) against R6
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - hold cells added in the clock-tree stage
     - 9,914
     - 2,305
   * - area after the clock-tree stage
     - 21,205 um2 (57%)
     - 20,431 um2 (55%)
   * - SS setup after the clock-tree stage
     - -0.5 ps, TNS -0.9 ps
     - +0.4 ps, TNS 0
   * - FF hold after the clock-tree stage
     - +9.7 ps
     - +9.2 ps
   * - clk setup skew (stage report)
     - 257.6 ps
     - 280.7 ps
   * - scan wire, Manhattan at global placement
     - 42.6 mm
     - 81.0 mm
   * - global route wire length
     - 1,051,688 um
     - 1,072,867 um
   * - M2, M3, M4 demand (tracks)
     - 275,562, 385,069, 434,623
     - 268,737, 417,229, 429,741
   * - overflow
     - 0
     - 0
   * - SS setup after global-route repair
     - -97.4 ps, TNS -1,137.1 ps
     - -18.0 ps, TNS -160.5 ps
   * - FF hold after global-route repair
     - +7.5 ps
     - +6.1 ps
   * - area after global route
     - 21,302 um2 (58%)
     - 20,463 um2 (55%)
   * - standard cells after global route
     - 98,713
     - 90,517
   * - strip above the line buffer (``make congestion-map``)
     - 86.4% used
     - 85.9% used

The scan wire doubles, which moves some demand from M2 to M3, but with 8,200 fewer cells M2 carries
less than before. R5's worst global-route path ran into line buffer macro 3 behind hold cells;
R6's worst is -18.0 ps.

Not run on R6: detailed route, the ECO stage, GDS, the scan shift simulation and sign-off. The
ECO and final stages, and the routed figures, stay R5's until R6 is routed.
