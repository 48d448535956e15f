R8: synthesis keeps every RTL flop
==================================

R8 asks why signoff's rtl check finds the synthesized netlist different from the RTL, a miss that
has stood since the first whole sign-off (R5: 2 outputs, 4,988 of 14,190 register next states
and 929 of 1,290 macro inputs). The final netlist proves equal to the synthesized one and every
bench run passes on it, so the question was whether synthesis changed the logic or only hid its
registers from the check. Each attempt below was synthesized and floorplanned on 4 threads, and
the rtl check was run alone on the floorplan database (``signoff run --only rtl``). The chosen
synthesis was then taken to global route, on 4 threads.

Cause
-----

Yosys reshaped the registers in three ways, and the check could not pair what was left.

- The first coarse pass runs ``memory -nomap`` before flattening. ``memory_share`` and
  ``opt_mem_widen`` turned ``entry_info`` (32 words of 40 bits) into 2 words of 640 bits, and
  ``memory_dff`` pulled pointer registers into read ports
  (``Checking read port address '\req_queue'[0] ...: merged address FF to cell.``), the same for
  ``command_op``, ``job_msg``, ``wb_queue`` and others. ``memory_map`` then named the flops
  ``entry_info[0][40..639]``. 3,583 registers of the RTL and 2,759 of the netlist had no partner.
- ``opt_merge`` joined flops with one next state and one reset: ``memory.queue_count[0]`` with
  ``cmd_space[0]`` (bit 0 of 8 - n is bit 0 of n), the line, home and source fields of
  ``protocol.cmd``, ``pass_info``, ``pass_line``, and 35 bits of ``payload.write_mask`` that became
  one. The check then tried a recoded state for ``queue_count``, whose codings clashed, so the
  whole of memory_port and ``mem_cmd_op`` read as different, and the merged ``cmd`` fields left
  every register they feed unmatched.
- ``fsm`` recoded ``registers.snapshot_select``, which has no reset, into one-hot.

Fix
---

``flow/synth.tcl`` maps every array to flops before the coarse passes, and runs the coarse and fine
steps of ``synth`` itself, with ``-keepdc`` on every ``opt`` and without ``fsm``. ``-keepdc`` also
keeps constant flops without reset (reserved header bits), so ``opt_dff`` removes those afterwards;
it merges no flops.

.. list-table:: rtl check on the synthesized netlist, and synthesis figures
   :header-rows: 1

   * - Attempt
     - Outputs differing
     - Register next states differing
     - Macro inputs differing
     - Registers without partner (RTL / netlist)
     - Cells
     - Area (um2)
   * - before (commit 5bcaf06)
     - 2 of 967
     - 4,986 of 14,217
     - 930 of 1,290
     - 3,583 / 2,759
     - 83,139
     - 17,747.9
   * - arrays to flops
     - 2
     - 6,306 of 16,883
     - 659
     - 366 / 42
     - 78,571
     - 17,468.3
   * - and ``-keepdc``
     - 0
     - 17 (``snapshot_select``)
     - 0
     - 1 / 2
     - 79,774
     - 17,691.6
   * - and no ``fsm``
     - 0
     - 0 (pass)
     - 0
     - 0 / 0
     - 79,730
     - 17,684.2
   * - and constant flops removed (committed)
     - 0
     - 0 (pass)
     - 0
     - 0 / 0
     - 79,267
     - 17,582.5

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 469 s
            note: compared only with scan_en = 0
            note: not a full proof: 4 of 52966 compare points rest on 20000 random cycles
            (protocol.pass_ack_count[4], protocol.pass_ack_count[5], protocol.pass_ack_count[6] and 1 more)

``signoff run --only gatesim`` passes on the committed netlist (24 of 24 items). The netlist keeps
317 flops that duplicate others in the RTL (``protocol.cmd`` 68, ``rsp_msg`` 56, ``pass_info`` 40,
``pass_line`` 32, ``table_unit.lookup_line`` 32 and smaller ones), and its area is still 165 um2
below the one before.

Through global route
--------------------

.. list-table:: R7 (commit 5bcaf06) against R8 (the committed synthesis), global route
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - area after detailed placement
     - 19,680 um2 (53%)
     - 19,597 um2 (53%)
   * - SS setup after the clock-tree stage
     - +0.4 ps, TNS 0
     - -6.9 ps, TNS -7.4 ps
   * - SS setup at global route, after repair
     - -18.0 ps, TNS -160.5 ps
     - -22.9 ps, TNS -60.6 ps
   * - FF hold at global route
     - +6.1 ps
     - +8.7 ps
   * - overflow
     - 0
     - 0
   * - standard cells at global route
     - 90,517
     - 87,816
   * - area at global route
     - 20,463 um2 (55%)
     - 20,415 um2 (55%)
   * - M2 and M3 demand
     - 268,737 and 417,229
     - 267,524 and 406,759

What was not run: R8 was not routed, so the routed database and its sign-off (R7) still carry the
rtl miss, and the rtl check was run on R8's floorplan database, not on a final one. equiv,
crossings and the bench on the netlist were not run on R8; CI runs the bench on the RTL, and the
flow to scan stitching and the early sign-off on R8's synthesis.
