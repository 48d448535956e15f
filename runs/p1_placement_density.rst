Runs P1 to P3: room beside the spec logic
=========================================

The design report holds the base's placement density beside the logic that the spec revision
extends (the pending table, the memory command arbiter and the fill bypass) to 60%, as the 90th
percentile of 10 um bins weighted by each group's own cell area. Run R12's final database has
62.3%, 62.0% and 61.1% (signoff/pending, ``design_report_density``). A partial placement blockage
had been ruled out before: run R10's first attempt showed that the placement check counts a cell
inside one as outside every row (``DPL-0004``), so the flow cuts the rows under every blockage.

P1 and P2 lower the target density of global placement, the one setting that spreads the
clusters, from 0.60 to 0.56 and to 0.52. Each is the flow of commit 33ab5b7 with that one number
changed in ``flow/global_place.tcl``, built with ``NUM_CORES=6`` through global route (P2) or the
clock tree's repair (P1) in a copy of R12's build folder; synthesis and floorplan are R12's.
The spec revision was placed with the same change at 0.56 (P1 spec). Neither change was kept:
the main branch's flow still places at 0.60, and the signed-off databases are R12's and SL2's.

The figures come from the design report's own density code run on each stage's database. R12's
and SL2's rows are their stored stage databases (12 threads for R12; 3 for SL2).

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - R12 (0.60)
     - P1 (0.56)
     - P2 (0.52)
   * - detailed placement: SS setup WNS
     - +3.7 ps
     - +4.4 ps
     - -0.4 ps (TNS -0.4 ps)
   * - detailed placement: table, arbiter, bypass
     - 60.2%, 58.3%, 56.5%
     - 56.6%, 55.1%, 58.1%
     - 53.0%, 53.2%, 56.0%
   * - clock tree repair: utilization
     - 52.6%
     - 52.6%
     - 52.8%
   * - clock tree repair: table, arbiter, bypass
     - 62.0%, 61.8%, 60.4%
     - 58.8%, 57.3%, **62.4%**
     - 55.4%, 55.5%, **61.3%**
   * - clock tree repair: SS setup, FF hold WNS; hold buffers
     - +0.1 ps, +10.0 ps; 2,642
     - +0.1 ps, +10.0 ps; 2,832
     - +0.7 ps, +10.0 ps; 2,819
   * - global route: table, arbiter, bypass
     - 62.3%, 61.9%, 60.9%
     - not run
     - 55.8%, 55.5%, **61.7%**
   * - global route: overflow, track usage, SS setup WNS after repair
     - 0, 32.7%, +6.5 ps
     - not run
     - 0, 34.7%, +10.3 ps
   * - final
     - 62.3%, 62.0%, 61.1%
     - not run
     - not run

The table and the arbiter follow the target: at 0.52 both are under 56% after global route. The
fill bypass does not: its bins moved (the densest from x 121 um to x 31 to 61 um, y 11 to 21 um,
in the south band beside the line buffer), and they come out of the clock tree's stage 4 to 10
points denser than after detailed placement, against 2 points for the table.

Cause in the bypass's bins. Between detailed placement and the clock tree's repair the cells
that arrive in those bins are the clock tree's gate copies and hold buffers. The clock tree stage
gives each group of at most 16 registers behind a clock gate a copy of that gate at the group's
centre. The line buffer has 99 gates over its registers and 403 copies of them in P2. In P2 the
bins at x 31 and 51 um, y 11 um took a copy of 26 to 31 different line buffer gates each (0.3 um2
apiece, about 8 points of the bin), 0.7 to 1.0 um2 of clock buffers and up to 2 um2 of hold
buffers. In R12 the bypass's densest bins took one to three copies of the gates of nearby
ingress, egress, memory port and line buffer registers (``ingress/_16933_``, ``lines/_18683_``,
``memory/_14564_`` and others) and 0.2 to 1.1 um2 of hold buffers each. Global placement does
not see these cells, since they are made after it, so a lower target spreads the registers
without leaving room for them where the registers are densest.

Spec revision
-------------

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - SL2 (0.60)
     - P1 spec (0.56)
   * - detailed placement: SS setup WNS, utilization
     - +4.1 ps, 55.0%
     - +1.9 ps, 55.1%
   * - detailed placement: table, arbiter, bypass
     - 60.7%, 60.8%, 64.2%
     - 57.2%, 59.1%, 59.6%
   * - clock tree repair: utilization; table, arbiter, bypass
     - 57.0%; 63.7%, 64.5%, 71.2%
     - 57.1%; 59.3%, 60.7%, 64.4%
   * - clock tree repair: SS setup WNS; hold buffers
     - +0.2 ps after 8 minutes on 3 threads; 2,824
     - -16.4 ps (TNS -315.1 ps, at ``table_unit/entry_line``) after 34 minutes on 6 threads; 3,035

