Speculative memory reads of the home directory slice
====================================================

In the ``spec`` revision a read that misses the directory cache, or finds its line owned by another
agent, reads memory at once instead of waiting for the DRAM directory word or for the owner. Such a
``RD_SHARED`` or ``RD_OWN`` records a speculative line read in a drop scoreboard beside the pending
table. The memory command arbiter sends it with ``mem_cmd_spare`` high, ahead of the in-order
command queue. When its data returns, the slice uses it as the requester's fill if memory turns out
to hold the line, and drops it if an owner supplies the line.

Everything else is as in ``base``: the units, the request pipeline up to E5, the protocol tables of
*Interface of the home directory slice* and the rules of *Microarchitecture of the home directory
slice*. The outline, the pins and the meaning of the ports are frozen from ``base``.
``mem_cmd_spare``, read tags of kinds 2 and 3 and opcode 3 on ``mesh_in_rsp`` are the only codes
that ``spec`` adds at the ports.

Writebacks are taken here under the writeback rule that closes *Design review of the plan*, finding
R16: an agent sends a writeback's data only after the slice has sent it a go, once the writeback's
header is in the table. A writeback's line write is therefore pushed only by its own pass, at the
head of its line's queue, with both data beats in the slice.

When a speculative read is recorded
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Request
     - Directory information
     - Speculative read
   * - ``FRESH``, miss
     - ``RD_SHARED``, ``RD_OWN``
     - not known until the DRAM word returns
     - kind 2, recorded beside the victim's directory write and the directory read
   * - ``FRESH``, hit
     - ``RD_SHARED``, ``RD_OWN``
     - M, owner other than the requester
     - kind 3, recorded beside the forward
   * - ``INFO``, hand-over
     - ``RD_SHARED``, ``RD_OWN``
     - M, owner other than the requester
     - kind 3, as for a hit
   * - any other
     - any
     - any
     - none

``UPGRADE``, ``WRITEBACK`` and ``CLEAN_EVICT`` do not record one, and neither does the ``INFO`` pass
that carries a DRAM word. A request records at most one speculative read. A read is not recorded
when the scoreboard slot of the request's entry is still busy with an earlier read (below), and the
request is then served as in ``base``. The pass reads the slot's busy flag as it was registered with
the lookup result or the scheduled payload, a cycle or more earlier, which keeps the flag off the
protocol stage, the end of one of the worst placed paths of run R3. A slot can only turn free in
between, which can cost a speculative read but cannot record a second one.

A speculative read takes a fill line and writes its fill header when it is recorded, through the
same allocation port as an ordinary line read. A pass uses at most one fill line in either revision,
so the room check of the accept stage is unchanged. The header is final at recording, except that a
``RD_OWN`` that misses gets its revision when its DRAM word arrives.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - E3
     - ``protocol_engine``
     - the pass registers the record: entry, kind, line address and fill header
   * - E4
     - ``pending_table``, ``line_buffer``
     - the scoreboard slot is written, and the fill line is taken and its header written
   * - E5
     - ``memory_port``
     - the lowest-numbered slot not yet picked is loaded into the pick register beside the arbiter, and the slot is marked picked
   * - E6
     - ``memory_port``
     - the arbiter's speculative term loads the east command register

