Verification of the home directory slice
=========================================

The slice is verified by one self-checking testbench, ``dir_slice_tb``, written from
*Interface of the home directory slice* without reference to the RTL's internals. It drives every
port of ``dir_slice`` through models of the parts of the chip around it, and a reference model of
the home inside the testbench predicts every message, memory command and directory word. The
same protocol is kept in ``model/dir_ref.py``, a transaction-level model in Python that also
writes the reference steps that one run plays.

Testbench
---------

The testbench is built by Verilator (``--binary --timing``, timescale 1ns/1ps) and runs from the
repository root, once for each run below. ``clk`` runs at the period given by ``+period_ns``
(1.25 ns) and ``ring_clk`` at 10 ns with a start offset drawn from the seed, so the two clocks are
asynchronous. Inputs are driven on the falling edge of their clock and outputs are sampled on the
rising edge. ``scan_en`` and ``scan_in`` are held at 0. A run ends with ``BENCH PASS`` only when no
check has failed, and it prints ``FIGURE cycles N``. ``+trace`` prints every message at the ports.

The checking code is a class, but the clocks, the resets and every input of the slice are written
by module processes. Verilator does not re-evaluate continuous logic whose input is written from
class code, which is harmless on the RTL, where every input is registered, but breaks a netlist.
With the inputs written from the class, the RTL as Yosys reads it took every request header one
cycle late, and all ten runs of that time failed there.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dir_slice_tb.sv``
     - top module, the mesh stop, the caching agents, the reference model, the scoreboards and the runs
   * - ``tb/memory_model.sv``
     - the memory controller
   * - ``tb/ring_master.sv``
     - the ring master
   * - ``tb/dir_slice_tb_pkg.sv``
     - opcodes, header fields and the line data pattern
   * - ``tests/cases/protocol_steps.hex``
     - reference steps written by ``python3 model/dir_ref.py --vectors tests/cases/protocol_steps.hex``

The models work as follows.

- The mesh stop counts the credits that the slice returns for its three input channels and sends
  a message only with a credit. It gives the slice 4 or 15 credits on each output channel, returns
  them after a random delay, and can withhold them. Fields that a message does not use, bits 127
  to 78 and PA[9:6] are driven with random values, and so are the inputs when valid is low.
- Up to 256 caching agents keep a state per line and follow the agent rules of the interface. An
  ``INV`` is answered at once. An ``INV`` that meets an outstanding ``RD_SHARED`` makes the agent use
  the coming fill once and not keep the line, as the message model does. ``FWD_SHARED`` and
  ``FWD_OWN`` wait until the agent's own request has been answered. Forwards to one agent are
  delivered in order per line, and every other message after a random delay. An owner that is
  evicting answers forwards from its writeback buffer. The mesh can hold the replies to one agent,
  and an agent can hold its answers.
- A writeback sends its header alone. Its agent sends ``WB_DATA`` only when it takes the slice's
  ``WB_GO``, after the data delay that the run chose, with the ``home`` of the ``WB_GO`` and the
  ``src`` and ``txn`` of the ``WRITEBACK``. A writeback acknowledged without a go sends no data. This
  rule is kept in one place, ``order_writeback`` and ``writeback_go`` in ``tb/dir_slice_tb.sv``.
- The memory controller accepts commands into a queue with random ``mem_cmd_ready`` and
  ``mem_wr_ready``, gives each command a random latency, and returns reads of different tags in
  random order. Line commands to one address and directory commands to one address take effect in
  order. Line data starts at a fixed pattern and is kept through ``rst_n``. Every ``rst_n`` starts the
  controller's own initialization, which clears every directory word to zero and discards everything
  in flight. ``mem_cmd_ready``, ``mem_wr_ready`` and ``mem_rd_valid`` stay low for a set time after
  ``rst_n`` rises. This is 40 cycles in most runs and 20 to 420 cycles in the reset runs, so that
  it ends before the sweep in some resets and later in others.
- The ring master has one packet on the ring at a time on ``ring_clk`` and sends the next only
  after the previous one has come back, one idle cycle later by default.

Every line value is a version number expanded into 64 bytes that also carry the line address, so
that any fill, write or downgrade names exactly the value that it holds.

Checks
------

The reference model takes the requests of one line in the order that the slice must serve them.
Requests other than writebacks are taken in their arrival order at the west edge. A writeback has
its own queue ahead of the request FIFO, so it may be served at any point after its header has
arrived. The model decides which request the slice has served from the first output that names it
(for a writeback, its ``WB_GO`` or its ``WB_ACK``), so each output is compared with exactly one
expected message.

- **Messages.** Every forward, invalidation, grant, acknowledgement and fill must be expected by the
  reference model, and every expected one must come exactly once. Headers are compared field by
  field: ``opcode``, ``src`` (the requester), ``dst``, ``txn``, ``revision``, ``home`` and PA[41:6],
  with PA[9:6] from ``SLICE_ID`` as below and bits 127 to 78 zero. A grant comes only after every
  ``INV_ACK`` has been delivered, and a line read for ownership likewise.
- **Writebacks.** A current writeback gets exactly one ``WB_GO`` (``dst`` and ``src`` the writing
  agent, its ``txn``, revision 0 and the table entry in ``home``), then ``WB_ACK`` only after both
  beats of its data have been taken. A stale writeback gets ``WB_ACK`` alone. No forward reaches an
  agent between the ``WB_GO`` and the ``WB_ACK`` of its writeback.
- **Order of service.** The next request of a line is served only after the previous one has
  received what it waits for (its fill, its acknowledgements, its downgrade data or its writeback
  data).
- **Data.** Every fill and every owner's answer must hold the value of the last store. Every line
  write must hold the data of the writeback or downgrade that caused it, and comes after that data
  has been taken. A stale writeback must not be written.
- **Slice number.** The testbench watches ``ring_in`` for writes of ``SLICE_ID`` at hop count 0. From
  the ``ring_clk`` edge that samples flit 1 of such a write until one ``ring_clk`` cycle and 6 ``clk``
  cycles later, a header may carry the old or the new value in PA[9:6], and after that only the new
  one. The interface gives the write one ``ring_clk`` cycle and 4 ``clk`` cycles to reach the core,
  and a header is loaded one edge after that and sampled one edge later. A second write in that time
  extends it by as much again. A ring reset in that time leaves either value, and the first header
  after it decides. Both beats of a fill must carry one header, and each beat must hold the data of
  the line that its header names.
