Trial C1 and run A4: the accept candidate registered in the ingress
===================================================================

Run A3's worst paths are the accept loop into the writeback head register: the candidate's select
in the table (``table_unit/_26978_``, an AO21x2 at 32.9 fF, 143.5 ps of slew) drives the line
compare of all 32 entries across the core. Trial C1 (``runs/c1_registered_candidate.patch``, on
64cfd06) registers the candidate itself in the ingress, the writeback-first choice made a cycle
early from both queues' next state with the accept decision selecting last, so that the compare's
operand is a flop behind the input register's bypass mux alone, with a registered select. The line
and its select are kept in four copies, each beside a quarter of the table's entries. The
writeback head register goes, since the candidate holds it whenever a writeback waits.

Checks run on C1 (not on main): the testbench on base and spec (every run passes, 1.937 and 1.931
cycles a request, latencies 5 and 3, 6 and 3), the module test and the four-state run, side-by-side
runs of the whole slice against 64cfd06 and release 1.1's RTL (390,731 cycles each, no difference,
a planted one-cycle fault caught), random runs of ``mesh_ingress`` and ``pending_table`` against
the older RTL (no difference). Synthesis: 72,570 cells and 16,783.1 um2 against 71,170 and
16,645.5 um2; at placement the compare starts 86 ps earlier, and the accept decision drives about
190 more register inputs.

Run A4 built the base with C1 on 3 threads from a clean clone, to global route:

.. list-table::
   :header-rows: 1

   * - SS, 1,176 ps
     - A3
     - A4 (C1)
   * - after the tree's repair: setup WNS, TNS
     - -39.1 ps, -3,604.7 ps
     - -4.9 ps, -20.6 ps
   * - global route, before its repair: setup WNS, TNS
     - -75.4 ps, -21,927.9 ps
     - -72.4 ps, -13,777.4 ps
   * - global route, after its repair: setup WNS, TNS
     - -8.6 ps, -47.2 ps
     - -28.6 ps, -566.0 ps
   * - global route: hold at SS; overflow; design area
     - +21.2 ps; 0 (34.15%); 19,391 um2
     - +22.4 ps; 0 (34.35%); 19,503 um2

C1 takes the accept loop out of the worst paths, but A4's global route ends on another family:
``table_unit/sched_info`` through the protocol engine's pass logic into the enables of its clock
gates (``protocol/_8425__split2``, -28.6 ps, ``runs/a4/global_route_worst_path.txt``), which A3
met. A gate's enable has its gate's early clock, not its registers'. C1 is not in the design: on
this one build it loses 20 ps at global route where A3 gains, and a second placement would be
needed to tell its gain from the placement's noise. Not run for A4: the route and sign-off.
