Testbench runs
==============

B1: testbench on the full RTL
-----------------------------

The ten runs of ``dir_slice_tb`` were built with Verilator and run by ``signoff run
signoff/dir_slice.toml --only lock,design,bench``. Nine pass. The figures of the latency run
are ``request_latency_cycles 5`` (limit 6) and ``fill_latency_cycles 3`` (limit 4).

The first build measured 18.4 cycles a request in the workload run. The cause was in the
testbench: a queue held in a fixed-size array lost its contents on ``push_back`` under Verilator
5.046, so the mesh stop model lost the slice's forward credits and the slice ran on one. With the
credits kept in an array keyed by channel, and lines capped at four holders so that coarse
invalidation to 64 agents no longer swamps the one-forward-a-cycle port, the run measured 2.56.

Probing the accept stage then showed the way port refused in 25% of cycles: the ways were read for
every waiting request, even one the table could not take, so the update buffer stayed full. With
the read enable gated by table room and the same-set hold, way-port stalls fell to 3% and the run
measured 2.535. The last run reads::

    window: 1900 requests accepted over 4832 cycles, 1897 lines over 4834 cycles
    FIGURE cycles_per_request 2.535
    FIGURE cycles_per_line 2.536

.. list-table:: Accept stage, share of cycles in the workload window
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - accepted
     - 39.0%
     - 39.4%
   * - table full (24 ordinary entries)
     - 33.2%
     - 55.4%
   * - way port (update buffer full)
     - 25.0%
     - 2.7%
   * - room downstream
     - 1.9%
     - 1.8%

The workload moves about one line a request, and the line buffer's write port, one beat a cycle,
reaches exactly two cycles a line at 100% use. A request stays about 71 cycles in the slice, and
a 48-entry table measured the same 2.54, so table depth is not the limit. The run stays in the
bench as a listed miss (signoff/pending). What is open: where the time of a request goes between
its fill's arrival and its retirement, and a workload mix with under one line a request for the
request-rate figure.

B2: the sustained rates
-----------------------

Run B2 is ``signoff run signoff/dir_slice.toml --only lock,design,bench,goals`` on commit ba5fb5b,
whose RTL and testbench are those of a48c438. All ten runs pass, and so do both throughput goals::

    PASS  bench        14 of 14 items passed, 16 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_request=1.935 bench_cycles_per_line=1.935 bench_cycles=5734 bench_request_latency_cycles=5 bench_fill_latency_cycles=3

The workload run reads::

    per request: fills 0.73, lines written 0.27, directory reads 0.11, directory writes 0.11
    line buffer writes 2.00, read beats 1.57, write beats 0.65, commands 1.23 (each at most 2)
    mean time from arrival to answer: 41.0 cycles over 1863 requests
    window: 1899 requests accepted over 3672 cycles, 1899 lines over 3672 cycles

Commit 81aa19b measured 2.513 cycles a request. To see where the time went we added waiting
counters to a copy of the testbench, which is not kept, and ran the workload with seed 1. They
showed three causes.

- Every fill beat was written into the line buffer, even one that bypassed to F2 and was never
  read back. A writeback or downgrade beat that waited for the write port dropped ``mem_rd_ready``,
  so the memory read channel was stalled in 37.7% of cycles and each fill waited about 32 cycles.
  The reading of B1, that the write port limits the line rate at full use, was therefore wrong.
  The port was full of writes that nothing read.
- The scheduler issued one pass every other cycle, and an entry waited about 13.7 cycles for its
  pass.
- The ways were read for candidates that the accept stage then refused for lack of room
  downstream. Those reads took the port from update-buffer drains.

The fixes, in the order applied:

- Only a fill beat that cannot bypass is written, and ``mem_rd_ready`` falls only while an ingress
  beat is refused.
- The scheduler holds its payload word in a stage register while the pass register is full and
  issues the next read as the stage moves on, so one pass a cycle can reach the protocol stage.
- The way read enable includes the room-downstream term. Like the other terms it does not depend
  on the CAM match, so the macro enable stays off the accept path.

