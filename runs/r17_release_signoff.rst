Run R17: the mended RTL, ``make signoff`` from a clean clone
============================================================

Run R17 is ``make signoff`` in a clean clone of commit 3bf393a, with ``build`` an empty link into
/var/cache, started at 11:32 on 27 December 2026. Commit 3bf393a holds the three RTL mends of
9823614 (run B5) and leaves of at most 16 pins in the scan enable tree (flow/repair.tcl). The run
builds both revisions at the thread counts of the target (6 threads, the route stage at 12), signs
off the base's final database at 800 MHz and at 850 MHz side by side on 6 threads each, runs the
base's drop maps and own checks, and then signs off the spec revision on 12 threads and runs its
own checks. The process tree's memory was sampled every 2 s with ``runs/m1/memwatch.sh``.

The clone was brought from 3bf393a to commit 5ad9234 at 15:45 (``git pull --ff-only``), while the
base's own checks ran and before the spec's sign-off. That commit changes no stage input (RTL,
flow scripts, constraints, Makefile and eco/ are those of 3bf393a): it adds the testbench's
``fill_header`` and ``ingress`` tests, the ring registers' module test, the own check
``ir-share``, documents and records. The base's two sign-offs and own checks therefore ran the
testbench and own checks of 3bf393a, and the base's function checks and new own checks were run
again by hand in the clone (below). The spec's sign-off and own checks ran those of 5ad9234.

Build
-----

The scan enable tree of the base keeps 1,024 leaves (16,055 pins, at most 16 a leaf by halving, as
with 24), so only the RTL changes its layout. The spec revision's 18,127 pins now come in 2,048
leaves of about 9 pins, where run R16 had 1,024 of about 18.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - base (1,176 ps)
     - spec (1,250 ps)
   * - synthesis
     - 233 s; 70,978 cells (R16: 71,157)
     - 290 s; 81,850 cells (R16: 81,823)
   * - the tree's repair: setup WNS, TNS; hold SS, FF
     - 1,100 s; -64.6 ps, -6,264.0 ps; +19.5, +10.0 ps (A3: -39.1 ps)
     - 496 s; +0.5 ps, 0; +16.7, +10.0 ps
   * - global route, before and after its repair
     - 1,948 s; -276.5 ps, then -24.7 ps and TNS -1,024.6 ps (A3: -75.4, then -8.6 ps); hold +20.1,
       +10.0 ps; no overflow (34.42%)
     - 1,557 s; -297.5 ps, then +10.7 ps and TNS 0 (R16: +15.6 ps); hold +12.2, +10.0 ps; no
       overflow (37.46%); 21,254 um2 (R16: 20,935)
   * - route stage (route, extraction, repair, ECO reroute)
     - 4,190 s; extracted before the ECO -40.4 ps, TNS -4,326.0 ps; 48 cells resized; 0 router
       markers after the reroute
     - 4,028 s; extracted before the ECO -28.4 ps, TNS -186.0 ps; 42 cells resized; 0 router
       markers after the reroute
   * - ECO stage (VT swaps on the routed database)
     - 237 s; readback -60.9 ps, TNS -1,178.6 ps; 32 swaps, +1.9 ps at 1,176 ps, hold +19.0 ps at
       SS and +6.3 ps at FF; none refused for hold; no slew miss
     - 161 s; readback -14.0 ps, TNS -56.2 ps; 1 swap (``protocol/fresh_request_select``), +5.1 ps
       at SS, hold +12.1 ps at SS; 1 slew swap (``scan_enable_tree_0_443`` to SLVT, 434.2 to 419.6
       ps); 25 scan enable pins left over the limit
   * - final, GDS
     - 279 s, 23 s; GDS at 14:00
     - 212 s, 14 s; GDS at 15:14

