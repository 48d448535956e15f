Specification of the home directory slice
=========================================

``dir_slice`` is the home directory slice of a 16-slice server chip. Each slice is the home agent
for one sixteenth of the physical address space (PA[9:6] selects the slice) and keeps a
coarse-vector directory with ordered forwarding for its lines. Requests from the caching agents
arrive from the mesh stop on the west edge. They are matched and queued in a pending request
table, look up an eight-way directory cache, and are answered by the protocol engine with forwards
and responses back to the west and with memory commands to the east. Line data moves between the
two edges through a line buffer. A register ring on its own clock gives access to configuration,
status and error registers.

The slice is one hardened block in ASAP7 at 800 MHz, with about 79,000 standard cells and 13 SRAM
macros, and the chip places it 16 times, two per DDR5 channel. We build two revisions in one
outline with identical pins: ``base``, and ``spec``, which adds speculative memory reads.

This is the plan of the block. Ports, message headers, the protocol tables and the ring registers
are given in *Interface of the home directory slice*. The units and the signals between them are
given in *Microarchitecture of the home directory slice*.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.25 ns (800 MHz) at SS, 0.63 V, 100 C with 5% OCV, setup uncertainty 35 ps, hold uncertainty 8 ps, hold also at FF
   * - 850 MHz grade of ``base``
     - the same base layout signed off with ``clk`` at 1.176 ns, crossings and asynchronous inputs bounded by 1.176 ns in both modes, the port budgets unchanged; ``spec`` stays at 800 MHz
   * - Ring clock ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 10 ns and ``scan_en`` high)
   * - Sustained throughput
     - one request every two cycles, and one 64-byte line every two cycles through the line buffer, fills and writebacks combined
   * - Burst throughput
     - one request accepted a cycle
   * - Request latency
     - west request register to east command register within 6 cycles, without contention
   * - Fill latency
     - east read data register to west data register within 4 cycles, without contention
   * - Port budgets
     - west 500 ps, east 625 ps, ring 4.5 ns, input and output
   * - Outline and utilization
     - a rectangle of about 3:2 with the west-east span the long side, 50% utilization in ``base`` and about 54% in ``spec``, one outline for both
   * - Threshold voltage mix
     - SLVT at most 32% of cells, LVT and RVT unrestricted
   * - Routing layers
     - signal and clock on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - at most 2.5% on each rail, shared with the chip's grid: 1.5% for the block from its M9 pins, analysed with 2.0 mW per way macro, 1.5 mW per line-buffer macro and 0.5 mW for the table macro

Every achieved figure is measured in the runs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - mesh ingress
     - ``mesh_ingress``
     - west input registers, request, writeback and response FIFOs of 8 entries, writeback and downgrade data into 16 ingress lines, credit return
   * - mesh egress
     - ``mesh_egress``
     - output credit counters, class queues, west output registers
   * - pending request table
     - ``pending_table``
     - line-address CAM in flops, acceptance, per-line queues with the link queue, way reservations, wait states, scheduler, payload macro
   * - directory cache
     - ``directory_cache``
     - eight way macros, clear sweep after reset, tag compare, hit select, replacement, update buffer
   * - protocol engine
     - ``protocol_engine``
     - next state and actions, invalidation fan-out, revision stamping, stale-writeback check
   * - line buffer
     - ``line_buffer``
     - four macros holding 64 lines (16 ingress, 48 fill), fill headers, fill bypass
   * - memory port
     - ``memory_port``
     - in-order command queue and arbiter, write data sequencing, read data steering by tag
   * - register ring
     - ``ring_node``, ``ring_registers``
     - ring hop logic and registers on ``ring_clk``, handshake crossings to ``clk``

The table depth is the parameter ``PENDING_ENTRIES``, which is 32. Eight entries are kept for
writebacks, so ordinary requests use at most ``PENDING_ENTRIES - 8``. A 24-entry table was
synthesized and fails the sustained rate (section Size). Above 32 entries the payload macro
becomes ``fakeregfile_64x64``.

Request pipeline
----------------