.. list-table:: Workload run, seed 1, after each fix
   :header-rows: 1

   * - Step
     - Cycles a request
     - Cycles a line
     - Arrival to answer (cycles)
   * - commit 81aa19b
     - 2.513
     - 2.515
     - 69.7
   * - only staged fill beats written
     - 2.130
     - 2.133
     - 52.2
   * - and one pass a cycle
     - 2.017
     - 2.022
     - 40.6
   * - and way read gated by room (commit a48c438)
     - 1.935
     - 1.935
     - 41.0

Seeds 2 to 10 of the workload measured 1.912 to 1.943 cycles a request. We estimated timing on the
synthesized netlists of both commits with OpenSTA at SS and no wire parasitics. The worst ``clk``
endpoint is the same register in both::

    81aa19b  ingress/wb_count[2]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L) 1206.44 1210.51   -4.07 (VIOLATED)
    a48c438  ingress/wb_count[2]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L) 1206.44 1099.80  106.64 (MET)

.. list-table:: Synthesis estimates, no wires
   :header-rows: 1

   * - Commit
     - Worst ``clk`` slack (ps)
     - Cells
     - Area (um2)
   * - 81aa19b
     - -4.1
     - 76,309
     - 17,003
   * - a48c438
     - +106.6
     - 77,381
     - 17,114

What is open or unchecked:

- The way port is close to fully used. A join still spends a way read whenever the update buffer
  is not full. Gating that read off measured 1.867 cycles a request, but it puts the CAM match on
  the way macros' address and enable, so we left it out for timing.
- The margin of 3.5% on the request rate is measured with one workload mix only.
- The bench is built without ``--assert``, so the RTL assertions in ``directory_cache`` and the
  link-queue assertion in ``pending_table`` are not evaluated by these runs.
- The line ``line buffer writes 2.00`` is the worst-case sum 2f + 2w of the specification, which
  counts every fill as written. The write port's real use, with bypassed fills left out, is not
  printed by the committed testbench.
- The figures of the table above come from the counters in the copy of the testbench and cannot be
  repeated from the repository. The sign-off figures can.
- The timing figures are from synthesis only. In T1 the global route added about 55 ps to the worst
  path.

B3: the overload run, R17 and R18
---------------------------------

Commit 2101a2e added the models and overload runs. With ``signoff run signoff/dir_slice.toml
--only lock,design,bench,goals`` on that commit, the overload run failed in three places::

    ERROR cycle 921: ERROR_COUNT after unexpected messages on all channels at once: register 4 reads 01c3, expected 0258
    ERROR cycle 37301: read behind eight writebacks of its line: traffic did not drain within 3000 cycles
    ERROR cycle 43006: writeback data ahead of headers with the table full: traffic did not drain within 3000 cycles
    BENCH FAIL: 3 errors in overload

The first is R18. Of 600 unexpected messages sent on the three input channels at once, 451 were
counted. ``mesh_ingress`` passed on one report a cycle, and a channel that reported again before it
was served overwrote its waiting report. ``pending_table`` queued its reports in four entries and
dropped any that found the queue full. Each reporter now sends the number of unexpected messages
that it found in the cycle, with one of them for ``ERROR_LOG``, and ``ring_registers`` adds both
counts.

The second is R17. The hang left eight writebacks of one line that had not started and one read
waiting for its forward to be answered::

    open: WRITEBACK of line 00000008 by agent 27 (txn 28) arrival 34601 started 0 outcome 0 ...
    open: RD_SHARED of line 00000008 by agent 28 (txn 28) arrival 34303 started 1 outcome 3 ... fwd 1/0 ...
    9 open requests, queues: request 0 response 0 data 1, replies 0, forwards 0, writes 0/0, memory idle 1, credits 8 8 0

The data of the eight writebacks held every ingress line, and the last owner's ``DG_DATA`` waited in
the mesh for a data credit. The writebacks had entered the table but were queued behind the read,
so none of them freed its line. A writeback queued behind a read that waits for downgrade data is
always stale, so the table now releases its ingress line and data credit at once, and the
writeback is answered later in its place with ``WB_ACK`` and no memory write. The third failure is
R16, which stays open.

