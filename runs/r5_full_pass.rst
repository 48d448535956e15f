R5: from a clean checkout to GDS and a whole sign-off
=====================================================

R5 runs ``make gds`` on an empty build folder at commit 163319e, on 8 threads, and then
``signoff run signoff/dir_slice.toml --record`` and ``make own-checks`` on the final database. It
repeats R3 and R4 exactly up to global route (the same figures to the picosecond), so the stages
are not described again here.

Detailed route and ECO
----------------------

The router, bounded to three passes, took 2 h 05 min at a peak of 38.6 GB and left 4,408 markers
(34,201 after its first pass, 5,541 after its second):

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    147      0     82      0     10      0      1      0
    EOL                  0    242      0     48      0    100      0      6      0      2      0      0
    Metal Spacing      148     80      0    632      0    176      0     31      0      5      0      1
    Recheck             14    278      0    218      0     34      0      1      0      0      0      0
    Short                0    157      3     94      0    107      1      9      0      0      0      0
    eolKeepOut           0   1119      0    181      0    439      0     36      0      6      0      0

Extracted, the routed database reads SS setup -86.0 ps (TNS -1,987.8 ps) and hold +21.5 ps at SS,
+2.9 ps at FF. With markers left, the ECO stage passes the database on without repair.

Two faults of the ECO stage showed here. It ended with a top-level ``return``, which openroad
rejects in a sourced script (``invoked "return" outside of a proc``), so the stage failed after
writing its database; it now ends with ``exit 0``. And it wrote its database after extraction,
which drops the router's patches, so the first GDS carried 27,526 ``Min_Area`` markers on M2 and
25,037 ``V1.M2.EN.2`` enclosure markers that the router had mended. The stage now writes the
database before it extracts, and R5's stages from the ECO on were run again (R5b below).

Sign-off
--------

.. code-block:: text

    SIGNOFF OPEN dir_slice (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

R5b's whole run took 31 minutes on 10 cores. Everything that fails stands in signoff/pending with
its figure. The function checks, equivalence of the final and synthesized netlists, structure,
crossings, placement, macros, grid, power, corners, parasitics and the constraint checks pass.

.. list-table:: Sign-off of R5 (first GDS) and R5b (ECO stage writes before extraction)
   :header-rows: 1

   * - Check
     - R5
     - R5b
   * - routing, router's checker
     - 48,572 markers (27,526 Min_Area on M2)
     - 3,676 markers, 380 shorts
   * - drc beyond a stock block
     - 27,937 (V1.M2.EN.2 25,037), 20 wires missing from the GDS
     - 232, none missing
   * - lvs
     - 174 shorts, 20 wires missing
     - 197 shorts
   * - setup, func SS / TT / FF
     - -86.0 / +178.7 / +251.5 ps
     - the same
   * - setup, shift SS / TT / FF
     - +786.9 / +913.2 / +981.1 ps
     - the same
   * - hold, both modes, SS / TT / FF
     - +21.5 / +12.0 / +2.9 ps
     - the same
   * - IR drop VDD / VSS (limit 2.5%, plan 1.5%)
     - 3.75% / 2.24%
     - the same
   * - power on the workload, TT
     - 83.1 mW (macros 63.3)
     - the same

The worst setup path runs from an ingress register to line buffer macro 3's write data
(``ingress/_18025_/QN`` to ``lines/macro[3].sram/macro/wdata_in[36]``, -86.0 ps, 204 endpoints
miss), behind hold cells for the macro's hold need. The worst hold path at FF, +2.9 ps, is a scan
input. Clock slew at TT reaches 165.3 ps against 60 ps on 191 clock pins, and 137 signal pins
exceed 320 ps at SS (worst 555.7 ps on ``lines/fill_header`` D pins). The rtl check reports that 2
outputs (``mem_cmd_op[1:0]``), 4,988 of 14,190 register next states and 929 of 1,290 macro inputs
of the synthesized netlist differ from the RTL, while the final netlist proves equal to the
synthesized one and every bench run passes on it. Its cause is not yet found.

Own checks
----------

The scan shift simulation on the final netlist shifts all 16 chains clean (16,546 scan flops, a
flush and a shifted pattern, each chain's length checked), and fails on its planted fault. The
four-state Icarus run passes, and fails on its planted fault. The design report reads 57.6%
utilization against its band of 45% to 56% (a miss), an SLVT share of 12.2% (12,079 of 98,713
standard cells, limit 32%), and the clock figures below.

.. code-block:: text

    clk SS: insertion delay 314.3 to 490.5 ps, skew 176.2 ps
    clk TT: insertion delay 231.4 to 383.2 ps, skew 151.9 ps
    clk FF: insertion delay 184.4 to 323.0 ps, skew 138.5 ps
    ring_clk SS, TT, FF: skew 45.2, 33.3 and 26.8 ps

What went unchecked: the remaining router markers are not repaired, so no ECO repair ran; the
RTL-to-netlist miss of the rtl check is not yet explained; and ``make signoff`` as one command
was not run, its parts (``make gds``, the whole sign-off and ``make own-checks``) were run one
after another. ``make handoff`` wrote all 11 views from R5b's final database (Liberty and SPEF
at SS, TT and FF, each corner in a session of its own).