P1 lowers the spec revision's density by 4 to 7 points but leaves the arbiter and the bypass above
60%, and its clock tree repair ends 16.4 ps short at SS on the accept path into the table, where
SL2's ended met. Its global route was stopped.

Decision on P1 and P2
---------------------

Neither target meets the 60% in all three groups of the base: the bypass is worse at 0.56 and at
0.52 than at 0.60. A lower target alone is not the means; it has to leave room for the gate
copies where the line buffer's registers are densest.

P3: global placement again after the gate copies
------------------------------------------------

P3 takes P2's placement (0.52) and changes the clock tree stage: once the gate copies and the leaf
buffers are made and set at their groups' centres, they are marked unplaced and an incremental
global placement at 0.52 places them and spreads the whole, before detailed placement and the
tree. Global placement then sees every cell that the tree stage adds below the gates.

.. list-table::
   :header-rows: 1

   * - Figure, after the clock tree's repair
     - R12 (0.60)
     - P2 (0.52)
     - P3 (0.52, placed again after the gate copies)
   * - table, arbiter, bypass
     - 62.0%, 61.8%, 60.4%
     - 55.4%, 55.5%, 61.3%
     - 49.6%, 51.6%, 55.4%
   * - utilization
     - 52.6%
     - 52.8%
     - 51.9%
   * - SS setup WNS before and after the stage's repair; FF hold WNS
     - -83.9 ps, +0.1 ps; +10.0 ps
     - -50.5 ps, +0.7 ps; +10.0 ps
     - -239.0 ps, +0.2 ps; +10.0 ps
   * - hold buffers
     - 2,642
     - 2,819
     - 3,029

The incremental placement ran 1,278 cells (1,016 gate copies, 262 leaf buffers) into a placement
of 78,389 and spread it again: half-perimeter wire length 772,240 um against 739,806 um before,
and its timing-driven pass took out 366 um2 of repair buffers, so the stage's repair starts
239 ps short and ends met. The clock tree stage takes 12 minutes instead of 1.5.

Global route then found what the timing-driven pass had done: it had rebuffered every net, the
scan enable tree built by location among them (its ``scan_enable_tree_*`` buffers gave way to
chains of ``place*`` buffers of fanout 41 and 46 and slews up to 183 ps). After global route, before
its repair, SS setup was -307.3 ps (R12 -87.6 ps, P2 -84.2 ps) and FF hold -90.0 ps, with no
overflow and 36.3% of tracks used; the stage's repair stood at -109.7 ps with 2,037 endpoints
short when the run was stopped.

P3b: the same, without timing weights
-------------------------------------

P3b is P3 with the incremental placement not timing-driven, so that it places the new cells and
spreads the whole but keeps every buffer (``runs/p3_gate_copy_room.patch`` holds both changes of
P3b against commit 33ab5b7). Both revisions were placed with it at 0.52, 6 threads: the base from
P2's detailed placement, the spec from its own. The incremental placement left the wire length
where it was (735,309 um after legalization, against 772,240 um in P3).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (0.60)
     - P3b base
     - P3b spec
   * - start of the clock tree's repair: SS setup WNS
     - -83.9 ps
     - -291.7 ps
     - -213.6 ps (SL2: -169.6 ps)
   * - after the clock tree's repair: SS setup WNS, FF hold WNS; hold buffers
     - +0.1 ps, +10.0 ps; 2,642
     - -7.1 ps (TNS -21.2 ps), +10.0 ps; 3,191 (the repair took 14 minutes)
     - +0.6 ps, +10.0 ps; 3,201
   * - after the clock tree's repair: utilization; table, arbiter, bypass
     - 52.6%; 62.0%, 61.8%, 60.4%
     - 53.0%; 51.1%, 51.3%, 56.8%
     - 57.3%; 57.8%, 57.1%, 64.7%
   * - global route: overflow, track usage
     - 0, 32.7%
     - 0, 34.4%
     - not run
   * - global route: SS setup WNS before and after repair; hold WNS at SS, FF
     - -87.6 ps, +6.5 ps; +26.5 ps, +10.0 ps
     - -51.3 ps, +1.4 ps; +23.4 ps, +9.8 ps
     - not run
   * - global route: utilization; table, arbiter, bypass
     - 52.9%; 62.3%, 61.9%, 60.9%
     - 53.4%; 52.0%, 51.3%, 57.6%
     - not run