Edges are counted from E0, the edge that loads the request header into the west input register.
A latency is the number of edges from the one that loads the first register to the one that loads
the last. This equals the port-to-port count seen by a testbench that drives inputs before an edge
and samples outputs after one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - E0
     - ``mesh_ingress``
     - header registered at the west edge, and passed straight to acceptance when the FIFO is empty
   * - E1
     - ``pending_table``
     - CAM match against every valid entry, join or allocate, payload write, and the way macros latch the candidate's set at the same edge
   * - E2
     - ``directory_cache``
     - compare result registered: hit, hit way and entry, victim way and entry
   * - E3
     - ``protocol_engine``
     - next state into the update buffer, messages to the egress, commands to the memory port
   * - E4
     - ``memory_port``
     - command queue, bypassed when empty
   * - E5
     - ``memory_port``
     - arbiter result in the east command register

A request therefore reaches the east edge at E5, 5 edges of the 6 allowed. The spare edge is kept
for the arbiter term of the ``spec`` revision. A fill beat is registered at the east edge (F0), loaded
into a register beside the line buffer (F1), selected against staged fills (F2), and loaded into the
west data register (F3). That is 3 edges of the 4 allowed. A beat at F1 passes straight to F2 when no
staged fill waits. Only a beat that cannot pass is written into its line, to be read back later.

The request count holds without contention, which means a free table entry, no same-set hold, a
free way port, a first pass that sends a memory command (any miss, or a hit that reads memory), a
free fill line for a line read and ``mem_cmd_ready`` high. The fill count holds while the west data
output is free and has a credit.

Acceptance cannot be pipelined. The CAM, the tail flags and the valid flags are flops written at
the accept edge, so a request in the next cycle sees the one before it. A join writes its payload
and passes the old tail's link to a four-entry link queue, which drains into the macro's link field
when the write port is free. A join that meets the retirement of its head at the same edge becomes a
new head with its own lookup. The full accept rules are in *Microarchitecture of the home directory
slice*, section Accept stage rules.

Two rules keep lookups correct when requests in flight touch one set:

- A request whose set equals that of the lookup one cycle ahead holds its way read for one cycle,
  so that the update ahead is in the update buffer when its compare runs. A lookup takes a buffered
  entry of its set in place of the macro word.
- Every entry that holds a way, a head on a hit or a miss's victim, keeps its set and way in flops.
  Replacement never picks a reserved way, and hits on ways reserved by other entries are masked,
  so a request for a line being evicted misses and picks another victim.

Throughput
----------

At the sustained rate every request has two cycles of each resource. The way port sets the request
rate and is fully used at its target, so it may gain no other use. The line buffer's write port sets
the line rate only in the worst case, when every fill is staged. A fill that passes straight from F1
to F2 uses neither port of the line buffer, which leaves the write port to writeback and downgrade
data.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity per request
     - Use per request
     - Load at the target
   * - way port (one port for the eight ways)
     - 2 accesses
     - a lookup and an update, for hits, misses and joins alike
     - 100%
   * - acceptance
     - 2 accepts
     - 1
     - 50%
   * - table macro write port
     - 2 writes
     - a payload, and for a join its payload and the old tail's link
     - 100% when every request joins
   * - line buffer write port
     - 2 beats
     - 2 for each writeback or downgrade line, and 2 for each fill that is not bypassed
     - at most 100% at one line a request
   * - line buffer read port
     - 2 beats
     - 2 for each line sent to memory, and 2 for each fill that is not bypassed
     - at most 100%
   * - memory command channel
     - 2 commands
     - 1 per line read or write, 1 per directory read, 1 per victim directory write
     - depends on the mix, below
   * - memory write data
     - 2 beats
     - 2 per line write, 1 per directory write
     - depends on the mix
   * - memory read data
     - 2 beats
     - 2 per line read, 1 per directory read
     - depends on the mix
   * - west fill output
     - 2 beats
     - 2 per fill
     - 100% at one fill a request

The way port does not depend on the mix. A miss chooses its victim in its one lookup, sends the
victim's directory write and its own directory read, and takes the DRAM word straight to the
protocol stage, whose result is its one update. A joined request's way read is spent, and when its
head retires it gets the head's final entry and way without a second lookup. Lookups win the port
until the update buffer holds four entries, which gives bursts of one request a cycle. A burst to one
set runs at one request every two cycles because of the same-set hold. The burst length is measured
in the burst run.

A burst of joins adds one link a cycle to the link queue, so acceptance stalls after four joins until
the queue drains. At one join every two cycles the write port is full and the queue does not grow.

With f fills, w lines of writeback or downgrade data, m directory reads and v victim directory writes
per request on average, the memory side keeps up with one request every two cycles when:

