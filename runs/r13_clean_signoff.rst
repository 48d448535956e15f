Run R13: one make signoff from a clean checkout
===============================================

Runs R12 (base) and SL2 (spec) were built in steps as the flow changed, each stage keyed by the
content of its files, and signed off on those databases. R13 checks that one uninterrupted
``make signoff`` from a clean clone of commit d74099f, with an empty build folder, builds the same
databases and signs both revisions off. ``make signoff`` pins the thread counts of the two runs
(base 12; spec 3, route stage 12), builds the spec revision's placement beside the base's build,
its route after the base's GDS, and then runs both sign-offs side by side.

Started 15:15 (UTC) in a clean clone, build folder empty, nothing else of the project's running
beside it apart from the spec revision's release run, the base's release run having finished.

Comparison with R12 and SL2
---------------------------

Each stage's database of R13 against the one of R12 or SL2 (``md5sum``; where the files differ,
``write_def`` of both, compared with ``cmp``):

.. list-table::
   :header-rows: 1

   * - Stage
     - base (R13 against R12)
     - spec (R13 against SL2)
   * - 1_synth
     - netlist equal
     - netlist equal apart from source-path attributes (the build folder's path)
   * - 2_1_floorplan to 4_2_cts_repair
     - equal
     - equal
   * - 5_1_grt
     - the database files differ; their DEF is equal, and the stage's log is equal line for line
     - the same
   * - 5_2_drt, 5_3_eco, 6_final (database and DEF)
     - equal; the route's marker counts after each pass are R12's (17,782 after the first)
     - equal; the route's passes are SL2's (23,561, 5,092, 4,033, 130, 1, 0), the ECO stage makes the same 42 setup swaps and the one slew swap
   * - 6_final.gds
     - the files differ in their time stamps only: KLayout's LayoutDiff finds the layouts equal
     - the same
   * - 6_final.spef
     - equal apart from its ``*DATE`` line
     - the same

The base revision's build ended at 17:00 (5_1_grt 1,189 s, route stage with its ECO 3,521 s,
ECO stage 145 s, final 212 s). The spec revision's stages up to global route, on 3 threads beside
it, ended at 17:02 (its global route stage as long as in SL2); its route stage with its ECO then
took 3,669 s, its ECO stage 215 s and its final stage 230 s, and both sign-offs started side by
side at 18:12.

Sign-off
--------

``make signoff`` ended at 18:47, after 3 h 32 min (``/usr/bin/time``: 877% CPU, 40.1 GB peak
resident set of one process), with exit status 2, which comes from the own checks' listed misses:

.. code-block:: text

    SIGNOFF PASS dir_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_slice_spec: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no specification lock beside it to compare
with (in the project's own checkout it passes); ``record`` is not applicable because the run
writes runs/signoff.csv, which came out unchanged. The figures are R12's and SL2's: base setup
+6.2 ps and hold +2.2 ps, 83.6 mW, 859,197 um of wire; spec setup +3.0 ps and hold +9.4 ps,
86.2 mW, 1,013,721 um; IR 1.42% and 1.43%.

Own checks, both revisions: four-state, scan shift and the planted-fault test of every check pass
(each plant fails as it must). The design report misses what signoff/pending lists: density beside
the spec revision's logic in base (62.3%, 62.0%, 61.1% against 60%), and in spec utilization 57.6%
(band 45% to 56%) and density 65.5%, 64.8%, 72.4%. clk skew at SS 106.1 ps in base (aim 80 ps).

Release bars
------------

``signoff run signoff/dir_slice.toml --release`` and ``signoff run signoff/dir_slice_spec.toml
--release`` (the commands of ``make release``, side by side at 7 threads each) in the clean clone,
on R13's databases, 18:48 to 19:14:

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_slice_spec: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
