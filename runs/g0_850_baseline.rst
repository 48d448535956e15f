Run G0: release 1.1's base database signed off at 850 MHz
=========================================================

Before any change for the 850 MHz grade, we signed off release 1.1's base final database (run R14,
rebuilt equal in R15) against the grade's limits, with ``signoff/dir_slice_850.toml`` (clk at
1,176 ps, crossings and asynchronous inputs bounded by 1,176 ps in both modes, the port budgets
unchanged at 500 ps west and 625 ps east):

.. code-block:: text

    signoff run signoff/dir_slice_850.toml -j 10 --out build/signoff/gap850

It took 22 minutes. Every check passed except ``slack`` and ``record`` (the grade had no row in
runs/signoff.csv yet):

.. code-block:: text

    FAIL  slack        34 of 36 items passed, 368 s
    SIGNOFF FAIL dir_slice_850 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
    setup/func/SS fail -0.072914 ns (at least 0), ingress/req_head[1]$_SDFFE_PN0P_/QN to ingress/req_count[3]$_SDFF_PN0_/D; 1848 of 33613 endpoints miss, by 74.51 ns in all
    output_setup/func/SS fail -0.070064 ns (at least 0), memory/write_ready_in$_SDFF_PN0_/QN to mem_wr_data[153]; 174 of 816 endpoints miss, by 7.186 ns in all

The gap
-------

.. list-table::
   :header-rows: 1

   * - Figure (func unless named)
     - 800 MHz (R14 sign-off)
     - 850 MHz (G0)
   * - setup WNS at SS, TT, FF
     - +1.1, +136.9, +213.6 ps
     - -72.9, +62.9, +139.6 ps
   * - setup TNS at SS, failing endpoints
     - 0, 0
     - -74.51 ns over 1,848 register endpoints and 174 output ports
   * - hold WNS at SS, TT, FF
     - +11.4, +7.0, +3.3 ps
     - the same
   * - shift mode setup at SS (crossings and resets at 1,176 ps)
     - +860.9 ps
     - +786.9 ps (``rst_n`` to ``core_reset.first_stage``)
   * - port-register skew at SS, clock slew at TT
     - 22.1 ps, 44.3 ps
     - the same (limit 5% of 1,176 ps, 58.8 ps)

Every failing endpoint at SS, by the register family that captures it (from the sign-off's
``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Launched from
     - Count
     - WNS (ps)
     - TNS (ps)
   * - ``table_unit/entry_line``, ``entry_ack_count``, ``entry_wait_*``, ``entry_done`` and the other entry fields
     - ``ingress/req_head``
     - 1,689
     - -72.7
     - -70,909
   * - ``mem_wr_data`` (output ports) and ``mem_wr_last``
     - ``memory/write_ready_in``
     - 174
     - -70.1
     - -7,186
   * - ``directory/result_word``
     - ``directory/buffer_head``, ``table_unit/lookup_line``
     - 58
     - -72.8
     - -1,889
   * - ``protocol/pass_info``, ``update_word`` and others
     - ``directory/result_valid``, ``table_unit/sched_info``
     - 78
     - -68.6
     - -969
   * - ``ingress/req_count``, ``wb_count``, ``req_head``, ``wb_head``, ``req_tail``
     - ``ingress/req_head``
     - 18
     - -72.9
     - -671
   * - ``lines`` (one endpoint)
     - 
     - 1
     - -3.9
     - -3.9

Nine in ten failing endpoints are loads of the accept decision, which starts at the request
FIFO's head pointer. The ECO stage at 800 MHz had brought these families to within a few
picoseconds of each other, so at 1,176 ps they all miss by about the 74 ps that the period lost.
The two longest register paths (``runs/g0/``) show where the cycle goes:

- The accept loop (``ingress_loop_path.txt``): ``req_head`` selects the head entry through an 8:1
  mux and the empty-FIFO bypass, and some 280 ps pass before the table's CAM compare starts. After
  the match, about 130 ps go through the count's adder into ``req_count``.
- The lookup (``lookup_path.txt``): ``buffer_head`` (fanout 78) rotates the update buffer's slots
  for the bypass compare, about 330 ps, before the tag compare and the select.
- The east port paths: ``mem_wr_data`` is a mux of the write FIFO selected by two flops
  (``write_shown``, ``write_ready_in``) straight to 256 output ports.

Each is logic in front of the first compare or after the last decision, with registered inputs,
so it can be taken out of the cycle without changing any cycle of behaviour. Setup at TT and FF,
hold, shift mode and every other check pass at the grade already.
