Trial E3: launch and capture clock moves on run R18's routed base
=================================================================

Question: run R18's base, built with the scan enable tree built again in the clock tree stage
(commit 0fe077e), ended its ECO stage at -13.2 ps at SS at 1,176 ps (the 850 MHz grade). What is
left to the ECO stage, which may change no wire?

The worst path after the ECO stage runs from ``ingress/req_filled[0]`` through the pending table's
line compare back to the request FIFO's head (``ingress/req_head_entry[*]``), 28 endpoints below
zero, every cell on it already SLVT after 14 VT swaps. Its launch register is clocked at 308.0 ps
(leaf buffer ``clkbuf_leaf_31_clk``, BUFx12 in LVT, 52.0 ps, and group buffer
``clkbuf_group_clk_111``) and its capture registers at 263.0 ps, 45 ps earlier; 25.3 ps of that
is common to both and taken back by the reconvergence pessimism removal.

Each script below reads R18's base ``5_3_eco.odb`` with its extraction
(``5_3_eco_routed.spef``) at SS and FF, 2 threads, and changes only cell flavours in its session.

.. list-table::
   :header-rows: 1

   * - Step (script)
     - SS setup WNS at 1,176 ps
     - Hold SS / FF
   * - R18's ECO stage as run (14 VT swaps, 10 capture moves to RVT)
     - -13.2 ps, TNS -145.0 ps
     - +18.7 / +6.4 ps
   * - capturing registers to SLVT, worst first (``e3_capture_register_swap.tcl``)
     - -8.7 ps after 6 swaps; the seventh endpoint's register was already SLVT
     - +13.3 / +6.4 ps
   * - capture moves to RVT or LVT, up to 40 (``e3_clock_moves.tcl``)
     - -6.4 ps after 6 moves; ``clkbuf_group_clk_89`` to LVT would give -14.7 ps, since its
       registers also launch
     - +14.1 / +4.1 ps
   * - then the launch's leaf buffer ``clkbuf_leaf_31_clk`` to SLVT (same script)
     - +2.8 ps, TNS 0
     - +14.1 / +4.1 ps

Outcome: the launch move is the step that was missing. flow/eco.tcl (commit 2ca1919) now moves
the first driver on the worst path's launch clock that has a faster flavour to SLVT, refused
when hold misses, the slack does not improve or the clock pins pass 55 ps of slew at SS, and
alternates launch moves with up to 40 capture moves a round. Run on R18's ``5_2_drt.odb`` in a
scratch folder at 6 threads, the stage gave: readback -60.0 ps, 14 VT swaps to -19.9 ps, the leaf
buffer's launch move to -10.8 ps (the five tree buffers above it, shared with the capture, were
refused), 14 capture moves to +0.4 ps; hold +14.1 ps at SS and +4.1 ps at FF. R18's clone ran the
same stage again with that commit (run record of R18). The capturing registers' swap is not in
the flow.