P3b meets the 60% beside all three groups of the base at global route, with no overflow, setup met
at SS by 1.4 ps after the stage's repair (R12: 6.5 ps) and 549 hold buffers more than R12. It is the
first means found that meets the density; the routed base below fails the clock checks. In the spec revision the
bypass stays at 64.7%, its densest bins being at the west edge (x 1 um, y 21 um), and the
utilization is unchanged.

P3b routed (base)
-----------------

The base's P3b went on through the route stage (12 threads: 25,397 markers after the first pass,
0 after the seventh, 0 after the ECO's reroute), the ECO stage (15 VT swaps; SS setup +4.4 ps, hold
+22.7 ps at SS and +9.7 ps at FF on the extracted database) and the final stage. The design report
on its final database passes every target: utilization 53.5%, density 52.0%, 51.6% and 57.7%
beside the table, the arbiter and the bypass (R12: 62.3%, 62.0%, 61.1%), SLVT 16.6%.

A whole sign-off of that database (``signoff run signoff/dir_slice.toml -j 12``, not recorded) gave
**SIGNOFF FAIL**: 27 checks passed, among them routing, DRC, LVS, slack, electrical, IR and
equivalence; clocks failed on the clock slew (186.3 ps at TT against 60 ps at
``memory/pending_line[3]``, 82 of 15,857 clock pins over) and on the port-register skew (94.2 ps
at SS against 62.5 ps at ``memory/pending_line[1]``), and record failed on the wire length
(901,960 um against R12's recorded 859,200 um). The design report's clk skew at SS is 172.9 ps
(234.6 to 407.5 ps) against R12's 106.1 ps.

Cause: the clock tree stage sizes each gate copy and leaf buffer by its group's span and sets it
at the group's centre, and P3b's incremental placement then moves the registers and the drivers
apart. The gates drive wires that they were not sized for. The next step is to make the groups,
size the drivers and set them at their centres after the incremental placement, from the
registers' new places, before the tree is built.

P3c: the drivers sized and set again (clock tree stage only)
-------------------------------------------------------------

P3c is P3b with one more step after the incremental placement: every clock gate, gate copy and
leaf buffer is sized again for its group's new span and set again at its group's centre, with the
clock tree stage's own procedures (``runs/p3c_gate_copy_room.patch``, against commit 33ab5b7). It
was run for the base's clock tree stage alone, from P3b's detailed placement, 6 threads, and read
with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - After the clock tree stage, SS, placement parasitics
     - R12
     - P3b
     - P3c
   * - worst slew at a register clock pin
     - 51.5 ps
     - 204.6 ps (``memory/pending_line[0]``)
     - 62.5 ps (``lines/f1_data[22]``)
   * - worst path setup skew of clk
     - not read
     - 148.1 ps
     - 131.0 ps
   * - density beside the table, the arbiter, the bypass
     - 62.0%, 61.8%, 60.4% (after the repair)
     - 49.9%, 49.1%, 55.4%
     - 49.8%, 51.9%, 55.4%

P3c takes back most of P3b's clock slew while it keeps the room. Its worst clock pin is still 11 ps
above R12's at this stage, where R12 ended at 55.9 ps at TT against the 60 ps limit, so the
sizing may need one step more for the largest spans. It has not been repaired, routed or signed
off.

Decision
--------

P3b changes the placement of both revisions, since they share the flow, so taking it means a new
closure and sign-off of each, with the release runs and a CI rehearsal: about five hours of the
machine, and its base already fails the clock checks. The flow of the main branch stays as it is
and the release keeps R12 and SL2; the density item stays in signoff/pending with R12's figures.
The next closure starts from P3c, which sizes and places the gate copies again after the
incremental placement.

Reproduce: in a checkout of 33ab5b7, set ``-density`` in ``flow/global_place.tcl`` to 0.56 or
0.52 and run ``make REVISION=base 5_1_grt NUM_CORES=6`` (``REVISION=spec 4_2_cts_repair`` for
P1 spec); for P3b apply ``runs/p3_gate_copy_room.patch`` instead. The density figures come from
``local_density`` of ``scripts/design_report.py`` on each stage's database. P3 is P3b with
``-timing_driven`` on the incremental placement.
