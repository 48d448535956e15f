Run R12: base from an empty build folder, with constant loads tied, routed margins, the ECO in the router's session and a VT swap
================================================================================================================================

The base revision was built from an empty build folder at commit 83f0f7e with ``make 4_2_cts_repair
NUM_CORES=12``, taken on with ``make gds NUM_CORES=12`` at commit 0908f81 (global route, route and
its ECO), and finished with ``make gds NUM_CORES=12`` at commit 6cf26d5, which changes only the
ECO stage after the route and the final stage, so that the route kept its stamp (the route stage
of commit 0b40221 is byte for byte that of 0908f81). The power grid carries commit 8b42bfc's
0.544 um macro-grid M7 straps. The spec revision's placement and an attempt at its route ran
beside it (run SL2), so the times below are those of a shared machine.

Causes found in run R11 and the fixes
-------------------------------------

.. list-table::
   :header-rows: 1

   * - R11 miss
     - Cause found on R11's databases
     - Fix
   * - 146 pins over 320 ps of slew at SS, worst 528 ps at 96 ``lines/fill_header`` D pins
     - ``fill_alloc_header[69]`` and ``[70]`` are constant 0 (an AND2 and an AO21 with a tie-low
       input, left by synthesis because the units keep their hierarchy), each driving 48
       registers from an X1 gate. repair_design leaves a net with a constant value alone, and the
       flow's own timing saw 543 ps on them at global route.
     - ``flow/global_route.tcl``: every load of a constant net with eight or more loads gets a
       tie cell of its own beside it (2 nets, 96 tie cells), before the route.
   * - SE pins of split clock gates over the slew limit at TT and FF
     - the split gates share the original gate's scan enable leaf (101 pins on one net); the global
       route estimate gave 288 ps, under the limit, and the extracted route 384 ps.
     - repair_design at global route with 25% slew and 10% capacitance margin.
   * - setup at SS -18.2 ps on the extracted route before the ECO, from -1.0 ps at global route
     - the step from the global route estimate to extraction (the worst path itself hardly moved,
       1,479.9 to 1,483.0 ps of arrival; other paths lost more).
     - setup repaired at global route with 15 ps of margin.
   * - the ECO stage's repair did not survive its reroute (R11: -19.3 ps at SS after a repair to
       +15 ps and a reroute of every wire; a new session rerouting only touched nets exploded)
     - a new session's router routes every net again; only the router's own session takes up
       just what changed.
     - the ECO runs in the route stage's session (``flow/route_eco.tcl``): the saved route is
       extracted in a process of its own (extraction drops the router's patches from the
       database it runs on), slew, capacitance, setup and hold are repaired on that timing,
       and ``detailed_route`` is called again.
   * - four M7.W.2 markers on the 1.0 um macro-grid straps
     - the deck allows M7 at most 0.64 um wide
     - commit 8b42bfc, straps at 0.544 um (first layout in this run)

Global route
------------

.. code-block:: text

    Constant nets: fill_alloc_header\[69\] = 0, 48 loads tied
    Constant nets: fill_alloc_header\[70\] = 0, 48 loads tied
    Timing SS: setup WNS -87.6 ps, TNS -55795.3 ps   (first estimate; R11 -64.7 ps)
    [INFO RSZ-0034] Found 291 slew violations.        (R11: 70, without margin)
    [INFO RSZ-0038] Inserted 560 buffers in 261 nets.
    [INFO RSZ-0094] Found 1798 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 182 hold buffers.
    Timing SS: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 26.5 ps     (R11: -1.0 ps)
    Timing FF: setup WNS 284.4 ps, TNS 0.0 ps; hold WNS 10.0 ps

No overflow; the stage took 969 s.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Route, markers after it
     - ECO reroute, markers after it
   * - 0
     - 17,782
     - 2,693
   * - 1
     - 3,494
     - 76
   * - 2
     - 2,917
     - 30
   * - 3
     - 83
     - 3
   * - 4, 5, 6
     - 2, 2, 0
     - 3, 0
   * - time
     - 41 min, 32.9 GB at the router's peak
     - 23 min with the repair; 36.9 GB for the whole stage

