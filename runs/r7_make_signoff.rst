R7: make signoff from a clean checkout
======================================

R7 runs ``make signoff NUM_CORES=8`` as one command on an empty build folder at commit 5bcaf06:
the flow to GDS, the whole ``signoff run signoff/dir_slice.toml -j 10 --record`` in both modes at
SS, TT and FF, and ``make -k own-checks``. It is the first routed run with the scan chains ordered
by clock gate (R6), and it took 4 h 21 min (15:41 to 20:02).

Up to global route it repeats R6 to the picosecond (SS -18.0 ps, TNS -160.5 ps after repair, FF
hold +6.1 ps, 0 overflow, 90,517 standard cells), although R6 ran on 4 threads and R7 on 8. The
clock-tree stage took 6 minutes against R5's 11.

Detailed route and ECO
----------------------

The router, bounded to three passes, took 2 h 31 min and left 4,760 markers (34,667 after its
first pass, 5,990 after its second; R5: 34,201, 5,541 and 4,408). The ECO stage read, extracted:

.. code-block:: text

    Timing SS: setup WNS -42.5 ps, TNS -5430.4 ps; hold WNS 12.0 ps, TNS 0.0 ps
    Timing FF: setup WNS 249.6 ps, TNS 0.0 ps; hold WNS -2.8 ps, TNS -2.8 ps
    ECO: 4760 router markers left, so the database passes on unchanged

Sign-off
--------

.. code-block:: text

    SIGNOFF OPEN dir_slice (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 34 minutes on 10 cores. Everything that fails stands in signoff/pending with
its figure.

.. list-table:: Sign-off of R5b (commit 163319e, chains by place) and R7 (commit 5bcaf06, chains by clock gate)
   :header-rows: 1

   * - Check
     - R5b
     - R7
   * - setup, func SS / TT / FF
     - -86.0 / +178.7 / +251.5 ps
     - -42.5 / +241.6 / +328.7 ps
   * - setup, func SS, endpoints missing and TNS
     - 204 of 34,190, -1.988 ns
     - 753 of 34,190, -5.43 ns
   * - setup, shift SS / TT / FF
     - +786.9 / +913.2 / +981.1 ps
     - +777.7 / +906.2 / +975.4 ps
   * - hold, both modes, SS / TT / FF
     - +21.5 / +12.0 / +2.9 ps
     - +12.0 / +4.6 / -2.8 ps (one scan input)
   * - routing, router's checker
     - 3,676 markers, 380 shorts
     - 4,018 markers, 458 shorts
   * - drc beyond a stock block
     - 232
     - 244 (M4.S.2 104, M4.AUX.3 72, M4.S.1 32, V4 23, V5 7, M5 4, M6 2)
   * - lvs
     - 197 shorts
     - 219 shorts
   * - IR drop VDD / VSS (limit 2.5%, plan 1.5%)
     - 3.75% / 2.24%
     - 3.75% / 2.24%
   * - clock slew at TT (limit 60 ps)
     - 165.3 ps, 191 pins over
     - 228.0 ps, 184 pins over
   * - signal slew over 320 ps, SS / TT / FF
     - 137 / 105 / 13 pins
     - 117 / 98 / 0 pins
   * - port-register skew, clk, SS / TT / FF (limit 62.5 ps)
     - 28.8 / 21.3 ps at SS / TT
     - 43.5 / 30.1 / 25.4 ps
   * - power on the workload, TT
     - 83.1 mW
     - 83.1 mW
   * - rtl check
     - 2 outputs, 4,988 register next states, 929 macro inputs
     - 2 outputs, 4,957 of 14,222, 935 of 1,290

The worst setup path now runs from the ingress queue into the pending table's accept-loaded lines
(``ingress/_18030_/QN`` to ``table_unit/entry_line[1][364]$_DFFE_PP_/D``), launched at 418.8 ps and
captured at 361.1 ps, so 57.7 ps of clock skew stand against it, and the gated branches of clk
spread wider than in R5 (insertion delay at SS 311.7 to 529.5 ps, R5 314.3 to 490.5). Its 753
endpoints are mostly in ``table_unit/entry_line``.

.. code-block:: text

    Startpoint: ingress/_18030_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: table_unit/entry_line[1][364]$_DFFE_PP_
        0.4188 ^ ingress/_18030_/CLK (SDFHx1_ASAP7_75t_L)
        0.5628 v ingress/place17577/Y (BUFx10_ASAP7_75t_SL)      fanout 71
        0.6993 v ingress/_15255_/Y (AND2x2_ASAP7_75t_R)
        1.5193 v table_unit/place12443/Y (BUFx8_ASAP7_75t_SL)    fanout 32
        1.6268 ^ table_unit/entry_line[1][364]$_DFFE_PP_/D
        1.6114 ^ table_unit/entry_line[1][364]$_DFFE_PP_/CLK (capture, next edge)
        -0.0425 slack (VIOLATED)

The one hold miss is a shift path, ``memory/queue_entry[5][89]`` QN to the scan input of
``table_unit/entry_info[1][284]``, -2.8 ps at FF. The flow's own extracted view shows the same
figure, and the ECO stage, which would repair it, passes a route with markers on unchanged.

Own checks
----------

The scan shift simulation shifts all 16 chains clean on the final netlist (16,546 scan flops), and
the four-state Icarus run passes; each fails on its planted fault. The design report now meets its
band:

.. code-block:: text

    core 36980.1 um2: standard cells 13511.6 um2, taps 107.7 um2, macros 6843.6 um2
    PASS utilization 55.3% within 45% to 56%
    threshold mix of 90517 standard cells: SLVT 12181, LVT 28926, RVT 49410
    PASS SLVT share 13.5% at most 32%
    clk SS: insertion delay 311.7 to 529.5 ps, skew 217.9 ps
    clk TT: insertion delay 232.4 to 419.9 ps, skew 187.4 ps
    clk FF: insertion delay 187.7 to 357.8 ps, skew 170.1 ps
    ring_clk SS, TT, FF: skew 42.6, 31.1 and 25.0 ps

The congestion map of global route (``r7_congestion.png``) reads the strip above the line buffer at
85.9% of 36,472 tracks with no cell over capacity, as in R6.

What went unchecked: the router markers are not repaired, so the ECO stage repaired neither the
setup paths nor the hold miss. ``make handoff`` wrote all 11 views from R7's final database in
5 min 22 s (Liberty at SS, TT and FF, each corner in a session of its own, SPEF, netlist, LEF, GDS
and the SDC of both modes).
