Run R14: both revisions with room for the gate copies, the gates grouped again, and three ECO changes
=====================================================================================================

R14 builds both revisions on the flow of runs P3b and P3c with one more clock tree step and three
ECO changes, at the thread counts that ``make signoff`` then pins for both: 6, with the route
stage at 12. ``runs/r14_flow.patch`` is the whole change against commit de0e92f (``git diff`` of ``flow/``
and the Makefile); commit 4c4c945 put it on the main branch once both revisions had signed off on
it. The base
took its stages up to detailed placement from run P3b (same files and thread count, so the same
keys), the spec revision ran them again. The times below are those of a shared machine.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason, with the run that showed it
   * - ``flow/global_place.tcl``
     - target density 0.52 (was 0.60)
     - the base's density beside the spec logic: 62.3% beside the table at 0.60 (R12); the table
       and arbiter pass at 0.56 and 0.52 (P1, P2)
   * - ``flow/clock_tree.tcl``
     - after the gate copies and leaf buffers are made, they are set unplaced and an incremental
       global placement (not timing-driven) at 0.52 makes room for them
     - 26 to 31 gate copies of the line buffer stood in one 10 um bin beside the fill bypass (P1,
       P2); a timing-driven pass rebuffered every net (P3)
   * - ``flow/clock_tree.tcl``
     - after that placement, the registers behind each gate and its copies, and the ungated
       registers of each clock, are grouped again by the same rule (16 registers, 40 um), the
       drivers reused, added or removed, sized and set at their groups' centres
     - P3b kept the old groups: clock slew 186.3 ps at TT at sign-off; P3c sized the old groups
       again: 62.5 ps at the tree stage (SS) against R12's 51.5
   * - ``flow/route_eco.tcl``
     - the ECO's setup repair clones no gate (``-skip_gate_cloning``)
     - R14's first base route: the repair read +5.2 ps, the readback after the reroute -114.5 ps
       on a path through two clones of the directory lookup, one 134 um from its driver
   * - ``flow/eco.tcl``
     - the VT swap counts the register that launches the worst path, with its clock-to-output
       delay; the path's points are copied before any other timing query
     - R14's first spec route stopped at -1.3 ps with only that register (LVT, 67.0 ps clock to
       QN) left to swap; with it, +3.4 ps. Querying the clock pin's arrival before reading the
       points freed the path and crashed the base's first ECO stage (signal 11)
   * - ``Makefile``
     - ``make signoff`` builds both revisions at 6 threads, route stage at 12
     - one count for both, so that their placements run side by side
   * - ``flow/eco.tcl``
     - the capture clock: while setup still misses with no cell left to swap on the worst path,
       the leaf buffer or clock gate that clocks the capturing register moves from SLVT to RVT
       (same footprint), kept only if the worst setup slack improves, hold is met at both
       corners and the group's clock pins stay within 55 ps of slew at SS
     - R14's second base route ended its ECO stage at -0.8 ps at SS with every cell of the
       worst path in SLVT; sign-off agreed (-0.837 ps, 4 endpoints)

Clock tree stage
----------------

.. code-block:: text

    base:  249 clock gates in SLVT, 1016 more split off them; 262 leaf buffers
           placement target density 0.5267 (incremental, the copies and leaf buffers unplaced)
           gates grouped again, 24 copies added, 259 removed
           leaf buffers grouped again, 4 added, 11 removed
    spec:  330 clock gates in SLVT, 1056 more split off them
           gates grouped again, 3 copies added, 318 removed
           leaf buffers grouped again, 0 added, 10 removed

The incremental placement pulls each group's registers towards its driver, so many groups merge
when they are formed again. Every base group spans at most 40 um (width plus height) again, and
the farthest register stands 27.3 um from its driver (R12: 30.2 um); P3c's old groups had spread
out (62.5 ps of clock pin slew at SS at this stage).

