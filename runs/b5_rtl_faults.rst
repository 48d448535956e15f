Run B5: three RTL faults, their tests before and after the mends
=================================================================

Three faults of release 1.2's RTL (commit 35f6aea) showed at legal inputs. Commit 9823614 mends
all three, and each has a test that fails on the RTL before it and passes after it. The tests were
run on main at 65c0b41 (mended RTL) and on a copy of the same tree with ``rtl/`` and
``eco/spec.patch`` of 35f6aea (RTL before the mends). The excerpts are in ``b5/bench.txt`` and
``b5/module_tests.txt``.

Faults and mends
----------------

- **Fill header split by a SLICE_ID write** (both revisions). ``mesh_egress`` loaded
  ``mesh_out_dat_hdr`` at each beat with the slice number of that cycle, and ``ring_registers`` may
  load ``slice_id`` at any ``clk`` edge, so a write that reached the core between the two beats of a
  fill gave them different PA[9:6]. The second beat now takes the first beat's slice number
  (``open_slice``).
- **Base ingress queue overflow while fills are staged**. The line buffer raised ``fill_hold`` only
  in a cycle where an ingress beat was refused, so the four-beat queue in ``mesh_ingress`` could sit
  at three beats with the hold off, and the two fill beats already past the registered
  ``mem_rd_ready`` pushed it past four. The base now uses the spec revision's rule: memory read data
  is held while two or more beats will wait after the edge (``ingress_backlog``), and an immediate
  assertion checks the queue count. ``eco/spec.patch`` no longer adds this.
- **Status snapshot reloaded during a core reset** (both revisions). The core reset clears
  ``snapshot_acknowledge`` while the synchronized request may still be high, so ``snapshot_take``
  loaded ``snapshot_value`` again in every reset cycle while the ring side could be loading its
  reply from it. ``snapshot_take`` is now qualified by ``core_rst_n``.

Tests
-----

- ``fill_header``, played after ``wb_order`` in the bench run ``+test=wb_order,fill_header
  +seed=13,14`` (the bench allows twelve runs, and each design file had twelve). Reads of new lines
  keep fills streaming while the ring writes ``SLICE_ID`` every 150 to 300 cycles. A check in every
  run holds both beats of a fill to one header and each beat's data to the line of its header.
- ``ingress``, played after ``credits`` in ``+test=credits,ingress +seed=7``. One fill credit,
  memory latency of 1 to 8 cycles and agents answering within 1 to 2 cycles put writeback and
  downgrade data back to back beside staged fills, in eight rounds; every request must be answered
  and every line written with its own data.
- ``ring_registers_tb``, a module test of ``ring_registers`` with ``ring_node`` and the reset
  synchronizers under Icarus, in ``make module-tests``. A core reset falls at each ``clk`` cycle
  after the acknowledge of a held read, and ``snapshot_value`` must hold until the response has left.
  The hazard is one of timing across the crossing, which the ports of a zero-delay simulation do not
  show, so the test reads the module's internals and runs on the RTL only. The RTL before the mend
  is kept as its planted fault (``tests/cases/ring_registers_snapshot_bad.patch``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mends (35f6aea)
     - Mended RTL (9823614, main 65c0b41)
   * - ``signoff run signoff/dir_slice.toml --only bench -j 4``
     - FAIL, 14 of 16: ``credits,ingress`` (5 of 8 rounds hung, first at cycle 19,805) and
       ``wb_order,fill_header`` (9 split fills, first ``the first beat carries PA[9:6] = 0, the
       second 10`` at cycle 4,258)
     - PASS, 16 of 16; 1.937 cycles a request, 1.942 a line (unchanged)
   * - the same, ``dir_slice_850``
     - FAIL, 14 of 16: 6 rounds hung (first at cycle 20,150), 6 split fills
     - PASS, 16 of 16; 1.92, 1.923 (unchanged)
   * - the same, ``dir_slice_spec``
     - FAIL, 15 of 16: ``wb_order,fill_header`` (9 split fills); ``credits,ingress`` passes, since
       spec already had the hold
     - PASS, 16 of 16; 1.931, 1.940 (unchanged)
   * - ``make module-tests``
     - FAIL: 136 mismatches in 320 held reads, ``snapshot_value changed from 00ff to 0000 8.750 ns
       after the acknowledge and 18.275 ns before the ring_clk edge that loaded the reply``
     - PASS: 320 held reads, 200 answered during the reset with the value from before it, 100
       before the reset took effect, 20 with the reset value
   * - ``make module-tests-bad``
     - (not run)
     - each of the four planted faults fails, as it must

Before the merge of the three tests into one bench, the ingress test alone (seeds 1 to 40) hung
4 to 8 of its 8 rounds in every seed on the base RTL before the mend and none after it, and
``fill_header`` alone (seeds 1 to 20) found 5 to 15 split fills in every seed before the mend and
none after it. The spec revision's ring registers, ring node and synchronizers are the base's files.

Not run here
------------

Gate simulation, coverage and mutants of the new bench ran in run R17 (``runs/r17_release_signoff.rst``):
in the spec's sign-off, and for the base in a second run of its function checks on R17's final
database, since the base's sign-offs ran the bench from before these tests; all pass. The module test is not part of the sign-off's mutants or
netlist runs. The ingress test plays one of the two inputs of the fault's description (one fill
credit); the other, 4 to 6 fill credits given back 4 to 6 cycles after each fill, is not played.
