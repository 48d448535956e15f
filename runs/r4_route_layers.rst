R4: global route with room for pin access on M2
===============================================

R4 starts from R3's clock-tree database (``4_2_cts_repair``, commit 4b426fa) with the global route
of commit 1edea6d, on 8 threads. R3's first detailed-route pass had left 42,178 markers, 28,000 of
them on M2 beside cell pins (end-of-line keep-outs 11,979, recheck 5,502, shorts 4,339), while
global route used M2 at 52% and M5 and M7 at 15% and 1.5%. Global route now reduces M2 by half
and M3 by 0.35 of its tracks, and M4 to M7 by 0.15 instead of 0.25. The placer keeps the flow's
single adjustment, so nothing before global route changes.

Global route ran in a folder of its own at the same commit and thread count, and its database was
then taken into R3's build folder with its stage key, so that detailed routing follows on from it.

.. list-table:: Global route demand (tracks) and timing, R3 and R4
   :header-rows: 1

   * - Item
     - R3
     - R4
   * - M2 demand
     - 387,539
     - 275,562
   * - M3 demand
     - 434,010
     - 385,069
   * - M4, M5, M6, M7 demand
     - 372,518, 125,272, 196,341, 9,116
     - 434,623, 158,656, 242,007, 13,178
   * - overflow
     - 0
     - 0
   * - SS setup right after routing
     - -87.7 ps
     - -70.6 ps
   * - SS setup after repair, TNS
     - -25.8 ps, -1,871.3 ps
     - -97.4 ps, -1,137.1 ps
   * - hold at FF, SS after repair
     - +8.4 ps, +24.6 ps
     - +7.5 ps, +25.8 ps
   * - area after repair
     - 21,297 um2 (58%)
     - 21,302 um2 (58%)

M2 carries 29% less wire, on a layer whose real use falls from 52% to 37% of its tracks. R4's
worst setup path after repair runs from an ingress register to a write data pin of the line
buffer's macro 3 (-97.4 ps, four paths to that macro below -35 ps), where hold repair had put
buffers for the macro's 50 ps hold requirement. The ECO stage repairs it on the extracted routed
database.

The router is bounded to two passes from this run on (commit cd8d513). Its first pass took 31.5
minutes (R3: 42.8) and left 34,201 markers (R3: 42,178), with M2's end-of-line keep-outs down from
11,979 to 8,865 and its shorts from 4,339 to 2,149:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    539      0    357      0     76      0     15      0
    EOL                  0      0   1480      0    278      0    305      0     29      0     12      0      4
    Metal Spacing      269      0    737      0   1842      0   1199      0    224      0     86      0     12
    Recheck             46      0   5408      0   3653      0   1174      0    258      0     43      0      3
    Short                0      2   2149     92    671     34   1178     47    146     15    189      3      1
    eolKeepOut           0      0   8865      0   1042      0   1523      0    132      0     51      0     12

The second pass took about 50 minutes and left 5,541 markers. The third, which the bound of two
passes still allows, was running when the session's runs stopped, so R4 has no routed database yet.
