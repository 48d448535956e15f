Run SL2: spec placed and globally routed with R12's flow; its route not finished
==============================================================================

The spec revision was built from an empty build folder with ``make REVISION=spec 4_2_cts_repair
NUM_CORES=3 ROUTE_CORES=12`` at commit 83f0f7e, beside run R12, and taken to global route with
``make REVISION=spec 5_1_grt NUM_CORES=3 ROUTE_CORES=12`` at commit 0908f81, so it carries R12's
global route stage (constant loads tied, slew margin, 15 ps setup margin) and the 0.544 um M7
straps. The route stage, whose first pass needs about 35 GB, could not run beside R12's route or
its sign-off on the machine's 47 GB, and did not finish in this session (below).

Placement and global route
--------------------------

.. code-block:: text

    3_4_dpl:        Design area 20350 um^2 55% utilization.
    4_2_cts_repair: Timing SS: setup WNS 0.2 ps; FF hold WNS 10.0 ps; 57% utilization
    5_1_grt:        Constant nets: fill_alloc_header\[69\] = 0, 48 loads tied (and [70])
                    Timing SS: setup WNS -250.7 ps, TNS -53378.4 ps   (first estimate)
                    [INFO RSZ-0038] Inserted 960 buffers in 465 nets.
                    [INFO RSZ-0032] Inserted 261 hold buffers.
                    Timing SS: setup WNS -4.7 ps, TNS -4.7 ps; hold WNS 28.6 ps
                    Timing FF: setup WNS 253.7 ps, TNS 0.0 ps; hold WNS 9.5 ps
                    Design area 21289 um^2 58% utilization.

The worst path after repair, -4.7 ps, is the base's own class (``ingress/wb_head[1]`` to
``table_unit/entry_wait_dir[26]``); the speculative read's logic is not on the worst paths. Global
route has no overflow; 73.2% of the core's tracks are used (R12's base 70.1%), 87.6% in the strip
above the line buffer (``sl2_congestion.png``).

Route
-----

Three starts of the route stage on 12 threads:

1. Stopped by the machine's out-of-memory killer at 10:32, 15 minutes in, when R12's sign-off ran
   beside it (the router held 32.7 GB).
2. Stopped on purpose at 10:51, 13 minutes in, when the route stage was set back to R12's (commit
   0b40221), so that both revisions route with one stage.
3. Stopped on purpose at 11:19, 27 minutes in, to let R12's sign-off run: its first pass had left
   23,561 markers (R12's base: 17,782) and its second pass stood at 19,148 at 70%.

The spec revision therefore has no routed database, no sign-off, no frozen pin comparison, no
hand-off and no LEF comparison. Its first pass leaves a third more markers than the base's at 58%
utilization against 53%, which is review finding S7's area at work.