- line buffer writes: 2f + 2w ≤ 2
- memory read data: 2f + m ≤ 2
- memory write data: 2w + v ≤ 2
- memory commands: f + w + m + v ≤ 2

The first is the required line rate, with every fill counted as staged, which is the worst case.
The second is the tightest for reads. A stream in which every request is a read served from memory
and misses the directory cache needs three read beats and three commands a request, so it runs at
one request every three cycles. A stale writeback sends no data, so only current writebacks count
in w. The workload run's mix must stay within these four sums.

Queues and credits hold their slots for a residence time, and a pool of N slots carries one item
every two cycles only while the mean residence is at most 2N cycles:

.. list-table::
   :header-rows: 1

   * - Pool
     - Slots
     - Held from, to
     - Longest mean residence at one item every two cycles
   * - ordinary table entries
     - 24 (``PENDING_ENTRIES - 8``)
     - acceptance to retirement
     - 48 cycles (32 at 24 entries, 80 at 48)
   * - fill lines
     - 48
     - line read command to the last fill beat leaving the west edge
     - 96 cycles
   * - request credits
     - 8
     - credit pulse to the request leaving the ingress FIFO
     - 16 cycles (8 in a burst of one a cycle)
   * - response credits
     - 8
     - credit pulse to the acknowledgement leaving the FIFO, which is always taken
     - 8 cycles at one acknowledgement a cycle during fan-out
   * - data credits and ingress lines
     - 8, plus one for each entry waiting for ``DG_DATA`` or ``WB_DATA``, up to 16 lines
     - credit pulse to the second beat of the line leaving on ``mem_wr``
     - 16 cycles
   * - table entries kept for writebacks
     - 8, and any entry that ordinary requests leave free
     - acceptance to retirement, with the round trip of ``WB_GO`` and ``WB_DATA`` for a current writeback
     - 16 cycles on the 8 kept entries alone

The credit loop contains the slice's input register and acceptance, and the mesh stop's own
registers on both sides of the abutting edge. Its length outside the slice depends on the mesh stop.
The data credit is the tightest credit pool. A line is held from the data's arrival through the
``COMPLETE`` pass, the command handshake and two write beats, which we estimate at close to 16
cycles with a short mesh stop loop. A current writeback also holds its table entry while ``WB_GO``
goes out and its data comes back, a round trip through the mesh and the agent. That round trip is
outside the slice and is not bounded here. Writebacks alone may therefore fall short of one line
every two cycles, while a mix of fills and writebacks meets the line rate. The residence times are
measured in the workload and credits runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Count
     - Size (um)
     - Word
   * - directory ways
     - ``fakeram_256x64``, single port
     - ``way_sram``
     - 8
     - 16.72 x 42.0
     - one entry
   * - line buffer
     - ``fakeregfile_128x64``, 1R1W
     - ``line_sram``
     - 4
     - 8.36 x 33.6
     - 64 bits of a 256-bit beat, two rows a line
   * - table payload and links
     - ``fakeregfile_32x46``, 1R1W (``fakeregfile_64x64`` above 32 entries)
     - ``pending_sram``
     - 1
     - 6.08 x 16.8
     - payload and next-entry link

Every macro sits behind its wrapper, and so do the synchronizing flops. The macros' pins are on
their west edge on M4, and their obstructions stop at M4, so M5 to M7 cross them.

The kit gives these macros typical timing only (clock to output 218 ps, input setup 50 ps). We derate
every macro path by 10%, which gives 240 ps and 55 ps, and every figure that rests on a macro path is
an estimate. The kit's Verilog models of the register files have the ports of the single-port RAM, so
the testbench uses models written from the Liberty pins of each macro.

Protocol
--------

The home keeps MSI with ordered forwards. The message tables, the agent rules and the outcomes where
requests meet are in *Interface of the home directory slice*. In summary:

- Requests for one line are served one at a time in acceptance order. A second request joins the
  line's queue and is never NACKed.
- A grant of ownership increments the entry's 5-bit revision. Forwards and grants carry it.
- A read for ownership of an owned line sends the owner an intervention stamped with the new
  revision, and the owner sends the line to the requester.
- A writeback carries the revision of the grant that it ends. A writeback whose revision or owner no
  longer matches is stale, so it is acknowledged at once and its data is never sent. The
  forward/writeback race therefore resolves without a retry.