Run B3 is the same command on commit 7f5228b, which holds both fixes. Eleven of the twelve runs
pass, and the overload run fails on R16 only::

    OPEN  bench        15 of 16 items passed, 14 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_request=1.935 bench_cycles_per_line=1.935 bench_cycles=5734 bench_request_latency_cycles=5 bench_fill_latency_cycles=3

    ERROR cycle 39841: writeback data ahead of headers with the table full: traffic did not drain within 3000 cycles
    BENCH FAIL: 1 errors in overload

.. list-table:: Overload run and sign-off figures, before and after the fixes
   :header-rows: 1

   * - Item
     - Commit 2101a2e
     - Commit 7f5228b (B3)
   * - errors in the overload run
     - 3
     - 1 (R16)
   * - ``ERROR_COUNT`` after 600 unexpected messages
     - 451 (0x01C3)
     - 600
   * - read behind eight writebacks of its line
     - hangs
     - drains
   * - stale writebacks in the run's closing statistics
     - 0
     - 8
   * - writeback data ahead of headers with the table full (R16)
     - hangs
     - hangs
   * - workload, cycles a request and a line
     - 1.935, 1.935
     - 1.935, 1.935
   * - request and fill latency (cycles)
     - 5, 3
     - 5, 3

What is open or unchecked:

- R16 still hangs the slice. Coverage and mutants were not run in B3, and they are not judged
  while the overload run fails (signoff/pending).
- ``ERROR_LOG`` is not checked when several unexpected messages are found in one cycle.
- No run is known to release a writeback that was queued before the read's pass registered its
  wait for downgrade data. Every directed case sends the writeback header after that pass.
- B3 gives no timing figure for the fixes. Neither check is on the accept decision, and the line
  compare after a read's pass runs from registers to registers.

B4: R16, downgrade data behind writeback data
---------------------------------------------

The overload run of B3 still hung on R16 with the table full:

.. code-block:: text

    ERROR cycle 39841: writeback data ahead of headers with the table full: traffic did not drain within 3000 cycles

Reads of owned lines held every ordinary table entry and, behind them in the request FIFO, every
request credit. Writeback data of other owners arrived ahead of its headers and took all 8 data
credits. The owners' downgrade data then had no credit, so no read finished, no request credit came
back and the writeback headers could not enter. Credits are untyped per class and the ports are
fixed, so the slice cannot keep a credit for one kind of data message.

The fix follows the plan's rule for memory reads, which reserve a line before they are issued. The
ingress lines grow from 8 to 16 (fill lines from 56 to 48), and the data credit pool is 8 plus the
number of table entries waiting for downgrade data, up to 8 more. The count comes from the entries'
wait flags through a register, off the accept stage. The mesh stop is never given more than 8
credits at once, since the interface allows it no more, so the extra credits reach it only as the
lines free. The residual case stays open in the review table: more writebacks with data ahead of
blocked headers than the slice has data lines left for them.

The sign-off draw of mutants on this RTL left 25 of 30 caught, one short of 85%. Two survivors had
real gaps in the tests, and the credits run gained two cases for them: twelve writebacks with their
data ahead of the headers while eight forwards wait for downgrade data, and a full table with three
writebacks left waiting for an entry. The two remaining survivors are equivalent at the ports
(doc/verification.rst).

.. list-table:: Function checks before and after (``make bench``)
   :header-rows: 1

   * - Item
     - Commit 7f5228b (B3)
     - Commit 840adf4 (B4)
   * - bench runs passing
     - 11 of 12 (overload fails on R16)
     - 12 of 12
   * - workload, cycles a request and a line
     - 1.935, 1.935
     - 1.935, 1.932
   * - request and fill latency (cycles)
     - 5, 3
     - 5, 3
   * - coverage, lines and branches
     - not judged
     - 100%, 100% (1,425 and 557 points)
   * - mutants, all and control
     - not judged
     - 28 of 30, 20 of 20
   * - synthesized cells (with the flow of 5c5e254)
     - 81,568
     - 83,858

What is open or unchecked:

- The residual R16 case is in no run, and fixing it needs a rule that writeback data follows its
  header, or typed credits.
- The accept decision now loads 16 held writeback slots instead of 8. Its timing is judged in run R2.