Without contention a speculative read reaches the east edge at E6. This is the spare edge of the
request latency target, and no further stage may be added on this path. A miss still sends its first
command at E5 (the victim's directory write, or the directory read when the victim way is free), and
its directory read follows the speculative read when both are ready at E6. The pick register is
loaded at any edge while it is empty, and reloaded at the edge where the arbiter takes its read,
which allows one speculative read a cycle. The slot is marked at the edge that loads it, not at the
edge where the arbiter takes it, because the reload at that edge would otherwise find the slot still
waiting and send its read a second time. A waiting slot can be passed over at most once by each
lower slot, because a slot stays busy until its beats have returned.

Once recorded, a speculative read is always sent and its data always returns. It is not cancelled
even when its request has been answered first, so that a slot and its tag have one simple life.

Marking at the memory port
--------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Speculative line read
   * - ``mem_cmd_op``
     - 0, read line
   * - ``mem_cmd_addr``
     - the line address PA[41:10], from the slot
   * - ``mem_cmd_tag``
     - {1, kind[0], entry[5:0]}: kind 2 (``10``) for a read recorded at a miss, kind 3 (``11``) for one recorded at an owner
   * - ``mem_cmd_spare``
     - 1

``mem_cmd_spare`` is 1 if and only if ``mem_cmd_tag[7]`` is 1, and then ``mem_cmd_op`` is 0. Kinds 0
and 1 keep their ``base`` meaning (a fill line, and an entry's directory read). The tag carries the
entry, not the fill line, because the scoreboard is indexed by entry. No two outstanding reads share
a tag, because each slot holds one read at a time. The slice acts on the slot's state, not on the
kind, which tells the testbench and the controller's counters why the read was sent.

Drop scoreboard
---------------

The scoreboard has one slot per table entry, 32 at the planned ``PENDING_ENTRIES``, and the entry
field of the tag covers the largest table of 48. A slot is busy from the edge that records its read
until its last beat has been taken at F1 and its fate is decided. It can stay busy after its entry
has retired, which is how a dropped fill that is still in memory is tracked.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``state``
     - 3
     - free, open, owner, hold, use or drop (below)
   * - ``picked``
     - 1
     - the read has been loaded into the pick register
   * - ``kind``
     - 1
     - 2 or 3
   * - ``line``
     - 32
     - line address of the read
   * - ``fill_line``
     - 6
     - fill line taken at recording
   * - ``first_seen``, ``first_kept``, ``last_seen``
     - 3
     - the first beat has been taken at F1, whether it was kept or squashed, and the last beat has been taken

.. list-table::
   :header-rows: 1

   * - State
     - Entered from, when
     - Action of a beat that finds it
   * - open
     - free, when a miss records a kind 2 read
     - keep: write into the fill line, do not send
   * - owner
     - free, when an owner hit or hand-over records a kind 3 read; open, when the DRAM word names an owner other than the requester
     - squash: no write, no bypass
   * - hold
     - open, when the DRAM word of a ``RD_OWN`` shows S with other sharers and invalidations are sent
     - keep
   * - use
     - open, when the DRAM word shows I, S for ``RD_SHARED``, or S with the requester alone for ``RD_OWN``; hold, when the last ``INV_ACK`` arrives; owner, when ``FWD_CLEAN`` arrives and the first beat was not squashed
     - pass as an ordinary fill
   * - drop
     - owner, when ``FWD_ACK`` or ``DG_DATA`` arrives; open, when the DRAM word names the requester as owner (an unexpected request)
     - squash

An event moves a slot only from the state that its row names, and drop is final. An entry can retire
with its slot still busy only in drop, which an assertion in the scoreboard checks. A read left
behind by a retired request therefore cannot be moved by the events of the entry's next request: a
``FWD_CLEAN`` or a DRAM word of that request finds the slot in drop and leaves it there. A
``FWD_CLEAN`` that finds the slot in owner with its first beat squashed leaves it in owner.

The action is chosen once for each line, by its first beat, and the second beat takes the same
action. A slot whose first beat was kept and which reaches use sets a release flag on its fill line.
A kept line that reaches drop is freed once its last beat has been written, so that no beat lands in
a line that has been given to another read.

A slot becomes free at the later of two edges: the one that takes its last beat, and the one that
moves it to use or drop. A slot whose beats were squashed is freed at its last beat while the slot
is still in owner. A ``FWD_CLEAN`` that comes later finds the slot free or squashed, and the request
then gets an ordinary read.

Memory command arbiter
----------------------

The arbiter has two sources: the in-order command queue of ``base``, and the pick register. The
speculative term asks when the pick register holds a read and the command queue holds no line write.
It has priority over the queue. Its request comes from flops only, and the select of the command
fields is therefore known early in the cycle.

The line write rule is what keeps a speculative read behind every line write that was pushed before
it was recorded, which the controller's order rule then turns into correct data. A count of the line
writes in the queue is kept in flops, and the term waits while it is above zero. A line write that
enters the queue at the same edge as the speculative read is sent belongs to a later pass. It cannot
be one that the read must see, because a line's writes come only from the head of its queue, and the
request that owns the speculative read is that head until its fill has been used or dropped.

The queue loses the port only to reads that have already been recorded. Recording stops when fill
lines or queue space run short (the room check), and the queue therefore cannot wait for ever. Line
writes themselves are not held by the term.

Fill path
---------

In the cycle after F0 the memory port sends the entry of a kind 2 or 3 tag to the scoreboard, which
returns the beat's fill line and action. Both are loaded into the F1 register with the beat, and
they come from the slot's state before the F1 edge. An update that lands at the F1 edge itself (a
DRAM word's pass, an owner's answer, an acknowledgement) is applied after the beat's action has been
taken, and the slot records that action at that edge.

The F1 register gains two flags, and the select at F2 gains no gate:

- ``f1_valid`` is low for a squashed beat, which is neither written nor sent.
- ``f1_may_bypass`` is low for a kept beat, which is written into its line and not staged.

A beat whose action is pass bypasses to F2 or is staged, as in ``base``, but it may go ahead of
staged lines (Bypass order, below). Kept lines stay out of the stage queue until they are released.
A line that waits for the directory or for acknowledgements then holds up no other fill.

Each cycle a second push port of the stage queue takes the lowest fill line whose release flag is
set, behind a line that an F1 beat pushes in the same cycle, and clears the flag. The flags are
needed because two slots can reach use at one edge, one by a DRAM word's pass and the other by the
last ``INV_ACK`` or by ``FWD_CLEAN``, and a second release at that edge would otherwise be lost with
its fill. The port pushes at every edge where a flag is set. It need not wait for the second beat of
a fill whose first beat bypassed, because that beat never enters the stage queue (below), so a
released line cannot come between the two beats of a fill at the west edge.

Bypass order
~~~~~~~~~~~~

``base`` lets a fill bypass only while no staged fill waits. Under that rule a released line sends
every fill that arrives behind it through the write port until the stage queue runs empty, and
with memory read data arriving in most cycles that takes many fills. In the workload run (seed 1)
it wrote 923 pass beats besides the 236 kept ones, and the ingress data that lost the write port to
them held ``mem_rd_ready`` low for 540 cycles. ``spec`` therefore lets pass beats go ahead of staged
lines:

- A first beat bypasses when F2 is between fills (the last beat it took was a second beat) and the
  egress holds a data credit for it. The beat leaves F2 in the next cycle, so its second beat
  always finds F2 free and follows it. A fill's second beat therefore never waits in the stage
  queue, and no fill is split at the west edge.
- A staged line enters F2 only between fills, at an edge where no first beat bypasses. A read that
  loses F2 to a bypass is issued again. Once its first beat is in F2, its second beat goes next.
- A staged line that has not reached F2 for 15 cycles closes the bypass to first beats until it
  has, so a steady stream of fills cannot hold it back. A fill that finds the bypass closed is
  staged.

The order of fills to different requesters is free, and the controller returns reads in any order
already, so the order at F2 adds no rule at the ports. The bypass gate is a flop, loaded from the F0
beat index, the F2 state, the credit count of the next cycle and the wait of the stage head, and it
takes the place of the stage count compare of ``base`` in the bypass term. Assertions in the line
buffer check that a second beat always follows its bypassed first beat and that a staged beat never
reaches F2 beside a bypass.

Memory read hold
~~~~~~~~~~~~~~~~

Kept and staged beats win the line buffer's write port, and ``WB_DATA`` and ``DG_DATA`` beats that
lose it wait in the four-beat ingress queue. Memory read data is held as in ``base``
(*Microarchitecture of the home directory slice*, section Request pipeline), with ``mem_rd_ready``
low while two or more beats will wait in that queue after the edge. A hold while any beat waits is
also safe, but it costs read data cycles that the ``spec`` workload mix cannot spare. With the
bypass order above and that hold, the workload run took 1.974 to 2.024 cycles a request over seeds
1 to 10.

A used speculative fill ends like an ordinary one. Its last beat at the west edge frees the line and
reports the entry on ``fill_done``. A dropped one does not reach F2 and reports nothing.

A fill line that is freed without a ``fill_done`` has its staging flags (queued, first beat sent,
second beat written) cleared at the edge that frees it. ``base`` clears them only at ``fill_done``,
and a flag left by a kept second beat would let the line's next fill read its second beat before it
has arrived. The F1 register frees its beat's line when that beat is the last of a squashed read,
or the last kept beat of a slot already in drop. A kept line whose slot reaches drop after its last
beat was written is flagged instead, and the flagged lines are freed one a cycle, lowest first. At
most three lines are then freed in a cycle (by ``fill_done``, by the F1 beat and by the flag), and
the count of free lines takes all three.

Owner answers without data
--------------------------

``spec`` lets an owner whose copy equals memory answer a forward without sending the line. The
answer is ``FWD_CLEAN`` on ``mesh_in_rsp``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Opcode
     - Message
     - Fields
   * - ``mesh_in_rsp``
     - 3
     - ``FWD_CLEAN``
     - ``src`` the owner, ``txn`` and ``home`` echoed from the forward, ``pa`` the line

The agent rules of the interface gain these, for a chip built with the ``spec`` slice:

- An owner whose copy equals memory may answer ``FWD_SHARED`` or ``FWD_OWN`` with ``FWD_CLEAN`` and
  send nothing to the requester. After ``FWD_SHARED`` it keeps a shared copy. After ``FWD_OWN`` it
  keeps none. A copy equals memory under the same condition that allows ``CLEAN_EVICT``.
- An owner with a ``WRITEBACK`` outstanding for the line holds it dirty and answers with data. An
  owner with a ``CLEAN_EVICT`` outstanding may answer with ``FWD_CLEAN``.
- A requester whose read found an owner takes its line either from the owner or as a fill from the
  slice (``FILL_SHARED``, or ``FILL_OWN`` with the forward's revision).

``FWD_CLEAN`` ends the entry's wait for ``FWD_ACK`` or ``DG_DATA``. If the entry waited for
downgrade data, its extra data credit is retired as when that data has arrived and its line is free.
The slice writes nothing to memory and sends the fill from the speculative read, or, when that
read's beats were squashed or none was recorded, from an ordinary line read sent by a ``COMPLETE``
pass. A ``FWD_CLEAN`` for an entry that waits for neither answer is unexpected, and is counted and
logged as an acknowledgement for an entry that waits for none of its kind. ``base`` counts opcode 3
as unknown, so agents must not send ``FWD_CLEAN`` to a ``base`` slice.

Outcomes where a speculative fill meets other traffic
-----------------------------------------------------

The answers of the owner:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - ``FWD_OWN`` answered with the line to the requester and ``FWD_ACK``
     - The slot goes to drop. Beats still to come are squashed, and a kept line is freed after its last beat. The entry retires at ``FWD_ACK``, and its slot may stay busy after that.
   * - ``FWD_SHARED`` answered with the line to the requester and ``DG_DATA``
     - The slot goes to drop as above, and the ``COMPLETE`` pass writes the downgrade data to memory. The order of that write and the dropped read at the controller is free.
   * - ``FWD_CLEAN`` taken before the first beat's F1 edge
     - The fill is used, as ``FILL_OWN`` with the new revision or as ``FILL_SHARED``. Nothing is written to memory, and the next state is M(R) or S {O, R} as in ``base``.
   * - ``FWD_CLEAN`` taken at or after the first beat's F1 edge, with that beat squashed
     - Both beats are squashed. A ``COMPLETE`` pass sends an ordinary line read, and the requester gets one fill from it.
   * - ``FWD_CLEAN`` taken after a kept first beat (a kind 2 read whose DRAM word named an owner)
     - The kept line is released and sent, and no second read is sent.
   * - the owner's answer before the speculative read has been sent
     - The read is still sent, and its beats are squashed or used as the slot then says.

The DRAM word of a miss:

.. list-table::
   :header-rows: 1

   * - DRAM word
     - Outcome
   * - I, or S for ``RD_SHARED``, or S with the requester alone for ``RD_OWN``
     - The slot goes to use. Kept beats are released, later beats pass, and no ordinary read is sent.
   * - S with other sharers, for ``RD_OWN``
     - The slot goes to hold and ``INV`` goes to the sharers. The fill leaves only after the last ``INV_ACK`` has been taken, although its read may have reached memory before the invalidations left.
   * - M, owner O other than the requester
     - The slot goes to owner, the forward is sent, and the slot ends as in the table above. Beats kept before the word are freed on drop.
   * - M, owner the requester
     - The slot goes to drop. The request is unexpected, is counted and logged, and retires.

Other requests, resets and full resources:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a valid writeback of the line ahead of the read in the line's queue
     - Its line write is in the command queue, or already sent, when the read is recorded. The read waits while any line write is queued, and the controller returns the written data.
   * - a writeback of the line behind the read (the owner wrote back while the forward was in flight)
     - The owner answers the forward from its writeback buffer with data, and the fill is dropped. The writeback is served after the read as stale, its data follows the go and is dropped, and nothing is written to memory.
   * - a clean evict of the owner behind the read
     - The owner may answer ``FWD_CLEAN``, and the fill is then used. The evict is served afterwards as stale.
   * - a writeback's line write and a dropped fill of an earlier request of the line
     - The order is free, since the fill is dropped.
   * - an ``INV`` to the requester from another request of the line
     - Cannot meet a speculative fill. Requests of one line are served one at a time, and a read is recorded only at its own request's pass. The interface's outcome for an ``INV`` and an outstanding ``RD_SHARED`` is unchanged.
   * - two speculative reads of one line from two entries (a dropped one still in memory)
     - Independent. Each beat goes to the slot named by its tag, and the order of their data is free.
   * - a speculative and an ordinary read of one line
     - Independent, as above.
   * - ``rst_n`` during a speculative read, with the read in a slot, in the pick register, in the east command register, at the controller, or in F0 or F1
     - The whole core clock domain is reset, the controller's ports included. All slots and fill lines are free from the first synchronized edge. No beat of a read sent before the reset returns after it, and a kind 2 or 3 tag may be reused at once. The minimum reset lengths are unchanged, because the scoreboard adds no crossing.
   * - ``ring_rst_n`` alone
     - No effect on speculative reads, which use no ring register.
   * - both resets together
     - As ``rst_n``.
   * - the slot of the request's entry still busy (the scoreboard full for that entry)
     - No speculative read is recorded. The request is served as in ``base``, and a ``FWD_CLEAN`` leads to an ordinary read.
   * - no fill line free, or too little command queue space
     - The pass waits for room as in ``base``.
   * - the term held by a queued line write, or the pick register busy
     - The read waits in its slot while its request goes on. A fill whose slot is decided before it returns passes as an ordinary fill.

Memory controller
-----------------

The controller rule of ``base`` is unchanged, and it covers speculative reads: line commands to one
address take effect in the order in which they cross the port, whatever ``mem_cmd_spare`` says. A
line read that follows a line write of the same address returns the written data, also when the
write's data beats reach the controller after the read command. ``base`` relies on this for a read
that follows a writeback's or a downgrade's write in the command queue. ``spec`` also relies on it
for a speculative read, which the arbiter sends only after every line write that was queued before
it.

``mem_cmd_spare`` tells the controller that the line read is speculative. The controller must treat
it as any line read for ordering, and return both beats with its tag. It may not drop or refuse one
once taken, and it may count both kinds for its bandwidth accounting. Within the order rule it may
serve a kind 3 read after ordinary reads that arrived later, but it serves a kind 2 read as an
ordinary read. A kind 2 read replaces the line read of a miss, and its data is used whenever the
DRAM word shows I or S, so deferring it would take away the bound that ``base`` gives the fill of a
miss. The controller states how long it may defer a kind 3 read, because that read holds its fill
line until its data returns. A read that is held back for ever hangs the slice, because a request
can wait for a speculative read's data.

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``spec``
   * - ``mem_cmd_spare``
     - always 0
     - 1 on speculative line reads
   * - read tag kinds
     - 0 (fill line), 1 (directory read)
     - 0 and 1, with 2 and 3 (entry) for speculative reads
   * - order of commands at the port
     - the order of the passes
     - speculative reads may pass directory commands and line reads in the queue, never a line write
   * - service of speculative reads
     - n/a
     - kind 2 as an ordinary read; kind 3 may wait behind later ordinary reads, for a bound that the controller states
   * - line reads outstanding
     - at most 48, one per fill line
     - at most 48, one per fill line, speculative reads included
   * - directory reads outstanding
     - at most one per entry
     - unchanged
   * - memory reads for a read of an owned line
     - none
     - one speculative line read, dropped unless the owner answers ``FWD_CLEAN``
   * - memory write for ``FWD_SHARED``
     - the downgrade data
     - the downgrade data, or none after ``FWD_CLEAN``
   * - first memory command of a read that finds an owner
     - none
     - the speculative read at E6

Throughput
----------

A kind 2 read replaces the line read that a miss would send after its DRAM word, so misses that find
I or S add no memory traffic. Each dropped speculative read adds one command and two beats of read
data. With d dropped reads and p fills that were kept and then dropped per request on average, the
sums of *Specification of the home directory slice*, section Throughput, become:

- line buffer writes: 2f + 2w + 2p ≤ 2
- memory read data: 2f + m + 2d ≤ 2
- memory write data: 2w + v ≤ 2
- memory commands: f + w + m + v + d ≤ 2

A read of an owned line answered with the line and ``DG_DATA`` has f = 0, w = 1 and d = 1, which
meets each sum at its limit. Only a miss whose DRAM word names an owner and whose fill returns
before that word adds to p. A squashed fill uses no port of the line buffer, and a ``FWD_CLEAN``
saves the downgrade's line write. A speculative read holds a fill line from its recording to its
last beat, and dropped reads therefore lengthen the residence of fill lines. The ``spec`` workload
run measures both rates with reads of owned lines in its mix.

The workload run of the ``spec`` testbench (seed 1, bench group of the ``spec`` sign-off
configuration) prints its mix over a window of 1,900 requests: f = 0.77, w = 0.22, m = 0.11,
v = 0.11 and d = 0.11 (0.19 speculative reads a request, of which 0.08 became fills). p was 12
lines in the window, 0.006 a request. The port counts below were taken by counters in a copy of
the testbench, which is not kept.

.. list-table::
   :header-rows: 1

   * - Sum
     - From the mix
     - Counted at the port
   * - line buffer writes
     - 1.99 + 2p = 2.00
     - 0.73 (548 fill beats and 844 ingress beats)
   * - memory read data
     - 1.87
     - 1.87 (3,545 beats)
   * - memory write data
     - 0.55
     - 0.55 (1,049 beats)
   * - memory commands
     - 1.32
     - 1.32 (2,506 commands)

The line buffer sum counts every fill as staged, and it reaches its limit through the fills alone.
Four fill beats in five bypass, so the write port does not limit the mix. Memory read data does: at
one request every two cycles the mix uses 93% of it, so the target holds only while
``mem_rd_ready`` is low in less than about 6% of the cycles. The controller model had read data
waiting in all but 29 cycles of the window, so every cycle of ``mem_rd_ready`` low is lost to the
request rate.

.. list-table::
   :header-rows: 1

   * - RTL, workload run
     - Cycles a request
     - Cycles a line
     - ``mem_rd_ready`` low, cycles of the window
     - Fill beats written
   * - ``spec`` with the ``base`` bypass order and a hold while any ingress beat waits, seed 1
     - 2.144
     - 2.144
     - 540 of 4,073
     - 1,159
   * - ``spec`` with the bypass order and the memory read hold above, seed 1
     - 1.931
     - 1.940
     - 95 of 3,669
     - 548
   * - the same, seeds 1 to 20
     - 1.903 to 1.966
     - 1.904 to 1.961
     -
     -
   * - ``base`` RTL with the ``spec`` mix (owners write back more often), seeds 1 to 20
     - 1.895 to 1.915
     -
     - 0
     - 0

``base`` with the same mix is held by the way port instead and reads 1.61 beats a request. The
request latency stays at 6 cycles and the fill beat latency at 3 cycles (burst run), and the mean
time from arrival to answer in the workload window fell from 60.5 to 48.1 cycles.

Timing
------

The figures below are estimates from logic levels and wire length, not from a run of ``spec``. We
take about 35 ps a logic level at SS and about 1.2 ps per um of routed wire, a pessimistic figure
from run S1, where the way address took 359 ps over a detour of about 300 um. The budget is the
1,100 ps left for clock to output, logic and wire in *Specification of the home directory slice*,
section Timing budgets.

.. list-table:: Arbiter term, E5 to E6, local to the east end of the middle band
   :header-rows: 1

   * - Segment
     - ps
   * - clock to output of the queue and pick register flops
     - 60
   * - queue head select and write job room (``base``)
     - 175
   * - grant and ``issue`` with the command register room (``base``, 2 levels)
     - 70
   * - speculative term: OR into ``issue``, and the queue pop masked by the term
     - 70
   * - queue count and ``cmd_space`` (``base``)
     - 175
   * - setup
     - 30
   * - total, against about 1,100
     - 580

The term adds two levels to the ``base`` arbiter path. The select of the command fields comes from
flops and works in parallel with the queue logic, and the field path gains one 2:1 mux. No run of
``base`` has reported the memory port among its worst paths (runs R3 and R7).

.. list-table:: Squash lookup, F0 to F1, east edge to the table and back to the line buffer
   :header-rows: 1

   * - Segment
     - ps
   * - clock to output of the F0 tag
     - 60
   * - tag kind decode
     - 35
   * - wire from the east edge to the scoreboard, about 235 um
     - 280
   * - 32 to 1 select of the slot's fill line, state and beat flags (5 levels)
     - 175
   * - action from state and beat flags (2 levels)
     - 70
   * - wire to the F1 register beside the line buffer, about 110 um
     - 130
   * - setup
     - 30
   * - total, against about 1,100
     - 780

Because the squash itself is folded into the F1 flags, the F1 to F2 select and the line buffer's
write port, whose write data ended the worst path of run R5 (-86 ps), gain no gate. The lookup
instead lengthens F0 to F1, which crosses the block twice. Its margin of about 300 ps must also
cover the clock skew between the east edge and the line buffer, which the tree of run R7 spread over
218 ps of insertion delay. If placement shows the path short, a register beside the scoreboard can
take the spare edge of the fill latency target, which then reaches 4 of the 4 edges allowed.

The pick, from the slots at E4 to the pick register at E5, holds a 32-bit priority select (4 levels,
140 ps), a 32 to 1 select of 39 bits (175 ps) and about 190 um of wire (230 ps), with 90 ps of clock
to output and setup, about 640 ps in all.

Marking the picked slot adds one path back from the arbiter to the slots. The take depends on flops
only (the pick register, the line write count and the command register's room), so the load of the
pick register is known about 235 ps into the cycle. With 190 um of wire (230 ps), the AND with the
select's one-hot slot (70 ps) and setup, the picked flag is set about 565 ps after the clock.

The bypass order leaves the F1 to F2 select and the write data select as short as in ``base``,
because the bypass term takes its gate from a flop where ``base`` compares the stage count. The F2
load of a staged beat gains one AND-OR gate of flops beside ``f2_free``. The memory read hold is
the logic of ``base``, from the write decision through the ingress queue's count after the edge to
the ``mem_rd_ready`` register at the east edge, and gains no gate.

The paths that the slot write and the owner's answers add stay inside the west end of the middle
band, beside the table's event decode. The routed ``base`` misses setup at SS by 42.5 ps (run R7),
so nothing is added to its worst paths: the accept stage and the line buffer's write data.

Area
----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - scoreboard slots, 32 x 46 flops
     - 1,472
   * - pick select and the 32 to 1 field select
     - 960
   * - F0 lookup select
     - 300
   * - slot next state and write decode
     - 640
   * - pick register, line write count and arbiter term
     - 100
   * - F1 flags, release and free flags of the fill lines with their lowest-line selects, the release port of the stage queue, and the bypass gate with the wait count of the stage head
     - 430
   * - ``FWD_CLEAN``, the follow-up read and the header revision write
     - 250
   * - total
     - about 4,180, 1,686 of them flops

At 0.36 um2 a scan flop and 0.09 um2 for the mean other cell of the ``base`` netlist (10,904 um2 of
cells with 16,546 flops), this is about 830 um2, 2.2% of the 36,980 um2 core. The stitched ``base``
filled the outline at 52.5% (run R3), so ``spec`` should place at about 54.7%, close to the
specification's figure of about 54%. After timing repair ``base`` reached 55.3% (run R7). With the
same growth ``spec`` would end near 57.8%, above the 56% ceiling that the floorplan check holds for
``base``. The outline is frozen, so the trial synthesis of ``spec`` decides whether repair must be
held back or the ceiling set for ``spec`` alone. ``base`` keeps its placement density under 60%
beside the table, the arbiter and the fill bypass, where these cells are placed.

Hazard cases
------------

Each case below is a review question with its expected answer, and each becomes a directed run of
the ``spec`` testbench.

1. A kind 3 read's first beat reaches F1 at the edge where the table takes ``FWD_CLEAN``. The beat
   is squashed, and so is the second beat. One ordinary line read follows with ``mem_cmd_spare`` 0,
   and the requester gets one fill.
2. ``FWD_CLEAN`` arrives between the two beats of a squashed kind 3 read. The second beat is
   squashed too, and an ordinary read follows.
3. ``FWD_CLEAN`` arrives one cycle before the first beat. Both beats pass as an ordinary fill, by
   the bypass when no staged fill waits, and no second read is sent.
4. Both beats of a kind 2 read arrive before the DRAM word, which shows I. The beats are written and
   not staged. The word's pass releases the line, and the fill leaves once. No line read with a kind
   0 tag is sent for the request.
5. The first beat of a kind 2 read arrives before the DRAM word and the second after the slot
   reached use. The second beat is written, not bypassed, and the beats leave in order.
6. A kind 2 read keeps its first beat, the DRAM word names an owner, and the owner answers
   ``FWD_ACK`` before the second beat. The second beat is written and the line is freed after it,
   not before. The line is not offered to another read in between, and no ``fill_done`` names the
   entry.
7. A ``RD_OWN`` misses, the DRAM word shows S with two other sharers, and the fill arrives first. No
   ``FILL_OWN`` leaves before the second ``INV_ACK`` is taken, and no second read is sent.
8. An entry retires with its slot in drop, and is allocated to a read that misses before the old
   beats return. The new read records no speculative read and sends its ordinary read after the DRAM
   word. The old beats are squashed, and no kind 2 or 3 tag of that entry is outstanding twice.
9. A slot becomes free at the edge where a pass of the same entry is computed. The pass sees the
   slot busy and records nothing. No slot holds two reads.
10. A downgrade's line write of line X waits in the queue with ``mem_cmd_ready`` low for 100 cycles.
    X is evicted, and a read of X misses. When ready rises, the speculative read still waits for the
    line write although it has priority, and the fill holds the downgrade's data.
11. As case 10, but X stays cached: after the downgrade an ``UPGRADE`` is granted, and a
    ``RD_SHARED`` then finds the new owner, who answers ``FWD_CLEAN``. The fill holds the
    downgrade's data.
12. Reads that find owners arrive one a cycle while the queue holds directory reads. Speculative
    reads go one a cycle, the queue sends in every cycle where the term does not ask, and the first
    request's read leaves by E6.
13. Dropped speculative reads hold all 48 fill lines. Passes wait for room, ``mem_rd_ready`` stays
    high, and the lines come back as the dropped beats return.
14. ``rst_n`` falls with reads in slots, in the pick register, in the east command register and in
    F0 and F1. No command or beat crosses the memory port while the slice is in reset, all slots are
    free after it, and a read that misses in the first cycle after the sweep may use any entry's
    kind 2 tag.
15. ``ring_rst_n`` is asserted alone while speculative reads are in flight. The memory traffic and
    the fills are the same as without the reset.
16. A kept line is released in the cycle where an F1 beat is staged. Both lines enter the stage
    queue, the staged beat's line first, and both fills leave whole.
17. ``FWD_CLEAN`` arrives for an entry that waits for no forward answer. It is counted in
    ``ERROR_COUNT`` and logged, and the entry is unchanged.
18. An ``UPGRADE`` finds an owner, which answers ``FWD_CLEAN``. No speculative read was recorded,
    and an ordinary read sends ``FILL_OWN`` with the new revision.
19. The owner of a line writes back while a read's ``FWD_OWN`` is in flight. The owner answers with
    data, the speculative fill is dropped, the writeback is stale, and no line write of that line is
    sent.
20. A ``RD_SHARED`` that waits for downgrade data is answered with ``FWD_CLEAN``. The count of
    entries that wait for downgrade data falls by one, and the mesh stop holds 8 data credits again
    once the slice is idle.
21. A dropped speculative read and the next request's ordinary read of the same line are outstanding
    together, and the controller returns them in either order. Each beat goes where its tag says,
    and the dropped beats do not reach the west edge.
22. An owner's ``FWD_ACK`` arrives before its request's speculative read has been sent. The read is
    still sent with ``mem_cmd_spare`` 1, and its beats are squashed.
23. One read that finds an owner is alone in the scoreboard, and later reads that find owners arrive
    one a cycle. Each kind 3 tag crosses the port exactly once, and the memory model reports no tag
    reused before its data returned.
24. A ``RD_OWN`` of entry 5 finds an owner, who answers with the line and ``FWD_ACK`` while the
    speculative read still waits behind a queued line write. Entry 5 retires and is given to a
    ``RD_SHARED`` of another line, which finds an owner that answers ``FWD_CLEAN``, and in a second
    run to a read that misses and finds I. The old slot stays in drop, its beats are squashed, and
    only the new request's ordinary read reaches the west edge.
25. A ``RD_OWN`` whose DRAM word shows S with other sharers keeps both beats, and so does a
    ``RD_SHARED`` that misses. The last ``INV_ACK`` of the first is taken at the edge where the
    second's DRAM word pass registers I, once with an F1 beat staged in the next cycle and once
    without. Both fills leave whole, and each entry retires.
26. A kind 2 read keeps both beats in a fill line, its DRAM word names an owner, and the owner
    answers with the line and ``FWD_ACK``. The line is freed and given to an ordinary read whose
    first beat is staged and whose second beat comes 20 cycles later. The second beat sent west is
    the new read's, and the line is freed only after it.

Open points
-----------

- The message model of ``spec`` (*Protocol and pipeline models*) checks the speculative read, the
  slot states and ``FWD_CLEAN`` with one slot for the line's reads. The pipeline model does not yet
  hold the scoreboard, the pick register or the line write rule of the arbiter.
- The assertion that an entry retires with its slot busy only in drop holds because the controller
  returns both beats of a read together, as the interface requires. Were an ordinary read to return
  between the two squashed beats of a kind 3 read, the entry could retire with its slot in owner. A
  ``FWD_CLEAN`` that finds the slot in owner with its first beat squashed could move it to drop,
  which the message model passes also with interleaved beats.
- Findings S1 to S5 of *Design review of the plan*, section Speculative memory reads, are applied
  above. ``FWD_CLEAN`` is kept (S6), because the requirements ask the slice to use the fill when the
  owner answers without data. S7 waits for the placement of ``spec``. The trial synthesis gives
  84,068 cells against the base's 74,056.
- *Specification of the home directory slice*, section The spec revision, says that the line buffer
  still writes at most two beats a request. That holds except for the fills counted in p above.
- The squash lookup crosses the block twice, and its margin rests on estimated wire delay.
- The workload mix uses 1.87 of the 2 beats of memory read data a request. A mix with more reads of
  owned lines answered with data, or fewer writebacks by owners, moves it past the limit, and the
  request rate then follows the read data rather than the way port.
- The slice has no ring register to turn speculation off. A ``spec`` slice cannot run as ``base``
  while the controller's read bandwidth is being approved.
- The sign-off configuration of ``spec`` must drop the allowances that hold ``mem_cmd_spare`` and
  ``mem_cmd_tag[7]`` constant.
- The writeback go is taken from the change that closes finding R16. If that change lets writeback
  data arrive ahead of its header after all, the writeback rows above still hold, because a
  writeback's line write is pushed only by its own pass with its data complete.