- A current writeback gets ``WB_GO`` at the head of its line, and its agent sends the data only then.
  No data reaches the slice ahead of its header, and every data message is awaited by a table
  entry, so a data credit never waits for a request credit or an entry.
- Above four sharers an entry switches from four pointers to the coarse vector, one bit per group
  of eight agents. Invalidations then go to all eight agents of each set group, one forward a cycle,
  and the table counts the acknowledgements.
- An upgrade that finds the coarse format, or comes from an agent that is not among the pointers, is
  served as a read for ownership with data, because the group bit cannot show whether the requester
  still holds the line.
- Unexpected messages are dropped, counted and logged in ring registers.

The cache adds a fourth state, F, for a free way. Every way is F after the sweep that follows reset.
The entry has no dirty bit, and any update can make it differ from its DRAM copy, so every replaced way
that holds a line is written to DRAM, state I included. Only F ways are replaced without a write.

DRAM directory words
~~~~~~~~~~~~~~~~~~~~

Every line has a 64-bit directory word in DRAM, read and written with the directory commands at the
line's address. The word has the layout of a cache entry, and an all-zero word encodes I with no
sharers and revision 0. The slice relies on the memory controller to write every directory word to
zero during the controller's own initialization and to hold ``mem_cmd_ready`` low until that is done.
The slice never writes the DRAM directory at reset.

A later ``rst_n`` resets the whole core clock domain of the chip, the memory controller included. The
sweep empties the directory cache, which may hold entries newer than DRAM. After such a reset the
slice takes the DRAM words as they are, so they must agree with what the agents then hold.

Memory command order
~~~~~~~~~~~~~~~~~~~~

Line commands to one address take effect in command order, and so do directory commands to one
address. Everything else may be reordered by the controller, and read data with different tags may
return in any order. The slice sends all commands through one in-order queue.

The slice needs the rule because the memory port has no write response:

- A victim's directory write can be followed at once by a directory read of the same line, when a
  request for the line being evicted misses. The read must return the word just written, or the
  directory state of that line is lost.
- A writeback's or a downgrade's line write can be followed by a read of the same line for the next
  request in that line's queue. The read must return the new data.

Without the rule the slice would have to hold every such read until the write had completed, which it
cannot observe.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol and the pipeline before the RTL. Both check single ownership,
data values, per-line order and freedom from deadlock, and each counterexample becomes a testbench
case. ``make model`` runs them with rumur outside CI.

- The message model has three agents and one line. A message that a state does not expect is an
  error. The revision is cut to 1 bit, where a wrap is reachable, and the pointer format is cut to
  fewer slots than agents, so that the coarse vector is reachable. Request credits, the writeback
  queue, the table's entry limits and the data credits are held at a small scale, with reads of a
  second line that compete for them, so that the writeback rule is checked for freedom from
  deadlock.
- The pipeline model has two sets, two ways and four table entries, cycle by cycle, with the link
  queue, the update buffer, the same-set hold, the reserved-way mask, the hand-over and the DRAM
  directory behind the in-order command queue.

Their results, the decisions they forced and what each model leaves out are recorded here once they
have run.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Domain
   * - ``clk``
     - 1.25 ns
     - north edge, centre
     - every unit except the ring, and the 13 macros
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - north-east corner
     - ring node and ring registers, about 1,000 cells

Clock gates are not written in the RTL. Synthesis infers one per enable group with
``ICGx1_ASAP7_75t_R``, and its test enable is ``scan_en``, so every gated clock runs during shift. The ring
talks to the core only through four-phase handshakes, with a two-flop synchronizer on each request
and each acknowledgement. Data sent with a request is held stable until its acknowledgement. A
snapshot sent back with an acknowledgement changes only as the acknowledgement rises, and the core
takes none during a core reset, because the reset clears the acknowledgement while the ring side may
still be reading the snapshot. Paths between the domains carry a maximum delay of one ``clk``
period, so that held data settles before the synchronized request or acknowledgement is seen.

