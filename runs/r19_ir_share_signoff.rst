Run R19: the three configurations signed off with the IR drop judged at the block's 1.5%
========================================================================================

Run R19 is the sign-off of run R18's final databases again, with the limits files of commit
9823789. That commit copies the specification's limits files unchanged, and they now set
``ir_drop_pct = 1.5`` on each rail, the block's share of the 2.5% (*Integration notes for the home
directory slice*, Power); nothing else in them changed. It also takes out ``make ir-share``, its
planted-fault test and the ``tool:`` row that stood for the share while the sign-off judged 2.5%.
The RTL, constraints and flow are those of R18, so no stage was built again: the run reads R18's
base and spec final databases, GDS and synthesized netlists in R18's build folder, from a clean
clone of 9823789 whose ``build`` link points there. It started at 22:28 on 27 December 2026.

Commands, in the order they ran (``signoff lock`` passed in main first: 0 of 3 locked files missing
or changed):

.. code-block:: text

    signoff run signoff/dir_slice_850.toml -j 6 --record --out build/signoff/r19_full_850   (beside the next)
    signoff run signoff/dir_slice.toml -j 6 --record --out build/signoff/r19_full
    signoff run signoff/dir_slice_spec.toml -j 12 --record --out build/spec/signoff/r19_full
    signoff run signoff/dir_slice_850.toml --release -j 6 --out build/signoff/r19_release_850   (beside the next)
    signoff run signoff/dir_slice.toml --release -j 6 --out build/signoff/r19_release
    signoff run signoff/dir_slice_spec.toml --release -j 12 --out build/spec/signoff/r19_release

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record         (1,323 s)
    SIGNOFF PASS dir_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (1,334 s)
    SIGNOFF PASS dir_slice_spec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record            (1,317 s)

The ``ir`` check of each, at 1.5%:

.. code-block:: text

    dir_slice       pass  drop/VDD: 1.4209 % (at most 1.5), 9.95 mV at table_unit/payload/macro_32x46.macro (20.104, 91.92)
                    pass  drop/VSS: 1.3543 % (at most 1.5), 9.48 mV at table_unit/payload/macro_32x46.macro (20.104, 91.152)
    dir_slice_850   pass  drop/VDD: 1.4989 % (at most 1.5), 10.5 mV at table_unit/payload/macro_32x46.macro (20.104, 91.92)
                    pass  drop/VSS: 1.4287 % (at most 1.5), 10 mV at table_unit/payload/macro_32x46.macro (20.104, 91.152)
    dir_slice_spec  pass  drop/VDD: 1.4239 % (at most 1.5), 9.97 mV at table_unit/payload/macro_32x46.macro (20.104, 91.92)
                    pass  drop/VSS: 1.3567 % (at most 1.5), 9.5 mV at table_unit/payload/macro_32x46.macro (20.104, 91.152)

To the thousandth, VDD is 1.421%, 1.499% and 1.424%, and VSS 1.354%, 1.429% and 1.357%. The 850 MHz
grade is within the share by 0.0011 point on VDD. Every other figure of the three runs equals R18's
(setup +74.4, +0.4 and +6.8 ps at SS; hold +4.1, +4.1 and +9.1 ps at FF; the bench, mutant and
power figures), and runs/signoff.csv, which ``--record`` writes, is byte for byte the file of R18.

Release bars
------------

The base's two side by side on 6 threads each, then the spec's on 12; ``ir`` gave the same drops
at 1.5% as above:

.. code-block:: text

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults         (1,363 s)
    SIGNOFF PASS dir_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (1,435 s)
    SIGNOFF PASS dir_slice_spec: 30 passed; not applicable: antenna, rebuilt, levels, faults            (1,329 s)

The six runs took 5,415 s in all (22:28 to 23:58). CI (``bash .ci/run`` in a clean clone of
9823789 with NUM_CORES=3, an empty environment and an empty HOME) passed in 1,242 s beside the
spec's sign-off and the base's release bars.

After the run, ``make -k REVISION=base own-checks`` in the clone at fd6a211 (the own checks without
``ir-share``) passed in 386 s: four-state, both module tests, scan shift (16,059 scan flops), the
design report (utilization 53.1%, SLVT 13.6%, density 51.9%, 53.2%, 58.5%), and each planted-fault
test failed as it must. The spec's own checks were not run again; their inputs did not change. The
hand-off views were not written again, since the databases are R18's. CI in a clean clone of
fd6a211 (the same settings) passed in 1,195 s beside those own checks.