.. list-table::
   :header-rows: 1

   * - After the clock tree's repair (SS, placement parasitics)
     - R12
     - R14 base
     - R14 spec
   * - setup WNS
     - +0.1 ps
     - -36.8 ps
     - -5.7 ps
   * - setup skew of clk (report_clock_skew)
     - 131.7 ps
     - 123.6 ps
     - 147.4 ps
   * - utilization
     - 53%
     - 52%
     - 57%
   * - density beside the table, the arbiter, the bypass (90th percentile of 10 um bins)
     - 62.0%, 61.8%, 60.4%
     - 50.6%, 54.3%, 57.2%
     - 58.0%, 56.1%, 64.7%

The first version of this record gave 76.0, 73.5 and 79.0 ps in the setup skew row; those are
ring_clk's figures from the same reports, not clk's.

Global route
------------

.. code-block:: text

    base, before repair:  Timing SS: setup WNS -91.4 ps    (R12 -87.6 ps)
    base, after repair:   Timing SS: setup WNS -38.0 ps, TNS -2566.6 ps; hold WNS 27.3 ps
                          Timing FF: hold WNS 7.7 ps
    spec, before repair:  Timing SS: setup WNS -123.2 ps
    spec, after repair:   Timing SS: setup WNS -5.6 ps, TNS -27.8 ps (SL2: -4.7 ps)