Each reset is an asynchronous input with its own two-flop ``reset_synchronizer``, which samples it
and asserts and releases the domain's reset on the second edge after the input changes, so the
registers are reset or released from the third edge. Every register has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset, so the synchronizer flops are plain
scan flops in the chains like every other. The minimum reset lengths below cover the two sampling
edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - 64 ``clk`` cycles (80 ns)
     - The chip's core clock domain is reset, with the mesh stop and the memory controller's ports, so transfers in flight on the mesh and memory ports are discarded on both sides. The slice drives no valid, asserts no ready and returns no credit until the sweep of all 256 sets to F ends, 256 cycles after the synchronized release. It then returns 8 request, 8 response and 8 data credits, one pulse a cycle on each output, and sets ``STATUS.ready``. The ring runs on. The ring registers that the core reset clears are listed in *Interface of the home directory slice*, section Clocks and resets.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - The ring node and ring registers are reset and ``ring_out_valid`` stays low. The core runs on and keeps ``SLICE_ID``. The ring side of each crossing returns to idle, and a transfer cut by the reset is completed in full or not at all.

A reset of one slice alone is not supported. Both resets may be asserted together.

The synchronous resets clear every pipeline at the first synchronized edge, so the minimum length is
set by the crossings. A crossing cut by a core reset is seen idle by the ring side after its two-flop
synchronizer (20 ns). A transfer whose acknowledgement the ring side saw before then is completed
and its request dropped, which the core sees within two ``clk`` cycles, and a request still standing
is answered after the reset. 80 ns, which is 64 ``clk`` or 8 ``ring_clk`` cycles, covers this with
room for the reset synchronizer itself, and the same length serves the ring reset.

Scan is full in both domains. After floorplan an odb script swaps every flop to ``SDFHx1_ASAP7_75t_R``,
and after global placement the flops are stitched by location into 16 chains. Chains 0 to 14 hold the
core domain and chain 15 holds the ring domain, so no chain mixes clocks and no lockup latch is
needed. In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is high. The RTL ties
``scan_out`` low. The chain lengths are measured in the runs.

``scan_en`` reaches every scan flop and clock gate, about 17,000 pins in ``base`` and 19,000 in
``spec``. Before timing repair the flow gives it a tree built by location, with leaves of at most
16 pins and at most 12 buffers a branch above them, four levels in all. Left to the repair tools,
these pins hung on a single chain of about twenty buffers, 1.4 ns long. The clock tree stage copies
clock gates for their register groups, and each copy takes its test enable from the original gate's
leaf, so that stage builds the tree again where the gates and flops then stand.

Floorplan
---------

Size
~~~~

The requirements plan about 50,000 standard cells. Synthesis of the full RTL gives 78,906 at
``PENDING_ENTRIES`` = 32 (run S2), and about 79,000 is the planned size of the block. No function was
added to reach it, and none is left out to lower it. The pending table is the largest unit, with
29,040 cells (4,432 of them flops), and the slice holds 16,741 flops in all. The check on size
counts cells without buffers and ties against the specification's planned figure of 66,667 (72,000
for ``spec``), and fails above 1.5 times that, at 100,000 (108,000), twice the requirements' 50,000
(54,000). The base counts 67,184 such cells (run G0). The placed count is larger by the buffers of
timing repair and the clock tree (run R8: 87,816 cells placed at global route).