- **Single owner.** An agent in M is the only holder of its line, checked at every change of an
  agent's copy.
- **Directory cache.** A directory read is allowed only for a line that is not cached, and at most
  eight lines of a set may be cached. A directory write is allowed only for a cached line whose
  last request has finished, and its word must equal the reference entry: tag, state, format,
  sharers and revision. A request may be served only while its line is cached.
- **Table entries.** All forwards of one request carry the same ``home``, and two requests that
  wait for answers or writeback data never share one.
- **Credits.** The mesh stop never holds more than 8 credits of an input class, the slice sends an
  output message only with a credit, and it returns all 8 credits of each class when idle.
- **Memory port.** ``mem_cmd_spare`` is 0 in every cycle. A read tag is not reused before its last
  beat has returned. A command or a write beat waiting for ready is held unchanged. ``mem_wr_last``
  marks the second beat of a line and the only beat of a directory word.
- **Resets.** From the 8th edge after ``rst_n`` falls until the sweep has ended, no valid, no ready
  and no credit is driven. The first credit comes 255 to 268 edges after ``rst_n`` rises, and the
  first 8 credits of each class come one a cycle. ``ring_out_valid`` is low from the 4th edge of a
  ring reset.
- **Ring.** Every packet except a held read comes back after exactly one node delay: a flit that
  the node takes at edge N is in its output register at edge N + 1. A read or write at hop 0 comes
  back as a response (command 3, hop 0, the same address), whose flit 1 is the register's value for a
  read and the written data for a write. Other reads and writes pass with the hop count less one, and
  commands 0 and 3 pass unchanged. A held read (``STATUS``, ``ERROR_COUNT``, ``ERROR_LOG`` or
  ``REQUEST_COUNT`` at hop 0) drives flit 0 of its response at most 5 ``ring_clk`` cycles after its own
  flit 0 was sampled, or 6 when it arrives less than 3 cycles after the previous held response left.
  Nothing else leaves the node while it waits, and flit 1 follows on the next cycle.
  ``ring_out_data`` is 0 whenever ``ring_out_valid`` is low.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the interface leaves a choice, the testbench takes the reading below.

- Fields that a message does not use are zero on outputs. ``home`` is used only on forwards and
  ``WB_GO``, and ``revision`` only on forwards, grants and ``FILL_OWN``, so both are zero on
  ``FILL_SHARED``.
  ``WB_ACK`` and ``EVICT_ACK`` may carry 0, the request's revision or the entry's revision.
- An ``INV`` may carry the entry's revision or the new one.
- The acceptance order of requests other than writebacks is their arrival order.
- ``STATUS`` bit 1 is set while the table cannot take a request.
- The beats of two data messages are not interleaved, on inputs or outputs.
- ``SLICE_ID`` is kept through a core reset, which touches only ``STATUS``, ``ERROR_LOG`` and the
  counters.
- Messages with a bad opcode on the request channel are not counted in ``REQUEST_COUNT``, so that
  count is checked only before such messages are sent. Unexpected data counts once per message.
- The response to a write carries flit 1 of the write as it was sent, also for a read-only or unused
  address and for the bits of ``SLICE_ID`` that read as 0.
- A held response has left when the edge that drives its flit 1 has passed, so the extra cycle is
  allowed when the read's flit 0 is sampled at most 2 edges later.
- A held read that meets a core reset is timed from the first ``ring_clk`` edge that samples
  ``rst_n`` high, with the same 5 cycles. Its value is checked only for bits 15 to 3 of ``STATUS``
  being zero, since the value before the reset is not known.

Runs
----