No overflow in either (base 34.3% of the resources used, spec 38.1%). The base's repair stopped
on one path, ``ingress/req_head[1]`` to ``ingress/req_count[3]`` (ingress queue head, through the
table's match, back to the ingress count), as it had after the clock tree. Two causes, read from
the path and the placement:

- At 0.52 the placement spreads the loop. ``ingress/_15090_``, which drives the table's
  ``_27143_`` (AOI21x1, 19.1 fF, 205 ps of slew), stands 55 um from it at detailed placement
  (x = 9 um against 65 um), where R12 at 0.60 had them 3 um apart.
- The launching register is clocked 52 ps after the capturing one (27 ps of it taken back by
  reconvergence): its leaf buffer is a BUFx4 (48.3 ps), the capture's a BUFx5 (32.5 ps), with
  about the same load. The sizing of leaf drivers by load (16 registers plus wire) does not give
  equal delays across drive strengths.

A trial on the global-routed database (not a flow stage) moved 56 cells of the worst paths to
SLVT and reached -17.9 ps, with the directory lookup's path next. The route went ahead, with the
ECO stage to take the rest.

Base route
----------

The route itself is the same in both base routes (same input, 12 threads): 25,430 markers after
the first pass, then 3,511, 2,282, 52, 5, 5 and 0; peak 36.3 GB.

First route (R14a). On the extracted route the ECO read -54.6 ps at SS; its repair (173 cells
resized, 7 gates cloned) estimated +5.2 ps, and the reroute left 0 markers. Read back from a new
extraction in the ECO stage, the worst path was -114.5 ps: it ran through two of the clones,
``clone23807`` (AO22x1, 17.7 fF, 147.7 ps) and ``clone23808`` (BUFx4, 206.6 ps with its input
wire), the second 134 um from its driver ``directory/place11285``. The ECO stage's VT swap then
crashed (signal 11) after 17 swaps: the new query of the launching register's clock arrival
updated the timing and freed the path whose points were read next. Fixes: no cloning in the
route's ECO, the points copied first.

Second route (R14). The ECO's repair without cloning (280 cells resized, 7 buffers) estimated
+5.1 ps; the reroute left 0 markers (5,790, 236, 98, 3, 3, 0). The ECO stage read back -48.9 ps
and moved 63 cells of the worst paths to SLVT (five launching registers among them):

.. code-block:: text

    ECO: readback
    Timing SS: setup WNS -48.9 ps, TNS -16757.5 ps; hold WNS 25.8 ps, TNS 0.0 ps
    Timing FF: setup WNS 214.2 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps
    VT swap: ingress/req_head\[1\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup WNS -41.3 ps
    VT swap: ingress/req_head\[0\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup WNS -36.4 ps
    ...
    VT swap: no cell left to swap on the worst path
    VT swap: 63 cells swapped, 0 refused for hold
    Timing SS: setup WNS -0.8 ps, TNS -2.7 ps; hold WNS 21.3 ps, TNS 0.0 ps
    Timing FF: setup WNS 214.2 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps

``signoff run signoff/dir_slice.toml --only slack,clocks,electrical -j 3`` on that final
database: clocks pass (16 of 16: clock slew, port skew at every corner), electrical passes, and
slack fails only setup at func SS, -0.837 ps from ``directory/buffer_head[1]`` to
``directory/result_word[43]``, 4 endpoints, -2.7 ps in all; hold +7.0 ps. The flow's figure and
sign-off's agree to 0.04 ps.

The capture-clock step, run on a copy of the route (``flow/eco.tcl`` alone, 2 threads):

.. code-block:: text

    Capture clock: clkbuf_group_clk_106 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R for directory/result_word[43]$_DFF_P_/D, SS setup WNS -0.8 to -0.8 ps, clock pin slew 45.0 ps
    Capture clock: clkbuf_group_clk_178 BUFx5_ASAP7_75t_SL to BUFx5_ASAP7_75t_R for table_unit/entry_line[8][10]$_DFFE_PP_/D, SS setup WNS -0.8 to -0.5 ps, clock pin slew 42.3 ps
    Capture clock: clkbuf_group_clk_179 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R for table_unit/entry_line[8][12]$_DFFE_PP_/D, SS setup WNS -0.5 to 1.1 ps, clock pin slew 46.0 ps
    Capture clock: 3 clock drivers moved
    Timing SS: setup WNS 1.1 ps, TNS 0.0 ps; hold WNS 11.4 ps, TNS 0.0 ps
    Timing FF: setup WNS 214.2 ps, TNS 0.0 ps; hold WNS 3.3 ps, TNS 0.0 ps

With the step in ``flow/eco.tcl``, the base's ECO stage gives the same figures on the flow's own
database (+1.1 ps at SS; hold +11.4 ps at SS and +3.3 ps at FF).

Spec route
----------

The spec revision was routed twice. The first route, with the ECO's cloning still allowed,
cloned nothing; the second, after ``flow/route_eco.tcl`` changed, gave the same markers and the
same ECO figures, as expected. Markers after each pass: 32,434, 5,121, 3,702, 131, 1, 1, 0; the
ECO's reroute 3,001, 116, 18, 0; peak 38.5 GB.

.. code-block:: text

    ECO: before
    Timing SS: setup WNS -24.1 ps, TNS -337.3 ps; hold WNS 26.3 ps, TNS 0.0 ps
    ECO: readback
    Timing SS: setup WNS -10.0 ps, TNS -10.5 ps; hold WNS 26.4 ps, TNS 0.0 ps
    VT swap: ingress/_14486_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL, SS setup WNS -8.4 ps   (first ECO stage, before the launching register counted)
    ...
    VT swap: ingress/req_head\[0\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup WNS -1.3 ps
    VT swap: ingress/req_head\[1\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup WNS 0.4 ps
    VT swap: ingress/wb_head\[0\]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup WNS 3.4 ps
    Timing SS: setup WNS 3.4 ps, TNS 0.0 ps; hold WNS 26.4 ps, TNS 0.0 ps
    Timing FF: setup WNS 221.6 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps

The worst spec path is the base's ingress loop (``ingress/req_head[1]`` to
``ingress/req_count[3]``), launched behind a BUFx4 leaf buffer (43.2 ps) and captured behind a
BUFx5 (31.5 ps), as in the base.

Base sign-off
-------------

``signoff run signoff/dir_slice.toml -j 6 --record`` on R14's base final database (the flow of
``runs/r14_flow.patch``), beside the spec revision's sign-off:

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same database (``make own-checks``): scan shift (15,857 scan flops) and
four-state pass, each with its planted-fault run failing as it must; the design report passes
every target: utilization 53.0%, SLVT 16.7%, density beside the pending table 51.3%, the command
arbiter 54.3% and the fill bypass 59.6% (R12: 62.3%, 62.0%, 61.1%). Clock skew of clk in the
design report: 114.4 ps at SS (235.3 to 349.7 ps), 88.3 at TT, 74.9 at FF (R12: 106.1, 83.1, 71.4).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R12
     - R14
   * - setup func SS, TT, FF
     - +6.2 ps, +215.1 ps, +296.5 ps
     - +1.1 ps, +136.9 ps, +213.6 ps
   * - hold func SS, TT, FF
     - +21.4 ps, +15.6 ps, +2.2 ps
     - +11.4 ps, +7.0 ps, +3.3 ps
   * - clock slew (TT), port skew
     - 55.9 ps, 21.0 ps
     - 44.3 ps, 22.1 ps
   * - IR drop VDD
     - 1.42%
     - 1.42%
   * - placed cells, utilization
     - 82047, 53.0%
     - 82082, 53.0%
   * - wire length
     - 859,197 um
     - 899,174 um
   * - power on the workload run (TT)
     - 83.6 mW
     - 83.7 mW

Spec sign-off
-------------

``signoff run signoff/dir_slice_spec.toml -j 6 --record`` beside the base's sign-off and the spec
revision's own checks was killed by the kernel for memory after its equivalence check (the
signoff process held 10 GB; a Verilator build of the scan shift check ran beside it). Run again
alone, ``signoff run signoff/dir_slice_spec.toml -j 12 --record`` on the same final database
(the flow of ``runs/r14_flow.patch``) ended at 06:49:

.. code-block:: text

    SIGNOFF PASS dir_slice_spec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first version of this record was written while it ran and said that it had not finished.
``make signoff`` now runs the two sign-offs one after the other, each followed by its own checks.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SL2
     - R14 spec
   * - setup func SS, TT, FF
     - +3.0 ps, +187.0 ps, +266.2 ps
     - +3.4 ps, +150.1 ps, +221.8 ps
   * - hold func SS, TT, FF
     - +29.8 ps, +17.2 ps, +9.4 ps
     - +26.4 ps, +16.6 ps, +8.7 ps
   * - clock slew (TT), port skew
     - 48.0 ps, 27.4 ps
     - 36.8 ps, 39.8 ps
   * - worst signal slew at SS
     - 315.1 ps (after the ECO stage's slew swap)
     - 294.7 ps, no pin over
   * - frozen pins, pin order, outline against the base's final
     - 0 changes
     - 0 changes
   * - IR drop VDD
     - 1.43%
     - 1.42%
   * - cell area, utilization
     - 14,356.2 um2, 57.6%
     - 14,339.4 um2 (94,147 cells), 57.6%
   * - wire length
     - 1,013,721 um
     - 999,813 um
   * - power on the workload run (TT)
     - 86.2 mW
     - 85.9 mW

Its own checks on the final database: scan shift and four-state pass (each with its
planted-fault run failing as it must); the design report passes the SLVT share (16.5%) and the
density beside the table (59.0%) and the arbiter (56.1%), and misses the utilization band (57.6%)
and the density beside the fill bypass (66.0%), as listed for review finding S7. Clock skew of clk
in its design report: 107.5 ps at SS, 80.7 at TT, 65.8 at FF.

runs/signoff.csv holds the figures that ``make signoff`` recorded from a clean clone of the flow
on main (runs/r15_clean_signoff.rst).

Open after R14
--------------

- ``make signoff`` from a clean clone of this flow, the release bars and the hand-off views:
  runs/r15_clean_signoff.rst.
- Setup closes by a few picoseconds, and only through the ECO stage: the base's global route
  ends at -38.0 ps on the ingress loop, its extracted route at -48.9 ps. The leaf drivers' delays
  differ by drive strength (BUFx4 about 43 to 48 ps, BUFx5 about 32 ps at the same load), which
  launches the ingress loop's registers late; sizing the leaf drivers for equal delay, not equal
  load, is the next fix at the cause, and it changes both revisions' trees.
- The route's ECO estimates its repair on the global-route parasitics: +5.1 ps became -48.9 ps
  after the reroute in the base (R12: +6.3 to -0.1 ps).
- Clock skew of clk at SS in the design report is 114.4 ps for the base, against R12's 106.1 ps
  and the 80 ps aimed at.
- The spec revision's utilization (57.6%) and its density beside the fill bypass (66.0%) stay
  outside their targets (review finding S7), in signoff/pending.