We keep 32 entries. A request stays about 41 cycles from arrival to answer in the workload run,
so one request every two cycles keeps about 20 requests in flight. A 24-entry table leaves 16
entries for them and misses both sustained rates, while 32 entries leave 24 and meet them (run S2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 entries
     - 32 entries
   * - instances after synthesis, macros included
     - 72,520
     - 78,919
   * - standard cells
     - 72,507
     - 78,906
   * - cells without buffers and ties
     - 66,100
     - 71,729
   * - standard cell area
     - 10,042 um2
     - 10,847 um2
   * - flops
     - 15,901
     - 16,741
   * - sustained request interval (workload run)
     - 2.112 cycles
     - 1.935 cycles
   * - sustained line interval (workload run)
     - 2.116 cycles
     - 1.932 cycles
   * - request and fill latency
     - 5 and 3 cycles
     - 5 and 3 cycles

The 24-entry table would save 6,399 cells (8%) and 805 um2, and the limit for both rates is 2.0
cycles. The standard cell area is the synthesized area less the Liberty area of the 13 macros.

Outline
~~~~~~~

The first outline came from the requirements' 50,000 cells at 50% utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - standard cells
     - 50,000 x 0.1
     - 5,000
   * - way macros
     - 8 x 16.72 x 42.0
     - 5,618
   * - line buffer macros
     - 4 x 8.36 x 33.6
     - 1,124
   * - table macro
     - 6.08 x 16.8
     - 102
   * - core at 50%
     - (5,000 + 6,844) / 0.5
     - 23,688

At 3:2 that is 188.5 x 125.7 um, which we round to a 190 x 126 um core (23,940 um2, 49.5%). The height
is three bands of 42 um, the height of a way macro. The figure of 0.1 um2 a cell is the weak term. Synthesis gives 0.137 um2 a cell (10,847 um2 for 78,906 cells).
An ``SDFHx1`` is 0.36 um2, and the fill headers alone held about 4,000 flops at the 56 fill lines of the first
RTL (71 bits each), about 1,450 um2 after the scan swap. The outline is therefore fixed at RTL freeze from the measured area,
scan flops included. The ``spec`` revision adds about 4,000 cells, mostly scoreboard flops, and must
fit the same outline at about 54%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7f5228b. From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit message gives that reason. The outline was fixed from the
synthesis of commit a48c438 and holds the frozen RTL at 50.0% (run R1, ``2_1_floorplan.log``,
``PENDING_ENTRIES`` = 32):

.. list-table::
   :header-rows: 1

   * - Item
     - a48c438
     - 7f5228b (frozen)
   * - instances after synthesis, macros included
     - 77,381
     - 77,096
   * - standard cell area
     - 10,427 um2
     - 10,443 um2
   * - scan growth (flops to ``SDFHx1``)
     - 1,189 um2 (16,305 flops)
     - 1,209 um2 (16,579 flops)
   * - macro area (13 macros)
     - 6,844 um2
     - 6,844 um2
   * - core area at 50%
     - 36,920 um2
     - 36,992 um2

The core is 235.332 x 157.140 um (36,980 um2, on whole sites and rows, 1.50 to 1), and the die
adds a 1.08 um margin on each side: 237.492 x 159.300 um, 37,832 um2. Every later build uses this
outline, and the ``spec`` revision must fit it.

The requirements give the utilization at RTL freeze, 50% for ``base`` and about 54% for ``spec``,
and the floorplan stage measures it the same way: synthesized cells, the growth of the flops to
scan flops, and the macros, over the core. Run A3 measures 48.6% and 52.7%. The flow then adds
taps, port buffers, timing repair, the clock tree, hold cells and the spare gates, 3.9 points in
``base`` and 4.4 in ``spec`` in run R14. We hold the final figure of each revision to its
requirement plus 6 points, which covers that growth with room for the 850 MHz grade's repair:
56% for ``base`` and 60% for
``spec``. The design report holds each revision's final database to its figure, and the floorplan
check holds the base's placement to 56%.

Eight RTL changes came after the freeze, each for a report, a review finding or a failing test:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 8514f83
     - the reset synchronizers sample both edges of their input
     - run R1's scan shift check left their four flops out of every chain
   * - 30c1aee
     - 16 ingress lines, data credits for downgrade data (review finding R16)
     - the overload run failed
   * - 7e3c109
     - the request FIFO and the held writeback slots are written without waiting for the accept decision
     - run R2's placed timing ended its worst paths there
   * - f3ebc94
     - 91 flops that repeated another flop's next state and served no load are removed
     - run R8's netlist kept 317 duplicate flops once synthesis kept every RTL flop
   * - 33dd648
     - writeback data only after ``WB_GO`` from the writeback's pass, which waits for it like a read for downgrade data; the early release of stale writeback lines and the data match of the writeback queue are removed
     - review finding R16, whose remaining case hangs the slice with writeback data ahead of its headers
   * - 0908c5b
     - the request and writeback FIFO heads held in registers of their own, with thermometer fill levels that ``req_ready`` and ``wb_ready`` only select; the candidate's line written into the lowest free table entry every cycle, ahead of the accept decision
     - run G0's sign-off at 1,176 ps: 1,848 register endpoints miss, nine in ten of them loads of the accept decision that starts at ``ingress/req_head`` (-72.9 ps)
   * - 26d0034
     - the update buffer's bypass compared per slot with valid and newer-than flags, buffered words tag-compared before the macro data arrive; local copies of ``result_valid`` for the pass select
     - run G0: ``directory/result_word`` from ``buffer_head`` (-72.8 ps), ``protocol/pass_info`` from ``result_valid`` (-68.6 ps)
   * - 970e15a
     - the write data port decoded a cycle ahead into one-hot selects per 32-bit lane, each lane with its own copy of the registered ``mem_wr_ready``; the writeback fill level formed from ``wb_valid``
     - run G0: ``mem_wr_data`` from ``write_ready_in`` (-70.1 ps, 174 ports); review findings V1 and V2

With the first three, synthesis gives 83,139 instances and 10,904 um2 of cells, and the stitched
database fills the same outline at 52.5% (run R3). The writeback change removes flops (the held
writeback slots, the writeback queue's data match and the payload's data line field) and adds one
(``dg_writeback``); with it, synthesis gives 74,043 cells and the final database of run R12 fills
the outline at 53.0%.

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - north
     - 84 to 126
     - the eight ways flush with the north edge in four mirrored pairs (R180 then MX), whose pins face a common 10 um channel; the flip from north to south puts the address, enable and clock pins at the channel's south mouth beside each pair's tag compare
   * - middle
     - 42 to 84
     - the ingress FIFOs and the pending table with its macro at the west, hit select, replacement, protocol engine and fan-out at the centre, the command queue and arbiter at the east with the ring logic in the north-east
   * - south
     - 0 to 42
     - the line buffer as two mirrored pairs flush with the south edge at the centre, a 6 um routing strip above them, data registers at both ends and the fill bypass along the band

The four way pairs take 4 x (2 x 16.72 + 10) = 173.8 um of the 190 um width. The remaining 16.2 um
goes to the ends of the row for the west and east pins of the north half.

The directory and the 512 bits of west-east data never share a channel. Way outputs run south from
the channel mouths into the middle band on M5 and M7, and the data stays in the south band on M4 and
M6. A vertical cut through the line buffer crosses at least 512 data wires. Over the 33.6 um of macro
only M6 crosses, with 525 tracks at 64 nm pitch and about 465 after straps. The 6 um strip adds about
125 M4 and 90 M6 tracks, so the band carries the data without spilling into the middle band. The
global-route congestion map of the first routed run checks this.

Gaps beside macros narrower than 14 um carry a hard placement blockage, because such rows get no tap
cells. The ``base`` revision keeps its placement density under 60% beside the table, the arbiter and the
fill bypass, where ``spec`` adds its scoreboard, arbiter term and squash. Spare gates are spread after
global placement.

Spare gates
~~~~~~~~~~~

Spare gates let a metal-only change be made after tapeout. After global placement the flow puts a
cluster at each point of an 8 by 5 grid over the core (the centres of 29.4 x 31.4 um tiles) that
falls on a cell row at least 5 um from its ends. The others fall on macros, blockages or row ends.
Both revisions get the same clusters, since the grid and the rows come from the floorplan alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 31, at least 6 in each quarter of the core
   * - cells in a cluster
     - ``NAND2x1`` and ``NOR2x1`` twice each, ``INVx2`` twice, ``BUFx4``, ``AO22x1``, ``OA22x2``, ``AOI22x1``, ``XOR2x1``, a ``DFFHQNx1`` flop and a ``TIELOx1``, all LVT
   * - cells in all
     - 403 (372 gates and flops, 31 ties)
   * - area
     - 46.6 um2, 0.13% of the core, counted in the utilization
   * - names
     - ``spare_<cluster>_<gate>``, for example ``spare_07_aoi22`` (``get_cells spare_*``)

Every input of a cluster is tied to its own tie-low cell, and every output is left open. The gates
and the tie nets are ``dont_touch``, so repair and the ECO stages leave them alone. The flop is not
``dont_touch``, because the tree builder stops on a clock sink that is, and its clock pin hangs on
``clk`` like any register, so that no register is unclocked. It is a plain flop, outside every scan
chain. The floorplan check holds each cluster to this list: every kind present, every input on its
tie cell or on ``clk``, no output connected, the gates ``dont_touch``, and at least four clusters in
each quarter of the core.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west, north half
     - mesh requests and responses in, forwards and responses out, with their credits
     - M4, M6
     - 520
   * - west, south half
     - mesh data in and out, with their credits
     - M4, M6
     - 774
   * - east, north half
     - memory commands
     - M4, M6
     - 45
   * - east, south half
     - memory write and read data
     - M4, M6
     - 526
   * - north
     - ``clk`` at the centre, ``ring_clk`` at the east end, resets, ring in, scan
     - M5, M7
     - 54
   * - south
     - ring out
     - M5, M7
     - 17

A 63 um half edge has 1,312 M4 and 984 M6 tracks. With a pin on every other track the west data
half has 1,148 pin slots for 774 pins. The west edge is the densest, and it fits.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails along the cell rows
   * - M5, M6
     - straps as in the platform's grid, M5 to the macros' M4 supply pins
   * - M7
     - straps, kept sparse because M7 also carries signal
   * - M8, M9
     - straps, with the block's VDD and VSS pins on its M9 straps, where the chip's grid lands

Static drop is measured from the M9 pins on each rail, with the macros at the given powers,
22.5 mW in all (8 x 2.0 + 4 x 1.5 + 0.5). The limit is 2.5%, but the chip's grid above the block
adds its own drop in series, so the block's grid is held to 1.5%, its share, and the rest is left
to the chip; the sign-off judges each rail at 1.5%. The ways put 16 mW along the north row, which
sets the strap pitch there.

Clock structure
---------------

``clk`` enters at the centre of the north edge and drives one tree for every register, clock gate and
macro. The macros are sinks of the register tree, not of a separate tree, so the way read and the
lookup register are balanced by the same tree synthesis. The inferred clock gates are placed with
their enable groups. ``ring_clk`` enters at the north-east corner and drives a small tree in the
north-east of the middle band.

The registers of each clock gate, and the ungated registers, are split by place into groups of at
most 16 within 40 um, each behind a gate or a leaf buffer of its own. These drivers are sized for
one delay, 37 ps at SS, not for their load, and groups of one to four registers get slower LVT and
RVT drivers. After the tree is built, three rounds resize each driver toward the median arrival of
its clock's groups, so that every group is clocked at about the same time (run T2: the group means
spread 30 ps at SS against 53 ps with drivers sized by load). The insertion delay at the port
registers is measured in the runs and given in the block's timing model.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Term at SS
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - -35
   * - 5% late derate on about 1,100 ps of data path
     - -55
   * - 5% derate on the launch and capture clock branches below their common point (about 250 ps each)
     - -25
   * - flop setup time
     - -30
   * - left for clock to output, logic and wire
     - about 1,100