The base's worst path after the tree's repair and at global route is the accept loop of A3, from
``ingress/wb_filled[0]`` through the table's line compare to the writeback head register
(``ingress/wb[12]``, ``wb[41]``). On the routed database the VT swaps went to 20 cells of the table
(eight of them its ``lookup_line`` registers), 9 of the directory and 3 of the ingress.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dir_slice_spec (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``electrical`` of the spec revision:

.. code-block:: text

    fail slew/func/SS: 25 pins over; worst lines/_25079_/SE 0.418 ns (at most 0.32), lines/_24962_/SE 0.4174 ns (at most 0.32)
    fail slew/func/TT: 24 pins over; worst lines/_25079_/SE 0.4145 ns (at most 0.32), lines/_24962_/SE 0.4139 ns (at most 0.32)
    fail slew/func/FF: 24 pins over; worst lines/_25079_/SE 0.4202 ns (at most 0.32), lines/_24962_/SE 0.4195 ns (at most 0.32)

The same pins fail in the shift mode. They are the ``SE`` pins of the line buffer's clock gates and
their copies on leaf ``scan_enable_tree_0_443`` (47 pins, trial E2). The route stage's ECO listed 29
slew misses on the extracted route before its repair, none on that leaf among the five worst
shown, and the ECO stage read it at 434.2 ps after the reroute and swapped its BUFx12f to SLVT
(419.6 ps).

The base's function checks with the testbench of 5ad9234, on the same final database
(``signoff run signoff/NAME.toml --only design,bench,gatesim,coverage,mutants -j 3``):

.. code-block:: text

    dir_slice:     design 14 of 14, bench 16 of 16, gatesim 24 of 24, coverage 100% / 100%, mutants 26 of 30 and 18 of 20 (SIGNOFF PARTIAL, 5 passed)
    dir_slice_850: design 14 of 14, bench 16 of 16, gatesim 24 of 24, coverage 100% / 100%, mutants 26 of 30 and 18 of 20 (SIGNOFF PARTIAL, 5 passed)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base at 800 MHz
     - base at 850 MHz
     - spec at 800 MHz
   * - setup, func, SS / TT / FF
     - +75.9 / +258.2 / +352.3 ps
     - +1.9 / +184.2 / +278.3 ps
     - +5.1 / +253.3 / +366.5 ps
   * - worst setup path at SS
     - ``ingress/wb_filled[0]`` to ``ingress/req_head_entry[2]`` (the accept loop)
     - the same
     - ``protocol/fresh_request_select`` to ``protocol/rsp_push``
   * - output ports, setup at SS
     - +78.1 ps (``mem_wr_data[110]``)
     - +4.1 ps
     - +8.7 ps (``mem_wr_data[86]``)
   * - hold, func, SS / TT / FF
     - +19.0 / +13.4 / +6.3 ps
     - the same
     - +11.7 / +13.7 / +9.8 ps
   * - setup, shift, SS
     - +735.7 ps
     - +661.7 ps
     - +793.6 ps
   * - signal slew, worst pin at SS / TT / FF
     - 306.5 / 306.6 / 317.0 ps (``directory/_08018_/A1``), none over
     - the same
     - 25 / 24 / 24 scan enable pins over, worst 418.0 / 414.5 / 420.2 ps
   * - port-register skew at SS; clock slew at TT
     - 18.8 ps; 57.4 ps (limit 60)
     - the same
     - 16.6 ps; 57.1 ps
   * - IR drop, VDD / VSS; power at TT on the workload
     - 1.421% (9.95 mV) / 1.354%; 83.8 mW
     - 1.499% (10.49 mV) / 1.429%; 87.6 mW (the workload at 1,176 ps)
     - 1.424% (9.97 mV) / 1.357%; 85.8 mW
   * - cells synthesized / counted / placed
     - 70,965 / 64,510 / 79,077
     - the same
     - 81,837 / 74,559 / 91,339
   * - utilization (sign-off's measure)
     - 52.4%
     - the same
     - 57.5%
   * - bench: cycles a request, a line; latency of a request, a fill
     - 1.937, 1.942; 5, 3
     - 1.92, 1.923; 5, 3 (the grade's run list)
     - 1.931, 1.940; 6, 3
   * - mutants: all, control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (the grade's run list)
     - 26 of 30, 18 of 20
   * - wire, vias
     - 904,092 um, 975,869
     - the same
     - 979,740 um, 1,133,845

The mutants that survive in the base are 16, 21, 23 and 26, and 99 and 108 of the control set.

Own checks
----------

Base (``make signoff``, own checks of 3bf393a): four-state, module test of the directory cache,
scan shift (16,059 scan flops in 16 chains) and the design report pass (utilization 52.4%, SLVT
13.8%, density beside the table, the arbiter and the fill bypass 50.9%, 52.8%, 57.4%), and each
planted-fault test fails as it must, the design report's included. By hand in the clone at
5ad9234: ``make module-tests`` (the ring registers' test included) and ``make module-tests-bad``
pass, and ``make ir-share`` and ``make ir-share-bad`` pass:

.. code-block:: text

    PASS VDD build/signoff/full/ir: worst drop 9.95 mV, 1.421% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.9)
    PASS VSS build/signoff/full/ir: worst drop 9.48 mV, 1.354% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.2)
    PASS VDD build/signoff/full_850/ir: worst drop 10.49 mV, 1.499% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.9)
    PASS VSS build/signoff/full_850/ir: worst drop 10.00 mV, 1.429% of 0.7 V (share 1.5%) at table_unit/payload/macro_32x46.macro (20.1, 91.2)

Spec (``make signoff``, own checks of 5ad9234): four-state, both module tests, scan shift (17,797
scan flops) and ``ir-share`` (VDD 1.424%, VSS 1.357%) pass, and every planted-fault test fails as it
must. The design report misses the density beside the fill bypass, 66.7% against 60% (listed in
signoff/pending; the table 57.4%, the arbiter 59.4%, utilization 57.5% within the spec's 60%, SLVT
13.5%).

Clock insertion delay of clk (design report, extracted, rising edge at the registers' and macros'
pins):

.. code-block:: text

    base  clk SS: insertion delay 233.7 to 333.6 ps, skew 99.9 ps
    base  clk TT: insertion delay 169.7 to 249.7 ps, skew 80.0 ps
    base  clk FF: insertion delay 133.4 to 202.3 ps, skew 68.9 ps
    spec  clk SS: insertion delay 255.8 to 345.4 ps, skew 89.6 ps
    spec  clk TT: insertion delay 189.0 to 258.1 ps, skew 69.2 ps
    spec  clk FF: insertion delay 150.2 to 208.9 ps, skew 58.7 ps

Hand-off: ``make handoff`` in the clone wrote 13 of 13 base views in 786 s (the SDC of both modes
at 1,250 and 1,176 ps). ``make REVISION=spec handoff`` wrote 11 of 11 spec views in 524 s,
and ``make compare-lef`` passed (size and 1,938 pins agree); ``make compare-lef-bad`` failed on every
planted fault, as it must.

``make signoff`` ended at 16:19:55 after 4 h 47 min 42 s (17,263 s), exit status 2 for the spec's
failures. Its process tree peaked at 40.4 GB (the base's route at 37.9 GB, the two sign-offs side by
side at about 40 GB).

Pictures: runs/r17_final.png, runs/r17_congestion.png and runs/r17_ir_vdd.png for the base,
runs/r17_spec_final.png and runs/r17_spec_congestion.png for the spec revision.

Release bars of the base, after ``make signoff`` had ended, in the clone at 5ad9234 (the new
testbench), side by side on 6 threads each (``signoff run signoff/NAME.toml --release -j 6``):

.. code-block:: text

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (1,449 s)
    SIGNOFF PASS dir_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (1,467 s)

``record`` passed 20 of 20 items against the clone's runs/signoff.csv, which R17's sign-offs had
written. The spec's release bars were not run, since its sign-off fails.
