Study L1 and trial L2: where the leaf clock drivers' delays spread, on R14's base
==================================================================================

R14's base closes setup at SS by 1.1 ps, and only in the ECO stage; its global route stops at
-38.0 ps on the ingress loop (``ingress/req_head`` through the table's match to
``ingress/req_count``). This study reads the clock gates and leaf buffers of R14's base database
after the clock tree's repair (``4_2_cts_repair.odb``, SS, placement parasitics), and tries one
change at their cause. Nothing here is in the flow.

Commands, from the project's root with R14's base build as ``RESULTS``, 2 threads:

.. code-block:: text

    STUDY_MODE=measure STUDY_INPUT=4_2_cts_repair STUDY_OUT=leaf.txt openroad -exit -no_init -threads 2 runs/l1_leaf.tcl
    python3 runs/l1_summary.py leaf.txt
    STUDY_MODE=trial STUDY_INPUT=4_2_cts_repair openroad -exit -no_init -threads 2 runs/l1_leaf.tcl

``runs/l1_leaf.tcl`` in its measure mode prints, for each of the 1,285 gates and leaf buffers, its clock input's
arrival, and the mean arrival at its registers' clock pins (max, rising); ``runs/l1_summary.py``
sums them up. For the 1,273 on clk:

.. list-table::
   :header-rows: 1

   * - Arrival or delay (ps)
     - min
     - 5th percentile
     - median
     - 95th percentile
     - max
   * - at the driver's input (the tree's own spread)
     - 278.1
     - 283.9
     - 292.7
     - 307.0
     - 311.0
   * - driver's delay to its registers (mean)
     - 15.6
     - 22.8
     - 35.2
     - 41.8
     - 44.3
   * - at the registers (mean of each group)
     - 297.1
     - 311.7
     - 327.0
     - 342.5
     - 352.6

The last level spreads the arrival about as much as the whole tree above it (standard deviation
5.5 ps against 7.3 ps), and the two are not correlated (0.01). By master, the mean delay is 41.4 ps
for the 169 BUFx4 leaf buffers, 36.9 ps for the 68 BUFx5, 36.5 ps for the 483 ICGx5 gates,
33.1 ps for the 313 ICGx4, and 17.6 to 28.9 ps for the 233 ICGx1 to ICGx3. The sizing by load
steps from BUFx4 to BUFx5 at 20 load units, so a BUFx4 near its limit is slower than a BUFx5
just above it. 137 of the 1,285 groups hold 1 to 4 registers (gates with few registers, and the
pieces that the 40 um span leaves); their ICGx1 and ICGx2 gates clock those registers earliest
(297 to 303 ps at the registers).

In its trial mode it moves every BUFx4 leaf buffer of clk to BUFx5 on the same database (no
legalization, no repair):

.. list-table::
   :header-rows: 1

   * - SS, placement parasitics
     - R14 base after the tree's repair
     - 169 BUFx4 leaf buffers as BUFx5
   * - setup WNS
     - -36.8 ps
     - -29.8 ps
   * - setup TNS
     - -10,388.7 ps
     - -7,337.2 ps
   * - hold WNS (SS)
     - +20.5 ps
     - +20.5 ps
   * - setup skew of clk (report_clock_skew)
     - 123.6 ps
     - 122.1 ps

The worst path is still the ingress loop: launched at 329.3 ps behind ``clkbuf_group_clk_27``
(BUFx5, 39.5 ps) and the tree's leaf ``clkbuf_leaf_30_clk`` (BUFx12 at 32.2 fF, 52.7 ps),
captured at 285.1 ps behind ``clkbuf_group_clk_19`` (BUFx5, 30.8 ps) and ``clkbuf_leaf_38_clk``
(20.9 fF, 44.8 ps); 27.5 ps of the 44.2 ps come back as reconvergence pessimism.

Findings for the next closure of the tree:

- Size the leaf buffers for a delay, not a load: BUFx5 from 15 load units gains 7 ps of WNS and
  30% of TNS at this stage, with hold at SS and the skew unchanged (the fast corner, area and
  power were not read).
- The tree's leaf level (BUFx12) is loaded from 20.9 to 32.2 fF on this one path, 8 ps apart;
  the tree builder balances its wire, not its leaves' load.
- Small groups (1 to 4 registers) clock earliest; merging the span's remainders into their
  neighbours, or a slower gate for them, would narrow the early end of the skew.

Trial L2: the rule in the flow, through repair and global route
----------------------------------------------------------------

L2 runs R14's base from its detailed placement with one change in ``flow/clock_tree.tcl``
(``driver_master``): a leaf buffer whose load calls for BUFx4 gets BUFx5. The gates are sized as
before. Both sides ran the flow's own stage scripts directly (``openroad -exit -no_init -threads
3 flow/clock_tree.tcl``, then ``flow/clock_repair.tcl`` and ``flow/global_route.tcl``, with
``RESULTS`` holding a copy of R14's ``3_4_dpl.odb``); the unchanged side gave a database equal,
byte for byte, to R14's (6 threads) after the tree's repair.

.. code-block:: text

      if {$kind eq "gate"} {
        return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
      }
    + if {$size == 4} {
    +   set size 5
    + }

.. list-table::
   :header-rows: 1

   * - SS unless named
     - R14 base (unchanged flow)
     - L2
   * - tree stage: gate copies added and removed in the regrouping
     - 24, 259
     - 23, 257
   * - after the tree's repair: setup WNS, TNS
     - -36.8 ps, -10,379.5 ps
     - -17.5 ps, -348.5 ps
   * - after the tree's repair: hold WNS at SS, at FF
     - +20.1 ps, +9.9 ps
     - +17.0 ps, +5.3 ps
   * - after the tree's repair: setup skew of clk, design area
     - 123.6 ps, 19,412 um2
     - 120.8 ps, 19,431 um2
   * - global route, before its repair: setup WNS, TNS
     - -91.4 ps, -77,320.1 ps
     - -68.8 ps, -65,597.8 ps
   * - global route, after its repair: setup WNS, TNS
     - -38.0 ps, -2,566.6 ps
     - -25.1 ps, -57.0 ps
   * - global route, after its repair: hold WNS at FF; overflow
     - +7.7 ps; 0 (34.3%)
     - +10.0 ps; 0 (34.3%)

R14's global route ran on 6 threads and L2's on 3; R14's side, routed again on 3 threads, gave the
same figures to the tenth of a picosecond. After L2's repair the ingress
loop is at -7.4 ps (``ingress/req_head[0]`` to ``ingress/wb_count[3]``) and -1.1 ps (the R14
path), and the worst paths are two port paths, ``memory/write_shown`` to ``mem_wr_data[120]``
(-25.1 ps) and ``mem_wr_data[102]`` (-23.3 ps), whose budget counts from the registers' mean
clock arrival.

Not run for L2: the route, the ECO stage, sign-off and the spec revision. The change moves both
revisions' trees, so it waits for the next closure, which would also look at the small groups
and the tree's leaf level above.
