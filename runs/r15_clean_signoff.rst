Run R15: make signoff from a clean clone of the R14 flow
=========================================================

Run R14 built both revisions in steps as its flow changed, each stage keyed by the content of its
files, and signed them off on those databases. R15 checks that one uninterrupted ``make signoff``
from a clean clone of commit 187f481 (the R14 flow on main, with ``make signoff`` running the two
sign-offs one after the other), with an empty build folder, builds the same databases and signs
both revisions off. Both revisions are built at 6 threads with the route stage at 12; the spec
revision's placement runs beside the base's build, and its route after the base's GDS.

Started 07:14 (UTC) in a clean clone, build folder empty. Beside it ran, at times, a CI rehearsal
(3 threads), the hand-off views of R14's databases in the project's own checkout (1 thread), the
tree-stage trials L1 and L2 (2 and 3 threads), and from 11:11 the base's release run (3 threads).

Comparison with R14
-------------------

Each stage's files of R15 against R14's (``cmp``; the GDS with KLayout's ``strmcmp``, which
reports ``Layouts differ`` and exits 1 on base against spec):

.. list-table::
   :header-rows: 1

   * - Stage
     - base
     - spec
   * - 1_synth
     - netlist equal
     - netlist equal apart from source-path attributes (the build folder's path)
   * - 2_1 to 4_2 (floorplan to the clock tree's repair)
     - databases equal
     - databases equal
   * - 5_1_grt
     - the database files differ; the stage's log is equal line for line (-38.0 ps after repair)
     - the same (-5.6 ps)
   * - 5_2_drt, 5_3_eco, 6_final
     - the database files differ; their logs are equal line for line (the ECO stage's 63 VT swaps
       and 3 capture-clock moves, +1.1 ps at SS), and 6_final.def is equal
     - databases equal; logs equal (+3.4 ps at SS)
   * - 6_final.spef
     - equal apart from its ``*DATE`` line
     - the same
   * - 6_final.gds
     - ``strmcmp`` finds the layouts equal (exit 0)
     - the same

Every other stage log differs only in the build folder's path and in times. Stage times: base
synthesis 206 s, tree repair 1,875 s, global route 1,579 s, route stage with its ECO 3,478 s, ECO
stage 217 s, final 213 s; spec route stage 3,752 s, ECO stage 187 s, final 237 s. The base's GDS
was written at 09:29 and the spec's at 10:39.

Sign-off
--------

``make signoff`` ended at 11:48, after 4 h 34 min (``/usr/bin/time``: 719% CPU, 39.5 GB peak
resident set of one process), with exit status 2, which comes from the spec revision's design
report, whose two misses signoff/pending lists:

.. code-block:: text

    SIGNOFF PASS dir_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_slice_spec: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no specification lock beside it (in the
project's own checkout it passes: R14's sign-offs, 28 and 29 passed). ``record`` is not
applicable because the run writes runs/signoff.csv; the clone's file after both runs is the one
committed with this record. Every figure of both reports equals R14's: base setup +1.1 ps at SS,
hold +3.3 ps at FF, clock slew 44.3 ps, IR 1.42%, 83.7 mW, 899,174 um of wire; spec setup +3.4 ps,
hold +8.7 ps, clock slew 36.8 ps, IR 1.42%, 85.9 mW, 999,813 um. The base's sign-off ran
from 10:39 to 11:01 and its drop maps and own checks to 11:10; the spec's sign-off ran from 11:10
to 11:37 and its own checks to 11:48; both sign-offs at 12 threads, the base's release run
beside the second.

Own checks, both revisions: four-state, scan shift (15,857 and 17,595 scan flops) and the
planted-fault test of every check pass (each plant fails as it must). The base's design report
passes every target (53.0%, SLVT 16.7%, density 51.3%, 54.3%, 59.6%); the spec's misses the
utilization band (57.6%) and the density beside the fill bypass (66.0%), as listed. Clock
insertion delay of clk in the design reports:

.. code-block:: text

    base clk SS: insertion delay 235.3 to 349.7 ps, skew 114.4 ps, worst path skew 135.3 ps setup and -130.8 ps hold with uncertainty and CRPR
    base clk TT: insertion delay 174.9 to 263.3 ps, skew 88.3 ps
    base clk FF: insertion delay 140.5 to 215.5 ps, skew 74.9 ps
    spec clk SS: insertion delay 232.5 to 340.0 ps, skew 107.5 ps, worst path skew 145.2 ps setup and -126.1 ps hold with uncertainty and CRPR
    spec clk TT: insertion delay 173.1 to 253.8 ps, skew 80.7 ps
    spec clk FF: insertion delay 139.7 to 205.5 ps, skew 65.8 ps

The hand-off views (``make handoff`` for both revisions, ``make compare-lef`` and
``make compare-lef-bad``) were written from R14's final databases in the project's checkout,
whose DEF and GDS R15 equals: both hand-offs pass (11 of 11 views each), the abstracts agree on
size and all 1,938 pins, and the planted copy fails as it must. Their figures are in
doc/integration.rst.

Release bars
------------

``signoff run signoff/dir_slice.toml --release`` and ``signoff run signoff/dir_slice_spec.toml
--release`` (the commands of ``make release``, with ``--out`` in the build folder as there) in the
clean clone, on R15's databases: the base's at 3 threads from 11:11 to 11:59, beside the spec's
sign-off and own checks; the spec's at 12 threads from 11:48 to 12:14.

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dir_slice_spec: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.1 is therefore commit 187f481: its design, flow and sign-off files build both
revisions from an empty build folder to GDS, sign both off and pass the release bars; the own
checks pass except the spec revision's two listed misses.