Every run uses a fixed seed. Sign-off adds ``+period_ns=1.25`` to each. A bench may have at most
twelve runs, so the latency cases are played at the start of the burst run, the ingress test
follows the credits test in one run, from a new power-up, and ``fill_header`` is played after
``wb_order`` in the run ``+test=wb_order,fill_header +seed=13,14``. A list of seeds gives each test
of a list its own seed. The offset of ``ring_clk`` is drawn from the first seed, so ``fill_header``
alone with seed 14 does not repeat the same cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload +seed=1``
     - Sustained traffic from 64 agents over 16 sets of 9 lines, about 12% directory misses and a
       quarter of requests joining a busy line, with requests chosen so that nearly every one moves a
       line. A line that has four holders, counting the requests in flight for it, takes no further
       reads until a read for ownership clears it, so invalidations stay in the pointer format. Without
       this limit lines collect tens of sharers, and the invalidations alone need more than three
       forward cycles a request. After
       700 requests, a window of 1,900 requests gives ``FIGURE cycles_per_request`` (from the request
       credits, one per accepted request) and ``FIGURE cycles_per_line`` (from the last beats of fills
       on ``mesh_out_dat`` and of line writes on ``mem_wr``), each the last event less the first,
       divided by the count less one. The run fails above 2.0. It prints the four sums of the memory
       side for the window's mix and the mean time from a request's arrival to its answer, which
       bounds the table residence from above. It also gives the activity for power.
   * - ``+test=burst +seed=3``
     - First the latency cases, with requests alone and memory always ready:
       ``FIGURE request_latency_cycles`` from the edge that takes the request to the edge that loads
       ``mem_cmd_valid`` (misses into free and used ways, hits that read memory), and
       ``FIGURE fill_latency_cycles`` from the edge that takes a ``mem_rd`` beat to the edge that loads
       it on ``mesh_out_dat``. The worst of each must be at most 6 and 4. Then 24 hits queued at once,
       same-line requests back to back, different lines of one set back to back (free ways, then a miss
       followed at once by requests for every cached line of the set), and a join arriving at every
       offset from its head's retirement for clean evict, grant and fill heads. Last, 64 rounds of
       buffered directory words and 16 staged fills at the line rate (Cases for the update buffer and
       the stage queue, below).
   * - ``+test=fanout +seed=4``
     - The 146 reference steps, pointer fan-out, all 256 agents sharing one line and an upgrade
       that finds the coarse vector (255 invalidations and a fill), a clean evict of a coarse entry,
       an upgrade from an agent that lost its copy, a clean evict from each pointer slot with the other
       sharers one bit away from the leaving agent, interventions, and mixed traffic from 256 agents on
       six lines.
   * - ``+test=races +seed=5``
     - Writebacks and clean evicts racing reads and reads for ownership, two sharers upgrading
       together, a revision wrap over 40 grants, an owner's writeback after its entry was evicted
       followed by the eviction of the I entry and a read, writeback heads with a join at every
       offset from 0 to 23 cycles (the mesh and the agents answer at once, so the offsets run from
       before the writeback data to after the head's retirement), and every request type on four
       lines.
   * - ``+test=misses +seed=6``
     - Requests for every cached line of a set right behind a miss that replaces one of them, with
       the victim's directory write held in the command queue, the evicted-owner case, and random
       traffic over 4 sets of 20 lines with memory latency from 1 to 60 cycles and back-pressure.
   * - ``+test=credits,ingress +seed=7``
     - Output credits limited to 4, eight writebacks with their headers in reverse order and their
       data sent as soon as ``WB_GO`` arrives, eight whose data follows ``WB_GO`` by 40 to 75 cycles,
       twelve writebacks 20 cycles apart while eight reads wait for held downgrade data, so that
       entries waiting for ``WB_DATA`` and for ``DG_DATA`` share the grown data pool, a stream of 40
       writebacks with ``mem_wr_ready`` high in 15% of cycles, so that the data pool stays full
       and lines are freed and taken again out of their first order (the run prints how many data
       messages were taken and not yet written, 16 with seed 7), ten writebacks with ``mem_wr_ready``
       low until all ten data messages are in and the second beat of the tenth held 60 cycles, so
       that lines are freed while another is half written, a table full
       of reads of owned lines whose owners hold their answers while other owners write back
       (``STATUS`` bit 1 is read), every table entry in use up to entry 30 (reads of owned lines,
       seven writebacks queued behind them and reads for ownership waiting for held
       acknowledgements), every table entry in use by 24 reads of owned lines and 8 of their owners'
       writebacks, with three more writebacks waiting for an entry (``STATUS`` bit 1 is read), fills
       held by the data credit, then data credits one every 5 to 9 cycles while reads keep arriving,
       so that staged fills leave as others are staged, and traffic with each credit class, the
       memory ports and the inputs throttled in turn.
   * - ``ingress``, the second test of ``+test=credits,ingress +seed=7``
     - One credit on ``mesh_out_dat``, given back 1 to 2 cycles after each fill, so that nearly every
       fill is staged in the line buffer. Memory latency is 1 to 8 cycles, and agents answer
       ``FWD_SHARED`` with ``DG_DATA`` and ``WB_GO`` with ``WB_DATA`` within 1 to 2 cycles. Each of
       eight rounds sets up 12 owned and 8 shared lines. Then eight reads of the shared lines and
       twelve requests that bring data (six owners' writebacks and reads of the other six owned
       lines) arrive two cycles apart, the first read 4 to 18 cycles ahead of the first data request.
       The data then comes back to back while the reads' fills return from memory and take the line
       buffer's write port. Every request must be answered and every line written with its own data
       within 3,000 cycles of each round. A round that does not drain is reported, the slice is
       reset, and the run goes on. The run prints how many rounds did not drain, 0 with seed 7.
   * - ``+test=reset_core +seed=8``
     - Power-up with ``rst_n`` at its minimum of 64 cycles and a request sent in the first credited
       cycle, while the memory controller is still initializing. Then twice ``rst_n`` alone in
       mid-traffic at 64 cycles, at a random point and phase, with ring reads of ``ID`` and held reads
       of ``STATUS`` running, and the controller's initialization ending once before and once after the
       sweep. The mesh and memory models are reset with the slice. Before each reset an owned and a
       shared line are evicted, so that DRAM holds their words. In the first credited cycle after the
       reset the old owner reads its line for ownership, and a new agent then reads the shared line.
       Both must be served as uncached. The traffic after the reset uses the lines of before.
       ``REQUEST_COUNT`` and ``SLICE_ID`` are read after each reset. Last, ``rst_n`` falls six times
       while twelve reads of one line join a head that waits on a held owner, at offsets of 0 to 5
       cycles from the arrival of the third join, and the same agents, the owner and four more read
       the line again after each reset.
   * - ``+test=reset_ring +seed=9``
     - ``ring_rst_n`` alone for 8 ring cycles three times in mid-traffic, cutting a ring packet, with
       the core traffic checked throughout. A ring reset at each half cycle from the start of a
       ``SLICE_ID`` write, after which the headers must carry the old or the new value, never another.
       Both resets together in mid-traffic.
   * - ``+test=registers +seed=10``
     - ``ID``, read-only and unused addresses, ``SCRATCH``, ``SLICE_ID`` in the headers, write responses,
       hop counts and pass-through of reads and writes (a ``STATUS`` read at hop 1 is not held),
       ``STATUS``, ``REQUEST_COUNT``, and ``ERROR_COUNT`` and ``ERROR_LOG`` for each kind of unexpected
       message on each channel, including a read, a read for ownership and an upgrade from the line's
       owner. While a read waits for ``DG_DATA`` and a writeback for ``WB_DATA``, both held by their
       agents, ``WB_DATA`` for the read's entry and for an idle entry and ``DG_DATA`` for the
       writeback's entry must each be counted and logged, and both requests must then finish. An
       ``INV_ACK`` and a ``FWD_ACK`` for each of the 64 ``home`` values are sent before any table
       entry has been used, and all 128 must be counted. The four held registers are read with
       the master turning round 0 to 3 idle cycles after the previous response. A write clears
       ``ERROR_COUNT``.
   * - ``+test=models +seed=11``
     - The cases from the model counterexamples, in the table below.
   * - ``+test=overload +seed=12``
     - 600 unexpected messages on the three input channels at once, of which every one must be
       counted. ``ERROR_COUNT`` saturation at 0xFFFF after 65,600 unexpected messages from two
       reporters at one a cycle each, then a write that clears it. Eight former owners' writebacks
       of one line behind a read that needs downgrade data, all stale. R16 with the table full: 32
       reads of owned lines whose owners hold their answers fill the table and the request FIFO,
       and 8 other owners write back, so their headers wait for request credits. After a hang the
       case is reported and the slice is reset, so the run goes on.
   * - ``+test=wb_order +seed=13``
     - Nine cases of R16 under the writeback rule. With no downgrade pending, the first
       writeback's header reaches the head of the writeback queue and its ``WB_GO`` is held in the
       mesh (9 and 16 writebacks) or its data comes 40 cycles after the go (9). While the head's go
       is held, every other writeback must be acknowledged. Then 8 + k writebacks (k = 1, 4 and
       8) enter the table and their ``WB_GO`` messages are held in the mesh, reads of k owned lines
       wait for downgrade data that their owners hold, joined reads of the same lines fill the other
       24 - 2k ordinary entries, and 8 more reads hold every request credit (``STATUS`` bit 1 is
       read). The owners are released first, and every read must be answered while the goes are
       held. Last, 3 and 8 former owners of one line write back in turn, each writeback answering
       the next owner's ``FWD_OWN`` from its buffer, with the headers held in the mesh until the last
       owner has written back and then sent in order or reversed. Only the last owner's writeback
       may get ``WB_GO``. Each case prints what it waited for, and fails when that has not finished
       within the bound below. After a hang the slice is reset, so the run goes on.
   * - ``+test=fill_header +seed=14``
     - ``SLICE_ID`` writes while fills stream. From ``SLICE_ID`` = 0, 2,560 reads of new lines, one
       every 1 to 4 cycles, miss in the directory cache and keep ``mesh_out_dat`` busy, with data
       credits returned within 1 to 3 cycles. Meanwhile the ring writes ``SLICE_ID`` = 10 and then
       other values, one write every 150 to 300 cycles (29 to 32 writes). A line leaves in two beats,
       so about half of the writes reach the core between the beats of a fill, whose header must not
       change. The run prints how many writes had fills of both values in their time (19 of 31 in
       base) and fails when fewer than a third had. Last, ``SLICE_ID`` is read back and one more fill
       must carry the last value written.

Every run ends by waiting until all traffic has drained, then reads ``STATUS`` (0x0001) and, except
in the registers and overload runs, ``REQUEST_COUNT``.

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

The cases of *Protocol and pipeline models*, section Testbench cases from the counterexamples, are
in the models run. Each case also passes through the scoreboards above.

.. list-table::
   :header-rows: 1

   * - Case
     - What the run does
   * - ``inv_before_read_fill``
     - Four rounds with reply delays of 0 to 6 cycles. The reader's fill is held in the mesh while the
       RD_OWN is served. The RD_OWN must complete while that fill is still held, the held fill must
       carry the version from before the RD_OWN, and the reader must end in I.
   * - ``inv_to_agent_with_queued_read``
     - Four rounds. The former owner's writeback must be served as stale, the next RD_OWN must send it
       an ``INV``, and its own read must be served after that RD_OWN has finished.
   * - ``victim_reservation_two_cycles_behind``
     - Five, six or seven heads of one set, each with a join behind it, wait on directory words with
       100 to 140 cycles of memory latency, in a set of free ways and in a full set. Two misses then
       arrive two cycles apart. A miss that would make more than seven heads must not read its
       directory word before a head has finished, and a miss below that limit must not wait for one.
   * - ``same_set_back_to_back_all_ways_held``
     - As above, with the two misses on consecutive cycles.
   * - ``link_queue_entry_reuse``
     - Three joins behind waiting heads fill the link queue, a quick head takes a join, heads of
       other sets keep a request accepted in every cycle, and a second line gets a quick head and four
       joins. The number of other heads is swept from 0 to 8, so that the second line's head takes the
       first head's freed entry while its link is queued.
   * - ``join_at_head_retirement``
     - One line, 16 agents, requests spaced 1 to 14 cycles apart, three rounds at each spacing, with
       clean evicts, reads and, on a second line, reads for ownership, upgrades and writebacks.

Cases for the update buffer and the stage queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant draws of the present RTL left faults in the directory cache's bypass of its
update buffer and, on ``spec``, in the order of the stage queue's reads, which no run reached. The
burst run ends with two cases for them, and the reset_core run with a third for a reset survivor.

- **Buffered directory words.** Seven reads of owned lines of set 171 wait on owners that hold
  their answers, so seven ways of the set are held. A read of an eighth line of the set then finds
  one open way and stays at the head of the request FIFO, where it takes the way port in every
  cycle, so the update buffer drains only when it is full. Behind it, a chain of three or four reads
  for ownership of one line of set 170 is released and writes its last two or three words of one
  way into the buffer. The last owner's writeback passes the blocked read and is looked up against
  those words, and it must get ``WB_GO``. A wrong pick gives it an older owner, so that it is stale,
  or no word, so that it misses and reads the directory word of a cached line. Each of the eight
  ways gets eight rounds, four with chains of three and four with chains of four. A round moves the
  buffer's slots by its number of updates, and since the two lengths differ by one update, one of
  them moves the youngest word through all four slots when the other updates of a round are as many
  in every round.
- **Staged fills at the line rate.** With the west data credits withheld, 16 reads that hit shared
  lines of 16 sets have their fills staged in the line buffer. The credits then return, and the
  fills must leave at no more than 2.0 cycles a line, counted from their last beats as in the
  workload run. Every configuration gives 2.000, and so do seeds 1 to 20 of the burst run in base
  at both periods and in ``spec``.
- **Core reset behind joins.** ``rst_n`` falls while twelve reads join one line's head, which waits
  on a held owner, at six offsets from the arrival of the third join. In a copy of the RTL with a
  print of the table's link queue, three or four links are queued at the first reset edge in each
  of the six resets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants caught, before
     - With the new cases
     - Survivors left
   * - base, 800 MHz (``signoff/dir_slice.toml``)
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 16 and 23 (held unreachable, below), control 108
   * - base, 850 MHz (``signoff/dir_slice_850.toml``)
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - the same
   * - ``spec`` (``signoff/dir_slice_spec.toml``)
     - 26 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - 5 and 18 (held unreachable)

The counts with the new cases are those of run R18's sign-offs (runs/r18_release_signoff.rst),
which the same draws with ``signoff run signoff/NAME.toml --only mutants -j 3`` on commit c8d0cac
gave first; the counts before are run R17's. In base, the burst run catches mutants 21 and 26 and control mutant 99, and in
``spec`` mutants 23 and 28 and control mutants 91 and 102. Each new check was also seen to fail on
a copy of the RTL with the fault made by hand, and to pass on the RTL:

.. list-table::
   :header-rows: 1

   * - Fault in a copy of the RTL
     - First failure, burst run, seed 3
   * - bit 0 of the youngest words' tag match dropped in every way (as mutant 21)
     - cycle 9,291, a directory read of a cached line of set 170 for the writeback
   * - bit 3 of the newer-than flags read inverted (as mutant 26)
     - cycle 8,960, the same
   * - slot 0 marked newest at every update (our reading of control mutant 99)
     - cycle 7,354, the same
   * - the oldest buffered word of a way taken (the copy of review finding V5)
     - cycle 7,353, ``WB_ACK`` without ``WB_GO``, the writeback served as stale
   * - ``spec``, the read after a staged first beat taken from the next staged line (as control
       mutant 91)
     - cycle 27,376, the staged fills leave at 3.000 cycles a line

Control mutant 108 leaves the link queue of ``pending_table`` out of the core reset, and no legal
input can show it. ``sweep_done`` falls at the first reset edge, so no request is accepted during
the reset, and the queue drains one link a cycle. The table's write register is held in reset, so
these drains write nothing. A reset of 64 cycles therefore leaves the queue empty, with only its
head pointer changed, and every access takes the pointer as an offset. The copy of the RTL with the
mutant made by hand passes the reset_core run, with three or four links queued at each of the six
resets and none at the release. Only a core reset that lasts fewer than five edges after its
synchronizer, which the interface forbids, could tell the two apart. Seeds 1 to 20 of the reset_core
run pass in base and in ``spec``.

Design review findings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Runs
   * - R1, evicted I entry dropped
     - races, misses
   * - R2, lookup one cycle behind
     - burst
   * - R3, writeback command ahead of its data
     - credits
   * - R4, join at its head's retirement
     - burst (clean evict, grant and fill heads), races (writeback heads)
   * - R5, two way accesses a request
     - workload
   * - R6, writebacks behind a full table
     - credits
   * - R7, first access after reset
     - reset_core
   * - R8, core reset alone
     - reset_core, reset_ring
   * - R12, hit on a reserved victim way
     - misses, burst
   * - R13, upgrade on the coarse vector
     - fanout
   * - R14, memory command order
     - misses
   * - R15, directory words after reset
     - reset_core
   * - R16, writeback data ahead of its header
     - wb_order, overload (table full), registers (unexpected writeback data)
   * - R17, stale writebacks holding every ingress line behind a read
     - overload
   * - R18, unexpected messages lost in one cycle
     - overload

Since the writeback rule of R16 no agent can send writeback data ahead of its header. The wb_order
run holds the cases of R16 in their new form, writebacks whose go or data is late while others
must finish, and downgrade data that must pass while every ``WB_GO`` is held. Its chain of former
owners is the message model's counterexample against sending ``WB_GO`` when the header enters the
table.

Drain bound of the wb_order run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each wait of the wb_order run must end within 64 (c + 2) + 2 r cycles. Here c is the longest chain
of requests to one line that must be served one after another, and r is the number of requests
waited for. The terms are:

- 64 cycles a chain link, twice what one request of these cases takes when served alone: 6 cycles
  to its memory command, up to 20 of memory latency and the fill's 4, or for a read of an owned line
  the forward, its delivery and the owner's answer (up to 6 each) and the two beats of downgrade
  data, or for a writeback the ``WB_GO``, its delivery, the data and the memory write.
- Two more links for the pipeline ahead of the first request and the credits returned after the
  last.
- 2 cycles for every request, the sustained request rate.

A wait that follows a hold starts at its release. When the head's go is held, the whole case is
allowed the two bounds added, counted from the first writeback. The measured column is seed 13.

.. list-table::
   :header-rows: 1

   * - Case
     - Wait, from
     - c
     - r
     - Bound (cycles)
     - Measured (cycles)
   * - 9 writebacks, head's ``WB_GO`` held
     - the other 8 acknowledged, from the first writeback
     - 1
     - 8
     - 208
     - 42
   * - 9 writebacks, head's ``WB_GO`` held
     - all drained, from the first writeback
     - 1
     - 9
     - 208 + 210
     - 71
   * - 9 writebacks, head's data 40 cycles late
     - all drained, from the first writeback
     - 1
     - 9
     - 210
     - 81
   * - 16 writebacks, head's ``WB_GO`` held
     - the other 15 acknowledged, then all drained
     - 1
     - 15, 16
     - 222, 222 + 224
     - 67, 89
   * - k = 1, 9 writebacks
     - 31 reads answered from the owners' release, then the writebacks from the goes' release
     - 23, 1
     - 31, 9
     - 1,662, 210
     - 622, 65
   * - k = 4, 12 writebacks
     - as above
     - 5, 1
     - 28, 12
     - 504, 216
     - 140, 66
   * - k = 8, 16 writebacks
     - as above
     - 2, 1
     - 24, 16
     - 304, 224
     - 91, 63
   * - 3 former owners, headers in order or reversed
     - all drained, from the headers' release
     - 3
     - 3
     - 326
     - 46, 54
   * - 8 former owners, headers in order
     - all drained, from the headers' release
     - 8
     - 8
     - 656
     - 75

Over seeds 1 to 5 and 13 the longest wait relative to its bound is 84 of 210 cycles (40%), for the
head's data 40 cycles late.

Known failures
~~~~~~~~~~~~~~

None of the twelve runs fails on the RTL with the writeback rule of R16. Before that change the
wb_order run held writeback data ahead of blocked headers and hung in every case with more such
writebacks than the slice had data credits. The cases are not the same on both sides, since the
old ones sent data early and the new agents cannot:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the rule (data ahead of headers)
     - With ``WB_GO`` (seed 13)
   * - no downgrade pending, 9 writebacks
     - 0 of 9 acknowledged, hang after 251 cycles
     - 9 of 9 after 71 cycles (head's go held) and 81 cycles (head's data late)
   * - k = 1, 9 writebacks
     - 0 of 9, hang after 1,847 cycles
     - 9 of 9, 65 cycles after the goes' release
   * - k = 4, 12 writebacks
     - 0 of 12, hang after 701 cycles
     - 12 of 12 after 66 cycles
   * - k = 8, 16 writebacks
     - 0 of 16, hang after 517 cycles
     - 16 of 16 after 63 cycles

The present bench fails on the RTL from before the change, as it must. That slice never sends
``WB_GO``, so no writeback data is sent and the writebacks stay open. The wb_order run reports 0 of
8 other writebacks answered within 208 cycles in its first case and fails every case, and the races
run does not drain within 20,000 cycles.

The ingress test fails on the base RTL from before the memory read hold of *Speculative memory
reads of the home directory slice* was adopted there. That RTL lowered ``mem_rd_ready`` only while
an ingress beat was refused, so the four-beat ingress queue could sit at three beats without a hold
and overflow on the fill beats already past ``mem_rd_ready``. The overwritten beat leaves a
``WRITEBACK`` that got ``WB_GO`` and sent its data without ``WB_ACK``, or a read of an owned line
waiting for its ``DG_DATA``, and some lines are written with another line's data. The other eleven
runs pass on that RTL, and the ``spec`` revision, which had the hold, passes the test.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Rounds that did not drain, RTL before the hold
     - With the hold
   * - base, ``+test=credits,ingress +seed=7``
     - 5 of 8 (first at cycle 19,805, a lead of 6 cycles)
     - 0 of 8
   * - base at 1,176 ps (design_850.json)
     - 6 of 8
     - 0 of 8
   * - base, ``+test=ingress``, seeds 1 to 40
     - 4 to 8 of 8 in every seed
     - 0 of 8 in every seed
   * - ``spec``, ``+test=ingress``, seeds 1 to 40
     - 0 of 8 in every seed
     - 0 of 8 in every seed

Over those 40 seeds the leads of 6 to 14 cycles hung in 38 to 40 seeds each, and the leads of 4, 16
and 18 cycles in 17, 34 and 9. Eight seeds also wrote a line with another line's data.

The ``fill_header`` test fails on the RTL from before the mend, whose second fill beat took the slice
number of its own cycle, and passes on the mended RTL. The first failure in base reads
``fill header split: the first beat carries PA[9:6] = 0, the second 10``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``SLICE_ID`` writes
     - Split fills before the mend
     - Mended RTL
   * - base, 800 MHz
     - 31
     - 9
     - all 16 bench items pass
   * - base, 850 MHz
     - 29
     - 6
     - all 16 bench items pass
   * - spec
     - 29
     - 9
     - all 16 bench items pass

Every other run passes on that RTL. Over seeds 1 to 20 of the test alone (base, 800 MHz) it finds 5
to 15 split fills in every seed.

The overload run failed on R16 until downgrade data got data credits of its own: reads of owned
lines filled the table and held every request credit, while writeback data ahead of its headers
took every data credit, so the traffic did not drain within 3,000 cycles. The two other faults
that this run found, R17 and R18, are fixed (run B3). With the writeback rule the early release of
R17 is gone, and the run's former owners' writebacks wait behind the read without data.

The spec revision
-----------------

The same bench runs the ``spec`` revision when it is built with the define ``SPEC_REVISION``, which
the spec's design file sets. The RTL is never touched to tell the revisions apart. On ``spec`` the
bench adds these rules:

- The memory model takes ``mem_cmd_spare`` only with ``mem_cmd_tag[7]`` high and ``mem_cmd_op`` 0,
  never lets one entry have two speculative reads out, and holds a tag of any kind until both beats
  have returned. It can hold returned data by kind or by line, space the two beats of a line, and
  defer kind 3 data.
- Agents whose copy equals memory may answer a forward with ``FWD_CLEAN``. An agent with a writeback
  outstanding always answers with data.
- Each speculative read is matched to its request by the entry in its tag. Kind 3 is allowed only
  where the request found an owner, and kind 2 only where a directory read of the line follows. A
  request sends at most one speculative read, and an ordinary read after it only when the owner
  answered ``FWD_CLEAN``.
- A fill may not leave before its ``FWD_CLEAN`` or before every ``INV_ACK``. Each request still gets
  exactly one fill with the right data, or none when the owner sent the line, so a dropped fill at
  the west edge fails.

Twelve runs make the spec's list. ``reset_core`` and ``reset_ring`` play in one run, and so do
``registers`` and ``overload``, which leaves room for two runs of directed cases of *Speculative
memory reads of the home directory slice*, section Hazard cases. ``wb_order`` and ``fill_header``
share a run as on base.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``+test=spec_answers +seed=21``
     - 1 to 3 as one sweep of ``FWD_CLEAN`` from 12 cycles before the first beat to 10 after, with
       another fill's beats right behind the squashed ones; 4 and 5; 6 with 26; 7; 16; 17; 18; 19 with a
       writeback and with a clean evict; 20; 21 in both orders; 22; 25 with and without a third fill
   * - ``+test=spec_resources +seed=22``
     - 8 and 9 as a sweep; 10; 11; 12 with 23; 24; 13, where 31 of 32 slots hold dropped reads and 17
       reads that hit take the remaining fill lines; then 24 misses in entries 0 to 23 and in 8 to
       31 (behind eight writebacks whose ``WB_GO`` is held), each of which must send its kind 2 read
       and no ordinary read; 24 reads of clean owned lines in entries 8 to 31 whose kind 3 data is
       held until every ``FWD_CLEAN`` is taken, each filled from its speculative read; and a read
       that finds two open ways while six heads of its set wait on owners and entry 1 waits as a join
   * - ``+test=reset_core,reset_ring +seed=8``
     - on spec, 14 at six offsets of ``rst_n``, after each 24 misses from the first credited cycle
       that must all send kind 2 reads, and 15 with three ring resets
   * - ``+test=workload +seed=1``
     - on spec, reads of owned lines answered with ``FWD_CLEAN`` in the mix, and kind 3 data deferred
       by up to 24 cycles
   * - ``+test=credits,ingress +seed=7``
     - on spec, the ingress rounds with speculative reads of the owned lines beside the staged fills,
       and owners that may answer with ``FWD_CLEAN``
   * - ``+test=wb_order,fill_header +seed=13,14``
     - on spec, every read of ``fill_header`` misses and sends a kind 2 read, and each of the 2,561
       fills comes from its speculative read (16 of 29 writes had fills of both values)

Every new check was seen to fail on a one-line fault in a copy of the spec RTL, with the RTL's own
assertions taken out (19 faults, each failing a run). Among them are ``mem_cmd_spare`` forced to 0,
the squash removed, the line write rule of the arbiter removed, ``FWD_CLEAN`` ignored, the hold
state passing beats, and a kind 3 slot starting in use. Five checks were never seen to fail: a line
read before ``FWD_CLEAN``, a speculative read after an ordinary read, the bound of four edges from a
beat to its fill, a tag entry other than the request's home entry, and the 48-line limit in case 13.

On the first spec patch, 11 of the 12 runs passed (run SP1). The workload run gave 2.144 cycles a
request against the limit of 2.0, because ``mem_rd_ready`` was low in 540 cycles of the window and
memory read data is the busiest port of the spec mix (1.86 beats a request). With the bypass order
and the memory read hold of *Speculative memory reads of the home directory slice*, all 12 runs
pass (run SP2): 1.931 cycles a request and 1.940 a line, 1.903 to 1.966 over workload seeds 1 to 20,
and latencies of 6 cycles (a read that finds an owner sends its read at E6) and 3. The margin rests
on read data alone, about 3.5%.

The first mutant draw of the spec RTL left six survivors (24 of 30, against 26, run SP3), each a fault in one
table entry that the directed cases, which mostly used low entries, never reached. The last three
cases of ``spec_resources`` catch four of them, for 28 of 30 and 19 of 20 in control logic (run
SP4). The two left change a reset write of ``entry_ack_count`` that allocation clears before it is
read, and a directory-read flag that only a beat with no directory read outstanding, which the
interface rules out, could show. The base draw has the same two survivors. In the present draws
they are mutants 5 and 18 of ``spec`` and 23 and 16 of base.

Module test of the directory cache
----------------------------------

The top-level testbench sees the directory cache only through the protocol, and a wrong choice
among the buffered words of one set and way passed it until the burst run gained its case of
buffered directory words, which tries one such lookup a round. ``tests/directory_cache_tb.sv``
drives ``directory_cache`` alone under Icarus, with ``way_sram`` over the ``fakeram_256x64`` model
of tb/macros, and compares every lookup in every cycle with a model of its own. The model keeps the
last word written to each set and way, and the four-entry update buffer only for the way port's
arbitration and for the report of a mismatch.

- Every cycle: ``sweep_done`` rises 256 edges after reset ends, ``way_read_ready`` is high exactly
  when the sweep has ended and fewer than four updates are buffered, and ``result_valid`` follows
  ``lookup_valid`` by one cycle.
- Every lookup: entry, hit, way and word. A hit is a word in a state other than F with the lookup's
  tag in an unreserved way, and returns that way's last written word. A miss names an unreserved
  way, a free one whenever an unreserved way is free, and returns that way's word. Where several
  ways qualify, any of them is accepted.
- Stimulus: mostly three sets and five tags, so that two or more updates of one way wait in the
  buffer, a full buffer drains and takes an update at one edge, and lookups meet a word buffered at
  their own edge or their set's oldest word draining in the lookup cycle. The reserved masks are
  random with at least one open way, and a core reset falls every few thousand cycles, in traffic
  and during the sweep, with way reads tried in every cycle of the sweep. Each run prints how often
  it reached each case and fails when it missed one.

A mismatch is printed with the buffered words of the set and with the wrong buffer choices that
would give the same result, which names the fault. ``make module-tests`` runs seeds 1 and 2 of
20,000 cycles in about 22 s under Icarus 13, and ``make module-tests-bad`` runs them on each planted fault, on which
the test must fail. Both are part of ``make ci`` and ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First mismatch, seed 1
   * - ``directory_cache_oldest_bad``: the oldest buffered word of a way is taken
     - cycle 273, a hit on the older of two buffered words of one way
   * - ``directory_cache_late_bad``: a new slot joins the bypass one cycle late
     - cycle 284, a miss where the word buffered at the lookup's own edge holds the tag
   * - ``directory_cache_drain_bad``: the draining slot leaves the bypass in its drain cycle
     - cycle 277, a miss where the word draining in the lookup cycle holds the tag

The test leaves out the order among several free, hit or used ways (round robin included), updates
during the sweep, which the pending table never sends, and a lookup without a way read of its set
in the cycle before.

Module test of the ring registers
---------------------------------

A core reset clears the snapshot acknowledge while the ring side may still be loading its reply
from ``snapshot_value``. A snapshot taken again in that window is a setup or hold hazard on 16 flops
in silicon, but in a zero-delay simulation the response still carries the old value or the reset
value, so the top-level testbench cannot see it, and a check on the internal value would not
elaborate on the netlists. ``tests/ring_registers_tb.sv`` therefore drives ``ring_registers`` under
Icarus with ``ring_node`` and both reset synchronizers, connected as in ``dir_slice``, and reads the
core's acknowledge and ``snapshot_value`` inside the module.

- Each trial sets ``REQUEST_COUNT`` to 0x00FF or ``ERROR_COUNT`` to 0x0055, reads it at hop 0, and
  lets ``rst_n`` fall alone for 64 ``clk`` cycles. The fall comes N and a half cycles after the
  ``clk`` edge that raised the acknowledge, for every offset N from 0 to 39. The ring runs on, and the
  counters are left idle until the response has left.
- ``snapshot_value`` must not change from the last rise of the acknowledge until the ``ring_clk`` edge
  that drives flit 1 of the response, and flit 1 must carry the value from before the reset or 0.
- The 80 trials are repeated at four phases of ``ring_clk`` against ``clk``, 320 held reads in about
  1 s. The run fails unless some responses leave during the reset with the value from before it,
  some leave before the reset takes effect, and some carry the reset value.

On the present RTL, 200 responses leave during the reset with the value from before it, 100 leave
before the reset takes effect, and 20 carry the reset value. Those 20 are at offsets 0 to 1 or 0 to
2, depending on the phase, where the acknowledge is cleared before the ring side has seen it and the
core takes a new snapshot after the reset. ``make module-tests`` and ``make module-tests-bad`` run
this test after the directory cache's.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Result
   * - ``ring_registers_snapshot_bad``: ``snapshot_take`` without its ``core_rst_n`` term, so the core
       takes the snapshot again in every reset cycle
     - 136 of 320 held reads fail, at offsets 2 to 19. In 16 of them ``snapshot_value`` changes after
       the edge that loaded the reply and before flit 1 left.

The test leaves out metastability, which a zero-delay simulation cannot show, so it checks the
window in which the ring side may sample rather than the value sampled. The ring period is exactly
eight ``clk`` periods in each sweep, the core reset has its minimum length only, and ``STATUS`` and
``ERROR_LOG`` are not read.

Reference model
---------------

``model/dir_ref.py`` serves one request at a time against an entry and gives the outcome, the
messages and the next entry, with the sharer field in the slice's word layout. ``--check`` runs its
own invariants over the reference steps and over the legal requests among 20,000 random draws. ``--vectors`` writes the steps
that the fanout run plays, each served alone and compared with the testbench's own model after it
completes: state, format, revision, owner, sharers, the number of invalidations and the outcome.
The file states its generator in its first line.

What is not covered
-------------------

- Within the time that a ``SLICE_ID`` write has to reach the core, the order of old and new values
  among headers is not checked, and the edge at which the core takes the value is not visible at
  the ports. ``fill_header`` spaces its writes, so a second write that waits for the first is not
  played under traffic, and its own count of writes that met fills looks at fills alone.
- On ``spec``, the same-edge coincidences of cases 9, 16 and 25 are swept around but the exact edge is
  not visible at the ports. Case 24 reaches the reused entry only in its ``FWD_CLEAN`` form, and
  fills kept and then dropped cannot be seen at the ports, so the workload prints them as 0.
- On ``spec``, coverage, mutants and gate simulation of the new logic.
- ``REQUEST_COUNT`` wrap, which needs 65,536 accepted requests.
- ``link_queue_entry_reuse`` reaches a join behind a freed head's entry while that entry's old link
  is still queued, but the second hand-over comes after the queue has drained. An RTL copy that keeps
  a used link live is caught only by the RTL's own assertion, which neither Yosys nor the mutants
  see, and not by the scoreboards.
- ``STATUS`` bit 2 set, since the table size keeps reads below the 48 fill lines.
- Output credits limited to 4 in the credits run: the limit is set after power-up, when the mesh
  stop has already given its 15 credits, so the slice starts the run with 15 on each output.
- The bound of four beats in the ingress data queue, which the ports show only as lost or misplaced
  data. The ingress test plays one fill credit, and only the RTL's assertion on the queue count
  checks the bound directly, which the mutants and netlist runs do not contain.
- Scan, which the RTL ties off.
- The reset lengths are tested at their minimum only, not shorter.
- ``WB_DATA`` that names the entry of another agent's waiting writeback is never sent. The
  interface does not say whether the slice must drop it, and the table matches writeback data by
  ``home`` alone.
- The round trip of ``WB_GO`` and ``WB_DATA`` is measured only with the mesh and agent delays of
  the testbench (up to 6 cycles each in most runs, 3 in the workload run).
- ``ERROR_LOG`` is checked only after unexpected messages sent apart, so the order in which it keeps
  one of several found in one cycle is not checked. The saturation case adds at most two a cycle.
- The extra cycle of a held read that follows closely on another is allowed whenever the master
  turns round at once, as in part of the registers run, but no run has shown the slice taking it.
- At the 850 MHz grade's period the testbench's traffic falls on other cycles, and the draw's
  mutants 28 (the bypass's youngest-slot select) and 18 (``entry_way_held`` stuck at 1) survived
  the twelve runs. The grade's configuration (design_850.json) runs ``misses`` with seed 1 and
  ``models`` with seed 23 in place of seeds 6 and 11, which catch both at 1,176 ps (run A3); the
  sign-off allows twelve runs.
- On the RTL restructured for the 850 MHz grade the draw changed, and four mutants of 30 survived
  at both grades (run A3): the two below, and two in the directory cache's bypass logic, with
  control mutant 100. The draws of the present RTL left the same kind at both grades (mutants 21
  and 26, control mutant 99) and in ``spec`` (23, 28 and control 102), with control mutant 108 of
  base and 91 of ``spec``. The burst run now catches all of them but 108, which no legal input
  reaches (Cases for the update buffer and the stage queue). Release 1.1's RTL, below, gave the
  figures of the next point.
- Two mutants of the sign-off draw survive, and we hold both to be equivalent at the ports (run
  B4). With the writeback rule the draw catches 28 of 30 mutants and 20 of 20 in control logic, and
  the runs reach every line and branch of the RTL (1,368 lines, 544 branches). The first draw on
  that RTL left two more in ``mesh_ingress``: the free ingress line pick with bit 0 of one line
  number inverted, and a freed line that clears the first-beat flag of the line 8 above it. The
  writeback stream and the closed write port of the credits run were added for them, and both are
  now caught. One of the two that remain moves entry 3's reset write of its acknowledgement count
  onto entry 2. That count is read only with the entry's valid bit, which reset clears, and
  allocation writes 0 to it in the edge that sets the entry valid. The other marks every pass as waiting for a directory read. The flag
  matters only when a directory read returns for the entry, and a legal memory controller returns
  each tag once, for a read that was issued, so no legal input tells the two apart.

Open points
-----------

- The workload run meets the request rate with a margin of 3.2% (1.937 cycles against 2.0) and the
  line rate with 2.9% (1.942), with the writeback rule and with one mix only. Before the rule it
  measured 1.935 and 1.932 (run B2). Seeds 2 to 10 of the mix measured 1.914 to 1.943 for requests
  and 1.912 to 1.946 for lines. The mean time from a request's arrival to its answer rose from 40.8
  to 42.2 cycles, since a current writeback now holds its entry through the ``WB_GO`` round trip.
- The way port is close to fully used in that run. A join still spends a way read whenever the
  update buffer is not full, and removing that read would put the CAM match on the way macros'
  address and enable.
- The bench is built without ``--assert``, but Verilator 5 still evaluates the RTL's immediate
  assertions, and a failed one fails the run. A copy of the RTL that keeps a used link live made the
  link-queue check in ``pending_table`` fail the models run with the sign-off build options. The
  mutants and any netlist run do not contain the assertions.
