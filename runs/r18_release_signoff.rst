Run R18: the scan enable tree built again in the clock tree stage, ``make signoff`` from a clean clone
=====================================================================================================

Run R18 is ``make signoff`` in a clean clone of commit 0fe077e, with ``build`` an empty link into
/var/cache, started at 17:16 on 27 December 2026. Commit 0fe077e moves the scan enable tree's procs
into flow/scan_enable.tcl and builds the tree again in the clock tree stage, after the gate copies
and the regroup (run R17's spec failed ``electrical`` on one leaf that the gate copies had grown,
trial E2). The run builds both revisions at the thread counts of the target (6 threads, the route
stage at 12), signs off the base's final database at 800 MHz and at 850 MHz side by side on 6
threads each, runs the base's drop maps and own checks, and then signs off the spec revision on
12 threads and runs its own checks.

Three changes went into the clone while it ran, each by ``git pull --ff-only`` from main:

- At 18:19, during the base's route, commit ccdc8f2: the testbench's cases for the update buffer,
  the stage queue and a core reset behind linked joins (doc/verification.rst), documents. No stage
  input changed, and every sign-off and own check of the run used that testbench.
- At 19:29, during the spec's route and after the base's GDS, commit 2ca1919: launch clock moves in
  the ECO stage (trial E3). The base's ECO stage had ended at -13.2 ps at 1,176 ps. Its stages
  from the ECO on were built again in the clone (``make REVISION=base gds NUM_CORES=6
  ROUTE_CORES=12``, 19:29 to 19:38); the route and everything before it were up to date. The
  spec's ECO stage ran later in the run with the same commit. Every sign-off ran on these
  databases.
- At 20:40, after ``make signoff`` had ended, commit 7a86117, which takes the row
  ``dir_slice_spec:electrical`` out of signoff/pending: nothing failed under it any more, and the
  sign-off fails a pending row with nothing under it. The spec's sign-off was run again on the
  same database (``make REVISION=spec signoff-run``, 12 threads).

Build
-----

The scan enable tree is built in the repair stage (base 16,308 pins under 1,024 leaves, spec
18,127 under 2,048) and again in the clock tree stage, with the gate copies' pins (base 17,105 under
1,745 leaves, spec 19,096 under 2,048; the old tree's buffers are taken out first).

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - base (1,176 ps)
     - spec (1,250 ps)
   * - synthesis
     - 163 s; 70,965 cells
     - 194 s; 81,837 cells
   * - the tree's repair: setup WNS, TNS; hold SS
     - 765 s; -55.5 ps, -5,277.4 ps; +18.1 ps (R17: -64.6 ps)
     - 264 s; +0.6 ps, 0; +19.5 ps
   * - global route, before and after its repair
     - 1,123 s; -269.4 ps, then -46.8 ps, TNS -3,580.9 ps (R17: -24.7 ps); hold +19.5, +9.4 ps;
       no overflow (33.65%)
     - 982 s; -386.5 ps, then -6.1 ps, TNS -16.7 ps (R17: +10.7 ps); hold +18.1, +10.0 ps; no
       overflow (36.54%)
   * - route stage (route, extraction, repair, ECO reroute)
     - 2,672 s; extracted before the ECO -49.3 ps, TNS -4,848.1 ps; 156 cells resized; 0 router
       markers after the reroute
     - 2,862 s; extracted before the ECO -37.4 ps, TNS -183.0 ps; 17 cells resized; 0 router
       markers after the reroute
   * - ECO stage of 0fe077e (VT swaps, capture moves)
     - 129 s; readback -60.0 ps; 14 swaps to -19.9 ps, no cell left on the worst path; 10 capture
       moves to -13.2 ps
     - not run with this commit
   * - ECO stage of 2ca1919
     - 215 s; readback -60.0 ps; 14 swaps to -19.9 ps; 1 launch move (``clkbuf_leaf_31_clk`` to
       SLVT) to -10.8 ps; 14 capture moves to +0.4 ps; hold +14.1 ps at SS, +4.1 ps at FF
     - 142 s; readback -4.9 ps, TNS -21.7 ps; 4 swaps to +6.8 ps; hold +18.3 ps at SS, +8.6 ps
       at FF; no slew miss
   * - final, GDS
     - 164 s, 12 s; GDS at 19:38
     - 185 s, 13 s

