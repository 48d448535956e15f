Run R16: release 1.2, ``make signoff`` from a clean clone
==========================================================

Run R16 is ``make signoff`` in a clean clone of commit 25799f2, with ``build`` an empty link into
/var/cache, started at 00:35 on 27 December 2026. It builds both revisions at the thread counts
of the target (6 threads, the route stage at 12), signs off the base's final database at 800 MHz
(``signoff/dir_slice.toml``) and at 850 MHz (``signoff/dir_slice_850.toml``) side by side on 6
threads each, runs the base's drop maps and own checks, and then signs off the spec revision
(``signoff/dir_slice_spec.toml``, 12 threads) and runs its own checks. The clone stands beside
the specification lock, so the lock check ran. The process tree's memory was sampled every 2 s
with ``runs/m1/memwatch.sh``.

Build
-----

Every stage of the base equals run A3's (runs/a3_850_build.rst), which built commit 6a9c399 at the
same thread counts: the databases of detailed placement, the tree, its repair, global route, route,
ECO, fill and the final stage have the same MD5 as A3's, and the base's sign-off figures at both
grades, the design report and the layout picture equal A3's. The spec revision's stages up to
global route equal A3's spec stages (global route: the same log apart from paths and times); A3
never routed its spec.

.. list-table::
   :header-rows: 1

   * - Stage
     - base (1,176 ps)
     - spec (1,250 ps)
   * - synthesis
     - 211 s
     - 254 s
   * - the tree's repair
     - 1,378 s
     - 346 s
   * - global route
     - 1,436 s; after repair -8.6 ps at SS (A3)
     - 1,537 s; after repair +15.6 ps at SS, TNS 0, hold +23.0 ps, no overflow
   * - route stage (route, extraction, repair, ECO reroute)
     - 3,148 s; 0 router markers
     - 3,853 s; 30,775 markers after the first pass, 0 after the ECO reroute; readback -36.4 ps,
       TNS -409.9 ps at SS
   * - ECO stage (VT swaps on the routed database)
     - 156 s; 7 swaps, +3.5 ps at 1,176 ps
     - 189 s; 11 swaps (7 ``lookup_line`` registers of the table, 4 gates), +5.5 ps at SS, hold
       +13.3 ps at SS and +6.9 ps at FF; none refused for hold
   * - final, GDS
     - 204 s, 14 s; GDS at 02:34
     - 247 s, 19 s; GDS at 03:46

Memory: the base's route peaked at 35.6 GB of the tree; the two sign-offs side by side at 40.8 GB
(from 03:47 to 04:22). The whole ``make signoff`` peaked at 40.8 GB.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dir_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dir_slice_spec (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because each run writes runs/signoff.csv (``--record``); the clone's
file after the three runs keeps the base rows of both grades unchanged (they equal run A3's) and holds this run's spec rows in place of R14's (a failing run records too); it is committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base at 800 MHz
     - base at 850 MHz
     - spec at 800 MHz
   * - setup, func, SS / TT / FF
     - +77.5 / +257.6 / +348.4 ps
     - +3.5 / +183.6 / +274.4 ps
     - +5.5 / +260.6 / +369.6 ps
   * - worst setup path at SS
     - ``ingress/req_filled[0]`` to ``ingress/wb[37]`` (the accept loop)
     - the same
     - ``table_unit/sched_info[5]`` to ``protocol/job_slots[1][1]``
   * - output ports, setup at SS
     - +78.3 ps (``mem_wr_data[109]``)
     - +4.3 ps
     - +59.8 ps (``mem_wr_data[169]``)
   * - hold, func, SS / TT / FF
     - +24.6 / +16.0 / +9.8 ps
     - the same
     - +13.3 / +10.6 / +6.9 ps
   * - setup, shift, SS
     - +800.9 ps
     - +726.9 ps
     - +795.4 ps
   * - port-register skew at SS; clock slew at TT
     - 16.9 ps; 58.0 ps (limit 60)
     - the same
     - 25.4 ps; 56.9 ps
   * - IR drop (VDD); power at TT on the workload
     - 1.42%; 83.8 mW
     - 1.50%; 87.5 mW (the workload at 1,176 ps)
     - 1.42%; 85.7 mW
   * - cells synthesized / counted / placed
     - 71,157 / 64,534 / 79,179
     - the same
     - 81,823 / 74,546 / 90,029
   * - utilization (sign-off's measure)
     - 52.5%
     - the same
     - 56.7%
   * - bench: cycles a request, a line; latency of a request, a fill
     - 1.937, 1.942; 5, 3
     - 1.92, 1.923; 5, 3 (the grade's run list)
     - 1.931, 1.940; 6, 3
   * - mutants: all, control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (the grade's run list)
     - 26 of 30, 18 of 20
   * - wire, vias
     - 894,071 um, 960,674
     - the same
     - 976,805 um, 1,121,685

Own checks
----------

Base (the same on A3's database): four-state, module tests, scan shift (16,055 scan flops in 16
chains) and the design report pass, each planted-fault test but one fails as it must. Spec: the
same, with 17,793 scan flops; its design report misses the density beside the fill bypass (66.1%,
listed in signoff/pending; table 55.4%, arbiter 56.8%, utilization 56.7% within the spec's 60%,
SLVT 13.7%). In both revisions the design report's planted-fault test stopped before the check
ran: the plant swaps every cell to SLVT, and odb refused to change the master of a dont_touch
spare gate (``ODB-0368 Attempt to change master of dont_touch instance spare_30_xor2``). The test
now leaves dont_touch cells out (commit e032333); run by hand in the R16 clone with that file, it
failed the check on every planted fault, as it must, in both revisions (486,355 cells swapped,
30 extra way macros, the table's cells packed).

Clock insertion delay of clk (design report, extracted, rising edge at the registers' and macros'
pins):

.. code-block:: text

    base  clk SS: insertion delay 247.2 to 347.6 ps, skew 100.3 ps
    base  clk TT: insertion delay 181.2 to 260.2 ps, skew 79.0 ps
    base  clk FF: insertion delay 143.2 to 211.0 ps, skew 67.8 ps
    spec  clk SS: insertion delay 254.9 to 362.6 ps, skew 107.7 ps
    spec  clk TT: insertion delay 186.8 to 270.7 ps, skew 83.9 ps
    spec  clk FF: insertion delay 148.1 to 219.3 ps, skew 71.2 ps

Pictures: the base's layout picture is runs/a3_final.png (the same file byte for byte, from the
same database), its congestion map runs/a3_congestion.png and its VDD drop map runs/a3_ir_vdd.png;
the spec's are runs/r16_spec_final.png, runs/r16_spec_congestion.png and runs/r16_spec_ir_vdd.png.

Release bars
------------

The commands of ``make release`` for the two base configurations, by hand in the R16 clone after
each sign-off, on 4 threads each (the 800 MHz run beside the spec's sign-off and own checks, the
850 MHz run beside trial E1 and a CI rehearsal):

.. code-block:: text

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (2,670 s)
    SIGNOFF PASS dir_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (2,725 s)

The spec's release bars were not run, since its sign-off fails.

Hand-off
--------

``make handoff`` for both revisions and ``make compare-lef`` in the R16 clone: the base wrote 13 of
13 views with the func and shift SDC at 1,250 and 1,176 ps (clk insertion at the pin 229.5 to
299.8 ps at SS, 139.5 to 189.6 ps at FF; clock to output worst 775.2 ps at SS and 446.0 ps at FF,
each corner written in a session of its own), in 739 s; the spec wrote 11 of 11 views, and
the LEF abstracts agree on size and all 1,938 pins (``PASS compare_lef``).
