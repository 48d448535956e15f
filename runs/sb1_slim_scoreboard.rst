Run SB1: the area of a slimmer drop scoreboard (review finding S7)
==================================================================

The spec revision's final database (run SL2) fills 57.6% of the core, above the 56% band of the
floorplan check. The design review (finding S7) names a slimmer scoreboard as the fix: of its
1,472 slot registers, 1,024 hold line addresses that the fill header of the slot's fill line
already holds, and a four-entry command FIFO beside the arbiter would take their place.

SB1 measures what that change can give before it is designed: ``sb1_slim_scoreboard.patch``
removes the 32 slot line-address registers and the 32-way line select of the pick from
``eco/rtl/drop_scoreboard.sv``, and puts a four-entry FIFO of line addresses, written at each
record and read at each pick, in their place. **It does not keep the function**: the FIFO has no
full check and its order is the order of record, not the pick's lowest slot. A real design needs
both, so its area is at least SB1's. SB1 was built with the flow of commit 33ab5b7 (global
placement at 0.60), ``make REVISION=spec 4_2_cts_repair NUM_CORES=6``, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - SL2's synthesis and placement
     - SB1
   * - synthesized cells; scoreboard cells and area
     - 84,525; 5,939 and 895.5 um2
     - 82,929; 4,550 and 555.5 um2
   * - synthesized area, macros included
     - 18,232.1 um2
     - 17,853.0 um2 (-379.1)
   * - detailed placement: utilization, SS setup WNS
     - 55.0%, +4.1 ps
     - 53.9%, +2.0 ps
   * - clock tree repair: standard cells, utilization
     - 14,124.6 um2, 57.0%
     - 13,663.5 um2 (-461.1), 55.7%
   * - clock tree repair: hold buffers, SS setup WNS
     - 2,824, +0.2 ps
     - 2,806, +0.1 ps
   * - clock tree repair: density beside the table, the arbiter, the bypass
     - 63.7%, 64.5%, 71.2%
     - 62.8%, 62.7%, 73.3%

SL2 grew from 57.0% after the clock tree's repair to 57.6% at its final stage (global route's
repair, the route's ECO and the VT swaps). The same growth puts SB1 at about 56.3% final, above
the 56% band, and the real slimmer scoreboard, with its full check and its order, above that. The
density beside the spec logic stays above 60%: after the clock tree's repair the table's falls by
0.9 point, the arbiter's by 1.8 and the bypass's rises by 2.1.

Decision: the slimmer scoreboard alone cannot bring the spec revision into the band, so it was not
designed, and S7 stays open in signoff/pending with SL2's figures. With SL2's placement and run
P1's lower density (utilization 57.1% after the clock tree's repair), this is the third attempt
at S7.
