Trial E2: the scan enable tree built again after the clock tree stage
======================================================================

Question: why does run R17's spec revision end with scan enable pins far over the slew limit, with
leaves of at most 16 pins, and what would mend it?

Cause, from R17's spec databases (``openroad -python`` on the stage databases):

- The placement stage (flow/repair.tcl) builds the scan enable tree over the placed registers and
  clock gates. Leaf ``scan_enable_tree_0_443`` then drove 9 pins (7 ICGx1 of the line buffer and 2
  registers) within 2 um, from a BUFx12f beside them.
- The clock tree stage (flow/clock_tree.tcl) splits each clock gate into copies by the place of its
  registers, and connects each copy's ``CLK``, ``ENA`` and ``SE`` to the nets of the original. The
  same leaf drove 47 ``SE`` pins (ICGx1 to ICGx5 copies) over x = 8.9 to 83.8 um and y = 18.5 to
  60.9 um after that stage, and its buffer stood at (83.2, 38.3) um after the incremental
  placement.
- No later stage rebuilds those nets. The route's ECO stage read ``lines/_25079_/SE`` at 420.2 ps at
  SS, and its slew swap took the BUFx12f to SLVT (434.2 to 419.6 ps on ``lines/_24962_/SE``).

Trial (``runs/e2_scan_enable_rebuild.tcl``, on R17's spec ``4_1_cts.odb``, 2 threads): the procs
``split_by_place`` and ``build_scan_enable_tree`` of flow/repair.tcl, taken out with
``sed -n '/^proc split_by_place/,/^build_scan_enable_tree$/p' flow/repair.tcl | sed '$d'``, are
run once more after the clock tree stage, followed by ``detailed_placement`` and the placement
estimate of the parasitics.

.. list-table::
   :header-rows: 1

   * - Placement estimate, SS
     - R17's spec after the clock tree stage
     - with the tree built again
   * - scan enable pins
     - 18,127 under the tree, 969 gate copies' pins added to its leaves
     - 19,096 under 2,048 leaves
   * - largest leaf
     - 95 loads
     - 10 loads
   * - ``SE`` pins over 320 ps
     - 82 (worst ``ingress/_17993__split21/SE`` at 579.5 ps)
     - 0
   * - pins over 320 ps in all
     - 711 (the gates' ``ENA`` nets, up to 983.7 ps, which the tree's repair stage mends)
     - 633 (the same ``ENA`` nets)

The proc removes every buffer between ``scan_en`` and its pins (2,343, the old tree with three
others) and builds the tree again from the pins where they stand.

Conclusion: the scan enable tree must be built again once the clock tree stage has made its gate
copies, before the tree's repair, with ``build_scan_enable_tree`` shared by both stages. That
changes the keys of both revisions from the placement stage on, so it waits for the next layout of
both; it is not in the design. The route, its extraction and the sign-off's own slew check were
not run on the trial's database.

The script runs at commit 3bf393a. Since commit 0fe077e the procs are in flow/scan_enable.tcl,
which the clock tree stage calls after its regroup (run R18).
