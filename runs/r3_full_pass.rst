R3: the post-freeze RTL to the first detailed-route pass
=======================================================

R3 takes the RTL of commit 7e3c109 with the flow of commit 4b426fa from synthesis on 8 threads
(``NUM_CORES=8``, the router too). ``PENDING_ENTRIES`` is 32. It is the first run with the way pairs
turned R180/MX, the accept-loaded registers ungated, the scan enable tree and the R16 fix.

Synthesis and placement
-----------------------

Synthesis gave 83,139 instances with the 13 macros and 17,748 um2 (10,904 um2 of cells). All
16,546 flops, the reset synchronizers' included, became ``SDFHx1`` and were stitched into 15 core
chains of 1,096 flops and a ring chain of 106. The stitched database fills the fixed outline at
52.5%.

The scan enable tree replaced 641 synthesis buffers with 1,024 leaves and 146 buffers above them.
The setup repair after it started at -115.0 ps (R2: -734.5 ps on a scan enable pin) and ended at
+0.3 ps. Detailed placement read +2.9 ps, TNS 0, at 19,679 um2 (53%), with ideal clocks. The
worst paths, none failing:

.. code-block:: text

    slack    depth  start                                      end
    2.9      29     table_unit/lookup_request[4]$_DFF_P_/QN    directory/result_word[5]$_DFF_P_/D
    4.5      28     ingress/_18030_/QN                         table_unit/request_accepted$_SDFF_PN0_/D
    6.4      31     directory/result_word[29]$_DFF_P_/QN       protocol/cmd[67]$_DFF_P_/D

Clock tree and global route
---------------------------

After the tree clk's setup skew read 257.6 ps (latencies 231 to 468 ps), and the repair with both
corners loaded took 13.5 minutes:

.. code-block:: text

    before   Timing SS: setup WNS -124.7 ps, TNS -3869.0 ps; hold WNS -44.4 ps, TNS -19121.3 ps
             Timing FF: setup WNS 278.1 ps, TNS 0.0 ps; hold WNS -35.2 ps, TNS -26399.5 ps
    after    Timing SS: setup WNS -0.5 ps, TNS -0.9 ps; hold WNS 21.5 ps, TNS 0.0 ps
             Timing FF: setup WNS 266.1 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps

It inserted 9,914 hold buffers (8,126 and 1,788 in its two rounds), mostly on scan inputs, and the
area reached 21,205 um2 (57%). Global route took 3 minutes with no overflow (R1: 30 minutes).
Right after it SS setup read -87.7 ps (R1: -413.6 ps); after repair -25.8 ps, TNS -1,871.3 ps,
with hold +24.6 ps at SS and +8.4 ps at FF and 341 more hold buffers, at 21,297 um2 (58%). The
worst paths run from the accept decision to the ungated table entry registers
(``table_unit/entry_line[1][360]``, -25.8 ps).

The south band's congestion (review finding R9, ``make congestion-map``): the band 68.5% used, the
strip above the line buffer 85.6%, no cell over capacity (``runs/r3_congestion.png``).

Detailed route
--------------

The router's first pass took 42.8 minutes and 36.5 GB at its peak, and left 42,178 markers,
two thirds of them on M2:

.. code-block:: text

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    576      0    270      0     92      0     19      0
    EOL                  0      0   2443      0    486      0    354      0     31      0     13      0      3
    Metal Spacing      241      0   1151      0   2271      0   1006      0    171      0     65      0     10
    Recheck             42      0   5502      0   3635      0   1070      0    200      0     60      0      5
    Short                0      1   4339    176   1132     42    848     28     90     20    214      7      0
    eolKeepOut           0      0  11979      0   1737      0   1642      0    135      0     63      0      9

Global route had used M2 at 52% and M5 and M7 at 15% and 1.5%, with one layer adjustment of 0.25
on M2 to M7. The second pass had reached 60% after 35 minutes, with 24,016 markers, when R3 was
stopped: at that rate the router would not finish within the session, and the cause pointed to
global route (run R4).

What went unchecked: R3 has no routed database, so no extracted timing, GDS or whole sign-off.
