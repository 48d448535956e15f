B1: testbench on the full RTL
=============================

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
