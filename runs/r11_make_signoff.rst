Run R11: make signoff-base from an empty build folder, with the rails cut at the macros
======================================================================================

The base revision was built from an empty build folder with ``make signoff NUM_CORES=12`` at commit
aa7fca5, whose only flow change over run R10 is that the rows are cut before the power grid. The
run was stopped twice in the ECO stage and taken up again with ``make signoff-base NUM_CORES=12``
at commits bb7494b and e4ecc35, which change ``flow/eco.tcl`` alone, so every stage before it kept
its stamp. Other jobs shared the machine, so the times below are those of a loaded machine.

Supply rails across the macros
------------------------------

Run R9's 26 shorts were the core M2 VDD rail running through the way macros' M2 obstruction. The
rails follow the rows, and ``flow/taps.tcl`` cut the rows only after ``flow/pdn.tcl`` had built the
grid, so every M1 and M2 rail ran from the west edge of the core to the east edge across all eight
ways and the line buffer. In R9's final database the rail at y = 116.37 um runs from x = 1.08 to
236.41 um, through ``directory/ways[0]`` (x 31.86 to 48.58 um, y 116.18 to 158.18 um). With the
rows cut first, the same script stops every rail 2 um from each macro:

.. code-block:: text

    before: M2 VDD 1080 116361 236412 116379
    after:  M2 VDD 1080 116361 29808 116379
            M2 VDD 207630 116361 236412 116379

Router
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it, R11 (12 threads)
     - Time
     - R9 (8 threads)
   * - 0
     - 26,978
     - 14 min
     - 35,041 (52 min)
   * - 1
     - 4,389
     - 16 min
     - 6,024 (68 min)
   * - 2
     - 3,181
     - 8 min
     - 4,854 (49 min)
   * - 3
     - 86
     - 4 min
     - 288 (28 min)
   * - 4, 5, 6
     - 2, 2, 0
     - 1 min
     - 4, 3, 3, then 0 after the eighth
   * - whole stage
     - 47 min, 33.0 GB at the peak
     -
     - 3 h 59 min, 39.7 GB

The router's passes fall as in R9 but from fewer markers, with the pin access padding of run D1 and
the rails gone from the channels between the ways.

ECO stage
---------

The extracted route missed setup at SS by 18.2 ps (224 endpoints) and hold at FF by 2.5 ps, with 52
nets over the slew limit:

.. code-block:: text

    ECO: before
    Timing SS: setup WNS -18.2 ps, TNS -1186.5 ps; hold WNS 19.0 ps, TNS 0.0 ps
    Timing FF: setup WNS 290.0 ps, TNS 0.0 ps; hold WNS -2.5 ps, TNS -2.5 ps
    [INFO RSZ-0034] Found 52 slew violations.

Three attempts were made at the repair and reroute:

1. The stage of commit 966b374 removed the wires of the 466 nets that the repair touched and let
   the router take them up beside the old wires. The router's first pass reported 1.4 million
   markers at 30% and 3.1 million at 80%, with 43 GB of the machine's 47 in use, and was stopped.
2. Commit bb7494b removes every signal wire and routes again inside the guides, which the
   incremental global route renews for the touched nets. The route converged (27,166, 4,345,
   3,102, 88, 14, 10, 10 and 0 markers in about 45 minutes), but timing moved on the new wires to
   SS setup -14.6 ps (TNS -152.2 ps) and FF hold -8.7 ps, and the fill stage then failed its
   placement check: the repair had resized locked cells in place (``table_unit/_29532_`` to
   AND4x2, ``table_unit/_32067_`` to OR2x6), which overlapped their neighbours.
3. Commit e4ecc35 legalizes resized cells with the new ones, checks the placement before the
   reroute, and repairs setup with 15 ps of margin. A hold margin of 20 ps was tried on the way and
   asked for 9,980 hold buffers, so hold keeps the flow's 10 ps.

The third stage's route converged as the second's did (26,982, 4,433, 3,336, 90, 9, 8, 8 and 0
markers), but timing on the new wires was no better:

.. code-block:: text

    [INFO RSZ-0051] Resized 98 instances: 40 up, 0 up match, 0 down, 58 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    ECO: 82689 nets to reroute
    ECO: 0 router violations
    ECO: after
    Timing SS: setup WNS -19.3 ps, TNS -365.6 ps; hold WNS 25.3 ps, TNS 0.0 ps
    Timing FF: setup WNS 291.2 ps, TNS 0.0 ps; hold WNS -10.8 ps, TNS -24.8 ps

A repair made on the old wires does not survive a whole new route. Closing timing needs the reroute to keep the wires it does not have to
change, which is the incremental route of attempt 1, and why that route's first pass exploded is
not yet known. A trial on R11's route, with the wires of 202 nets removed and nothing else changed,
reported ``DRT-1231`` (a pin without an access point, ``ingress/beat_queue[3][90]`` D) before
its first pass reached 10%, and was stopped there at 38 GB in use so as not to starve the release
run beside it.

Sign-off
--------

``signoff run signoff/dir_slice.toml -j 10 --record`` at commit e4ecc35:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 585 s
            fail rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm' at (20.84, 93.39) in dir_slice,
            (19.36, 93.78) in dir_slice, (142.02, 17.79) in dir_slice and 1 more; stock blocks have none
    OPEN  electrical   7 of 13 items passed, 606 s
            fail slew/func/SS: 146 pins over; worst lines/fill_header[40][70]$_DFFE_PP_/D 0.528 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 608 s
            fail setup/func/SS: -0.019265 ns (at least 0), ingress/req_head[0]$_SDFFE_PN0P_/QN to
            table_unit/entry_line[5][22]$_DFFE_PP_/D; 64 of 33738 endpoints miss, by 0.3656 ns in all
            fail hold/func/FF: -0.010848 ns (at least 0), lines/f1_data[143]$_DFFE_PP_/QN to
            lines/macro[2].sram/macro/wdata_in[15]; 5 of 33729 endpoints miss, by 0.02484 ns in all
    FAIL  clocks       16 of 17 items passed, 1549 s
            fail pending/*: nothing fails under the pending row dir_slice:clocks: remove the row
    FAIL  ir           2 of 3 items passed, 1702 s
            fail pending/*: nothing fails under the pending row dir_slice:ir: remove the row
    FAIL  routing      6 of 7 items passed, 1935 s
            fail pending/*: nothing fails under the pending row dir_slice:routing: remove the row
    SIGNOFF FAIL dir_slice (not signed off): 22 passed; failed: routing, ir, drc, clocks; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, ir and clocks fail only on their pending rows, which R11 leaves with nothing to cover: the
route has no short, open or rule marker, the drop is within 2.5% on both rails, and the clock slew
and port skews are within their limits at every corner. Those rows go. The M7 markers are new: the
macro grids of run I1 put 1.0 um M7 straps over the payload and line buffer macros, and the deck
allows 0.64 um. They were not seen before because no routed database had the macro grids. The deck
ran on 77 of 384 windows; all ten straps have the same 1.0 um width. Commit 8b42bfc narrows the
straps to the core's 0.544 um, after this run. With the drc row added and the slack and electrical
rows brought to R11's figures, the same figures give SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Check
     - R9
     - R11
   * - router markers; sign-off routing
     - 0; 26 shorts, M2 rail into the ways' obstruction
     - 0; no short, open or rule marker
   * - DRC beyond a stock block
     - none
     - 4 markers of M7.W.2 on the macro grids' M7 straps
   * - LVS, rtl check, gate simulation, equivalence
     - pass
     - pass (rtl: 3 of 49,996 compare points on 20,000 random cycles)
   * - setup func SS, TT, FF
     - -45.1 ps (161 endpoints), +222.6, +315.5 ps
     - -19.3 ps (64 endpoints, ingress ``req_head`` to ``table_unit/entry_line``), +204.2, +290.9 ps
   * - hold SS, TT, FF
     - +24.8, +9.5, -7.8 ps (11 endpoints)
     - +24.8, +16.6, -10.8 ps (5 endpoints, ``lines/f1_data`` to the line macros' ``wdata_in``)
   * - clock slew at TT
     - 176.2 ps, 150 pins over 60 ps
     - 48.9 ps, none over
   * - signal slew SS / TT / FF
     - 161 / 52 / 7 pins
     - 146 / 133 / 35 pins (worst 528 ps at ``lines/fill_header`` D pins; at TT and FF the SE pins of clock gate clones)
   * - port-register skew SS
     - 39.2 ps
     - 20.5 ps
   * - IR drop VDD, VSS
     - 3.76%, 2.25% (grid before I1)
     - 1.34% (9.37 mV), 1.26% (8.85 mV), both at the payload macro
   * - power on the workload run
     - 83.3 mW
     - 83.5 mW
   * - wire length, vias, placed cells
     - 909,400 um, -, 90,517
     - 858,914 um, 1,007,159, 81,554 (74,043 synthesized)
   * - utilization
     - 55.2%
     - 52.8%

Drop map of VDD: ``r11_ir_vdd.png``. Layout picture: ``r11_final.png``. Congestion map of the
global route: ``r11_congestion.png`` (70.1% of the core's tracks used, 87.0% in the strip above the
line buffer, no cell over capacity).

Own checks
----------

``make -k own-checks`` on the final database:

- Scan shift passes: 15 core chains of 1,050 or 1,051 flops and a ring chain of 104, 15,857 scan
  flops, no error. Its planted-fault run now fails with every expected line, since the check
  compares patterns at the database's chain length (commit 62d8138): the chain whose flop has its
  scan enable tied low reads 559 errors in 1,085 pattern bits.
- The design report passes utilization (52.8%) and SLVT share (15.0% of 81,554 cells) and misses
  the density beside the spec revision's logic, and fails on its plant as it must:

  .. code-block:: text

      density beside the pending table: 24982 cells, 3561 um2 in 127 bins, mean 56.6%, 90th percentile 62.0%
      density beside the command arbiter: 202 cells, 44 um2 in 27 bins, mean 33.8%, 90th percentile 61.9%
      density beside the fill bypass: 536 cells, 193 um2 in 52 bins, mean 38.6%, 90th percentile 60.6%
      clk SS: insertion delay 243.3 to 352.5 ps, skew 109.2 ps
      clk TT: insertion delay 179.3 to 265.1 ps, skew 85.8 ps
      clk FF: insertion delay 142.9 to 217.1 ps, skew 74.2 ps
      ring_clk SS: insertion delay 78.0 to 106.7 ps, skew 28.7 ps

  Against R9 (R8's tree) the clk insertion delay at SS falls from 309.0 to 450.1 ps to 243.3 to
  352.5 ps and the skew from 141.2 to 109.2 ps, still above the 80 ps aimed at.
- The four-state simulation cannot run: Icarus 13 stops on ``rtl/protocol_engine.sv`` line 456 with
  an internal assertion (``elab_lval.cc:1277``), on a part-select of a member of an unpacked array
  element in an ``always_comb`` that commit f3ebc94 wrote. It and its planted fault both fail, and
  the miss is listed.

Hand-off
--------

``make handoff`` on the final database wrote all eleven views (``PASS handoff: 11 of 11 views, 0
failures``), each corner's Liberty and SPEF in a session of its own:

.. code-block:: text

    SS: clk insertion delay 223.3 to 302.4 ps (rising edge at the pin)
    SS: 816 clock to output arcs, worst 810.7 ps at mem_wr_data[104]
    TT: clk insertion delay 169.5 to 233.1 ps (rising edge at the pin)
    FF: clk insertion delay 138.4 to 194.6 ps (rising edge at the pin)
    clk insertion falls from SS to TT to FF: 302.4, 233.1, 194.6 ps

Not run in R11: ``make signoff-spec`` and the layout of ``spec`` beyond global route (run SL1), so
the LEF comparison of the two revisions has no spec abstract to read.

Release run of base
-------------------

``signoff run signoff/dir_slice.toml --release -j 8`` on R11's final database, with the pending
rows of commit da49da1 (a release run takes no pending row):

.. code-block:: text

    FAIL  drc          3 of 4 items passed
    FAIL  slack, electrical (the misses above)
    PASS  clocks, ir, routing, lvs, rtl, gatesim, equiv, record and the rest
    SIGNOFF FAIL dir_slice (not signed off): 26 passed; failed: drc, slack, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore not made.