The way read starts at the macro clock with 240 ps of derated clock to output, which leaves about
860 ps for the compare of eight 24-bit tags, the hit select of 64-bit words, the update-buffer bypass,
the reserved-way mask and the wire south from the channel mouths. The path into the macros is the
way address, which fans out to eight macros across 174 um of the north row and must arrive 55 ps
before the macro clock.

Acceptance is the longest logic path of the design. It holds a CAM compare of 32 line addresses (48
at the largest table), the tail select, the link queue search and the allocation, all in one cycle. It is placed at the west end of
the middle band beside the ingress FIFOs.

.. list-table::
   :header-rows: 1

   * - Edge
     - External delay
     - Left in the block before uncertainty and setup
   * - west (mesh)
     - 500 ps in and out
     - 750 ps
   * - east (memory)
     - 625 ps in and out
     - 625 ps
   * - north and south (ring, scan)
     - 4.5 ns in and out
     - 5.5 ns

Every port is registered at the edge, inputs and outputs. A registered ready input makes each
valid/ready output a two-entry skid buffer. The minimum external delay is 0 ps, so input paths are
fixed for hold against the insertion delay at their registers.

The spec revision
-----------------

``spec`` sends a line read at once for a read that misses the directory cache or finds an owner. A
32-entry drop scoreboard beside the table records each speculative read, the memory command arbiter
gains a term for it in the spare edge, and ``mem_cmd_spare`` marks it. A speculative fill for an owned
line is squashed at F1 without a line-buffer write unless the owner has already answered without data,
and an ordinary read follows if the owner answers without data later. Each squashed fill adds two
beats of memory read data and a command to the sums above, and a miss's fill that is kept and then
dropped adds two line-buffer writes. The throughput targets are unchanged. Memory read data becomes
the busiest port of the mix (1.86 beats a request in the spec workload run), so a pass beat may
bypass ahead of staged lines. The workload run gives 1.931 cycles a request and 1.940 a line (run
SP2). The outline, the pins and ``mem_cmd_spare`` are frozen from ``base``, where the bit is 0.

The speculative read, the drop scoreboard, the owner's answer without data and the outcomes where a
speculative fill meets other traffic are given in *Speculative memory reads of the home directory
slice*.

Estimates
---------

The following rest on models rather than on measurement of the design, and are marked as estimates
wherever they appear:

- every timing figure on a macro path, since the macros have typical timing only with a 10% derate
- static IR drop, since the macro powers are given figures

What has been run, and every measured figure, is listed in the runs.