The base's worst path after the route is the accept loop, from ``ingress/req_filled[0]`` and
``ingress/wb_filled[0]`` through the pending table's line compare to the request FIFO's head
(``ingress/req_head_entry[*]``), with its launch clocked 45 ps after its capture (trial E3).

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dir_slice_spec (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
            fail pending/*: nothing fails under the pending row dir_slice_spec:electrical: remove the row

The spec's ``electrical`` check passed every slew and capacitance item (worst slew 289.2 ps at SS,
no pin over) and failed only the pending row's item. Its sign-off again, at 7a86117:

.. code-block:: text

    SIGNOFF PASS dir_slice_spec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base at 800 MHz
     - base at 850 MHz
     - spec at 800 MHz
   * - setup, func, SS / TT / FF
     - +74.4 / +228.4 / +314.6 ps
     - +0.4 / +154.4 / +240.6 ps
     - +6.8 / +182.4 / +278.4 ps
   * - worst setup path at SS
     - ``ingress/wb_filled[0]`` to ``ingress/req_head_entry[34]`` (the accept loop)
     - the same
     - ``table_unit/sched_info[3]`` to ``protocol/rsp_push``
   * - output ports, setup at SS
     - +78.2 ps (``mem_wr_data[192]``)
     - +4.2 ps
     - +12.8 ps (``mem_wr_data[108]``)
   * - hold, func, SS / TT / FF
     - +14.1 / +8.6 / +4.1 ps
     - the same
     - +18.3 / +14.2 / +9.1 ps
   * - setup, shift, SS
     - +750.5 ps
     - +676.5 ps
     - +771.0 ps
   * - signal slew, worst pin at SS / TT / FF
     - 295.7 / 273.5 / 271.5 ps, none over
     - the same
     - 289.2 / 271.5 / 275.1 ps, none over
   * - port-register skew at SS; clock slew at TT
     - 18.2 ps; 58.0 ps (limit 60)
     - the same
     - 16.4 ps; 56.3 ps
   * - IR drop, VDD / VSS; power at TT on the workload
     - 1.421% (9.95 mV) / 1.354%; 83.8 mW
     - 1.499% (10.49 mV) / 1.429%; 87.6 mW (the workload at 1,176 ps)
     - 1.424% (9.97 mV) / 1.357%; 85.7 mW
   * - cells synthesized / counted
     - 70,965 / 64,510
     - the same
     - 81,837 / 74,559
   * - bench: cycles a request, a line; latency of a request, a fill
     - 1.937, 1.942; 5, 3
     - 1.92, 1.923; 5, 3 (the grade's run list)
     - 1.931, 1.940; 6, 3
   * - mutants: all, control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (the grade's run list)
     - 28 of 30, 20 of 20
   * - wire, vias
     - 882,941 um, 964,164
     - the same
     - 954,948 um, 1,119,583

The mutants that survive in the base are 16 and 23, and 108 of the control set; in the spec, 5 and
18 (doc/verification.rst).

Own checks
----------

Base (``make signoff``): four-state, the module tests of the directory cache and the ring
registers, scan shift (16,059 scan flops in 16 chains), the design report (utilization 53.1%,
SLVT 13.6%, density beside the table, the arbiter and the fill bypass 51.9%, 53.2%, 58.5%) and
``ir-share`` pass, and each planted-fault test fails as it must:

.. code-block:: text

    PASS VDD build/signoff/full/ir: worst drop 9.95 mV, 1.421% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.9)
    PASS VSS build/signoff/full/ir: worst drop 9.48 mV, 1.354% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.2)
    PASS VDD build/signoff/full_850/ir: worst drop 10.49 mV, 1.499% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.9)
    PASS VSS build/signoff/full_850/ir: worst drop 10.00 mV, 1.429% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.2)

Spec (``make signoff``): four-state, both module tests, scan shift (17,797 scan flops) and
``ir-share`` (VDD 1.424%, VSS 1.357%) pass, and every planted-fault test fails as it must. The
design report misses the density beside the fill bypass, 70.3% against 60% (R17: 66.7%; listed in
signoff/pending; the table 57.4%, the arbiter 59.4%, utilization 57.6% within the spec's 60%,
SLVT 13.3%).

Clock insertion delay of clk (design report, extracted, rising edge at the registers' and macros'
pins). The base's skew grew from R17's 99.9 ps with the ECO stage's 15 clock moves:

.. code-block:: text

    base  clk SS: insertion delay 233.9 to 341.1 ps, skew 107.1 ps
    base  clk TT: insertion delay 171.2 to 258.0 ps, skew 86.8 ps
    base  clk FF: insertion delay 135.3 to 211.7 ps, skew 76.4 ps
    spec  clk SS: insertion delay 256.5 to 341.0 ps, skew 84.6 ps
    spec  clk TT: insertion delay 189.0 to 255.2 ps, skew 66.2 ps
    spec  clk FF: insertion delay 150.6 to 207.6 ps, skew 57.0 ps

``make signoff`` ended at 20:39:08 after 3 h 22 min 49 s (12,169 s), exit status 2 for the spec's
failures (the pending row and the design report). ``/usr/bin/time`` gives 38.6 GB as the largest
resident set of one process. The machine ran faster than in R17 (the base's route 2,672 s against
4,190 s).

Pictures: runs/r18_final.png, runs/r18_congestion.png and runs/r18_ir_vdd.png for the base,
runs/r18_spec_final.png and runs/r18_spec_congestion.png for the spec revision.

Release bars, after ``make signoff`` and the spec's sign-off again, in the clone at 7a86117
(``signoff run signoff/NAME.toml --release``), the base's two side by side on 6 threads each and
then the spec's on 12:

.. code-block:: text

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (1,296 s)
    SIGNOFF PASS dir_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (1,300 s)
    SIGNOFF PASS dir_slice_spec: 30 passed; not applicable: antenna, rebuilt, levels, faults             (1,296 s)

``record`` passed against the clone's runs/signoff.csv, which R18's three sign-offs had written
(committed on main).

Hand-off, in the clone at 7a86117: ``make handoff`` wrote 13 of 13 base views in 493 s (the SDC of
both modes at 1,250 and 1,176 ps), beside the spec's sign-off; ``make REVISION=spec handoff`` wrote
11 of 11 spec views in 433 s; ``make compare-lef`` passed (size and 1,938 pins agree), and
``make compare-lef-bad`` failed on every planted fault, as it must. The base's views give clk
215.8 to 293.9 ps at SS and a worst clock to output of 781.1 ps at ``mem_wr_data``; the spec's clk
239.0 to 293.3 ps and 847.5 ps.

CI rehearsals (``bash .ci/run`` in a clean clone, an empty HOME and environment, NUM_CORES=3, beside
R18's runs): 0fe077e passed in 1,327 s, 7a86117 (the new testbench) in 1,223 s.