On the extracted route, before and after the ECO (the flow's view, both corners in one session):

.. code-block:: text

    ECO: before
    Timing SS: setup WNS -9.0 ps, TNS -12.8 ps; hold WNS 19.5 ps      (R11: -18.2 ps, TNS -1186.5 ps)
    Timing FF: setup WNS 296.1 ps, TNS 0.0 ps; hold WNS 0.7 ps        (R11: -2.5 ps)
    max slew: 2 pins, worst 322.8 ps                                   (R11: 52 nets)
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
    [INFO RSZ-0051] Resized 18 instances: 4 up, 0 up match, 0 down, 14 VT
    [INFO RSZ-0032] Inserted 133 hold buffers.
    ECO: 17 standing cells resized
    ECO: 0 router violations after the reroute
    ECO: after
    Timing SS: setup WNS -0.1 ps, TNS -0.1 ps; hold WNS 21.4 ps, TNS 0.0 ps
    Timing FF: setup WNS 296.2 ps, TNS 0.0 ps; hold WNS 2.2 ps, TNS 0.0 ps

The router took up only the touched nets' neighbourhoods (2,693 markers after its first pass
against 17,782 for the whole route). The repair timed the nets it made or changed without wire
(``EST-0027``), so its +6.3 ps became -0.1 ps after the reroute. Commit d423964 repairs setup with
10 ps of margin and runs up to three rounds, each judged on a new extraction; this run has one
round with 5 ps. That change would have rerouted R12 from the start, so it was taken back (commit
0b40221), and the last picoseconds went to the next stage instead.

VT swap on the routed database
------------------------------

The kit's L, R and SL flavours of a cell have the same size, pins and obstructions; their LEF
macros differ only in the implant layers of the obstruction (``LVTN``/``SLVTN``). Moving a cell to
its SLVT flavour therefore leaves every wire valid. ``flow/eco.tcl`` (commit 6cf26d5) reads the
route back from a new extraction and, while setup misses at SS, moves the cell with the largest
delay on the worst path to SLVT, undoing a swap that makes hold miss. It first renames the 1,170
nets that share an instance's name (the scan enable tree's), whose SPEF entries had been read as
that instance's pins (``STA-1652``), so that the ECO's timing had lost their parasitics.

.. code-block:: text

    ECO: readback
    Timing SS: setup WNS -0.1 ps, TNS -0.1 ps; hold WNS 21.4 ps, TNS 0.0 ps
    Timing FF: setup WNS 296.2 ps, TNS 0.0 ps; hold WNS 2.2 ps, TNS 0.0 ps
    VT swap: table_unit/_28756_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_SL, SS setup WNS 0.7 ps
    VT swap: ingress/_10931_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL, SS setup WNS 6.2 ps
    VT swap: 2 cells swapped, 0 refused for hold

Sign-off
--------

``signoff run signoff/dir_slice.toml -j 11 --record`` at commit 2a63a2b on the final database (the
pending list then still held the slack row of R11):

.. code-block:: text

    PASS  lock, design, bench, size, structure, coverage, placement, grid, crossings, equiv,
          mutants, gatesim, lvs, electrical, parasitics, corners, power, rtl, macros, drc, ir,
          routing, constrained, clocks, sdc, goals
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dir_slice:slack: remove the row
    SIGNOFF FAIL dir_slice (not signed off): 27 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every check passes on the design; slack fails only because its pending row had nothing left to
