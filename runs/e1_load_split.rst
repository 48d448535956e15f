Trial E1: splitting a scan enable net's loads in the ECO stage
===============================================================

Question: can the ECO stage mend run R16's spec miss (four scan enable pins at 330.9 ps at SS
against 320 ps, one net, ``scan_enable_tree_0_607``) on the routed database without touching the
base revision?

Cause, from R16's logs (runs/r16/excerpts.txt):

- The net has 18 loads over x = 152 to 216 um and y = 21 to 44 um, behind a BUFx12f at
  (208.1, 20.5) um; ``lines/f1_data[46]``, ``[57]`` and ``table_unit/entry_info[1][35]``,
  ``[9][35]`` are the far loads, 48 to 56 um west of it.
- The route stage's ECO listed no scan enable pin over the limit on the extracted route before its
  repair, and the ECO stage read five of them at 321.8 to 342.4 ps after the ECO's reroute.
- The ECO stage's slew swap moved the BUFx12f to SLVT: 342.2 to 335.2 ps. The stage has no other
  remedy.

Change (runs/e1_load_split.patch on flow/eco.tcl, not in the design): after the slew swap, for
each net that still has a pin over the limit, a buffer of the driver's own cell drives the half
of the loads farther from the driver, placed at their centre; every other cell is locked while it
is legalized, and the changed nets are routed with ``global_route -start_incremental`` and
``-end_incremental`` and ``detailed_route``. The base has no slew miss left at that point, so the
base's ECO stage would not run the new step.

Run: R16's spec databases copied, the ECO stage run again with the patch on 6 threads (the R16
clone seen through a private mount namespace, so that the stage keys matched), after R16's ``make signoff`` had ended.

Result: the split went in as planned (``Load split: scan_enable_tree_0_607_net, 9 of 18 loads
behind eco_slew_split_1 (BUFx12f_ASAP7_75t_SL) at 167.6 37.6 um``, legalized 0.3 um from its
place), but the router, in this new session, assigned tracks to every wire of the design (469,463
vertical and 361,366 horizontal) and began a whole detailed route (``Start 0th optimization
iteration``), as run R11 saw of a reroute in a session other than the route's. A whole route on
6 threads takes over an hour and moves slack (R11: up to 19 ps), so the trial was stopped at
05:21, with no result on the slew.

Conclusion: the split must run in the route stage's own session (flow/route_eco.tcl), after the
ECO's reroute and a new extraction, where the router takes up only the changed nets. That changes
the route stage's key of both revisions; the base would take the new step only if a slew miss
were left, so its route should come out as before, which its rebuild must show.