cover, and commit ceee18e removes it. The first sign-off of the same route before the VT swap
(commit fc47c39's ECO stage) had found setup at func SS -0.1 ps on one endpoint
(``ingress/wb_head[1]`` to ``table_unit/entry_line[9][24]``), and no other miss; it was stopped
before its clock and mutant checks, to give its memory to the spec route.

.. list-table::
   :header-rows: 1

   * - Check
     - R11
     - R12
   * - router markers; sign-off routing
     - 0; clean
     - 0 after the route and after the ECO reroute; clean
   * - DRC beyond a stock block
     - 4 markers of M7.W.2 on the macro grids' 1.0 um straps
     - none
   * - LVS, rtl check, gate simulation, equivalence
     - pass
     - pass
   * - setup func SS, TT, FF
     - -19.3 ps (64 endpoints), +204.2, +290.9 ps
     - +6.2, +215.1, +296.5 ps
   * - setup shift SS, TT, FF
     - +782.4, +927.4, +1,008.4 ps
     - +784.1, +928.1, +1,008.4 ps
   * - hold SS, TT, FF (both modes)
     - +24.8, +16.6, -10.8 ps (5 endpoints)
     - +21.4, +15.6, +2.2 ps
   * - signal slew and capacitance
     - 146 / 133 / 35 pins over the slew limit at SS / TT / FF
     - none over
   * - clock slew at TT (limit 60 ps)
     - 48.9 ps
     - 55.9 ps
   * - sign-off clock skew, port-register skew
     - not recorded, 20.5 ps
     - 60.7 ps, 21.0 ps
   * - IR drop VDD
     - 1.34% (9.37 mV)
     - 1.42% (9.97 mV), at the payload macro
   * - power on the workload run
     - 83.5 mW
     - 83.6 mW
   * - wire length, vias, placed cells
     - 858,914 um, 1,007,159, 81,554
     - 859,197 um, 1,014,279, 82,047 (74,043 synthesized)
   * - utilization
     - 52.8%
     - 53.0%

Drop map of VDD: ``r12_ir_vdd.png``. Layout picture: ``r12_final.png``. Congestion map of the
global route: ``r12_congestion.png`` (70.1% of the core's tracks used, 85.9% in the strip above the
line buffer, no cell over capacity). With the macro grids' M7 straps 0.456 um narrower than in
R11, the drop rose from 9.37 to 9.97 mV, within 2.5%.

Release run
-----------

``signoff run signoff/dir_slice.toml --release -j 10`` on the same final database at commit
ceee18e (a release run takes no pending row):

.. code-block:: text

    PASS  lock, design, bench, size, structure, coverage, placement, grid, crossings, equiv,
          mutants, gatesim, lvs, electrical, parasitics, corners, slack, power, macros, rtl, drc,
          ir, routing, constrained, clocks, sdc, goals, record
    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make -k own-checks`` on the final database of commit 6cf26d5:

- Four-state passes (649 core and 79 ring samples, 0 unknown control outputs), with the Icarus
  form of commit 74dafa0, and fails on its planted fault.
- Scan shift passes (0 failures) and fails on its plant.
- The design report passes utilization (53.0%) and SLVT share (15.1% of 82,047 cells), misses the
  density beside the spec revision's logic (62.3% beside the pending table, 62.0% beside the
  command arbiter, 61.1% beside the fill bypass, against 60%; listed), and fails on its plant.
  clk insertion at SS 246.5 to 352.6 ps, skew 106.1 ps (R11 109.2 ps); TT 83.1 ps; FF 71.4 ps.

Clock skew
----------

The skew stays above the 80 ps aimed at. On R11's final database the register clock pins of clk
at SS arrive (late, rising) between 279.8 and 339.2 ps: the tree's outputs at the gates and leaf
buffers spread from 255 to 298 ps (43 ps), and the gates and leaf buffers themselves take 15 to 41
ps, by their group's load. The design report's figure takes the early arrival of the first pin
against the late arrival of the last, so the 5% derates on about 300 ps of tree add the rest of
its 106 ps. The macros hang on a BUFx12 beside a group driver, at the registers' depth; a trial
that moved them one stage down (after the group driver) raised the skew at the clock tree stage
from 97.7 to 136.7 ps and was dropped. Two more trials of the clock tree stage alone, on R12's
placed database, also raised it: groups of at most 8 registers instead of 16 gave 108.1 ps, and
gates and leaf buffers one size larger for the same load gave 103.4 ps. The spread of the tree's
own outputs is the larger part, and balancing the tree's last level is the next step; no run has
tried it.
