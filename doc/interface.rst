Interface of the home directory slice
=====================================

The slice ``dir_slice`` is the home agent for one sixteenth of the physical address space.
This document gives everything that is seen at its ports and its ring registers, and is the
reference for the testbench. Sizes and rules that verification needs are stated once here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.25 ns (800 MHz). Every port except the ring and scan ports is sampled and driven on its rising edge.
   * - ``ring_clk``
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous to the slice and sampled on ``clk``. It must stay low for at least 64 ``clk`` cycles.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous to the slice and sampled on ``ring_clk``. It must stay low for at least 8 ``ring_clk`` cycles.

Each reset is synchronized inside the slice by two flops. At the first two ``clk`` (or ``ring_clk``)
edges after a reset input changes, the registers of its domain go on as before the change, and from
the third edge they are reset or released. After a fall, an output loaded at those two edges may
still be valid, and from the third edge the domain drives no valid, ready or credit (in the ring
domain, ``ring_out_valid`` is low). After a rise, inputs are taken from the third edge, so a ring
flit or an output credit pulse sampled at the first two edges is lost. Output credits given during
the sweep that follows are counted.

``rst_n`` is the reset of the chip's core clock domain. It resets the mesh stop and the memory
controller's ports at the same time as the slice, so every transfer in flight on the mesh and
memory ports is discarded on both sides. A reset of one slice alone is not supported.

From the third edge after ``rst_n`` falls until the directory sweep that follows its rise ends,
the slice drives no valid, asserts no ready and returns no credit. The sweep writes every way of
all 256 sets to the free state and takes 256 cycles after the synchronized release. At its end the
slice returns its initial credits (8 request, 8 response and 8 data credits, one pulse a cycle on
each credit output) and sets ``STATUS.ready``. A request may be sent in the cycle after its first
credit pulse. The core reset touches no ring register except the four that the core keeps
(``STATUS``, ``ERROR_COUNT``, ``ERROR_LOG`` and ``REQUEST_COUNT``), which it returns to their
reset values.

``ring_rst_n`` resets the ring node and the ring registers. ``ring_out_valid`` is low while the
ring is in reset. The core keeps running. A configuration value (``SLICE_ID``) that the core holds
is kept through a ring reset. The ring side of each crossing returns to idle, and the core side
sees the crossing idle within its synchronizer delay, so that a transfer cut by the reset is
either completed in full or not at all.

Message headers
---------------

Every mesh message has a 128-bit header with the fields below. Bits 41 to 39 and 127 to 78 are
zero on outputs and ignored on inputs, as are fields that a message does not use.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - ``opcode``
     - per channel, below
   * - 11:4
     - ``src``
     - requester agent (requests, forwards, fills, responses to agents), or the sender of an acknowledgement or data
   * - 19:12
     - ``dst``
     - agent that receives an output message
   * - 27:20
     - ``txn``
     - the requester's transaction number, echoed in every message of the transaction
   * - 32:28
     - ``revision``
     - directory revision. ``WRITEBACK`` and ``CLEAN_EVICT`` carry that of the grant they end, ``FWD_SHARED`` the line's, and ``INV``, ``FWD_OWN``, ``GRANT`` and ``FILL_OWN`` the revision after the grant
   * - 38:33
     - ``home``
     - the slice's pending-table entry, sent on forwards and ``WB_GO`` and echoed on acknowledgements, downgrade data and writeback data
   * - 77:42
     - ``pa``
     - physical address bits 41 to 6 (a 64-byte line)

PA[9:6] selects the slice. The slice ignores these bits on inputs and drives them from the
``SLICE_ID`` ring register on outputs. The slice-local line address is PA[41:10]. The directory set
is PA[17:10] and the tag is PA[41:18].

.. list-table:: Opcodes
   :header-rows: 1

   * - Channel
     - Opcode
     - Message
   * - ``mesh_in_req``
     - 1, 2, 3, 4, 5
     - ``RD_SHARED``, ``RD_OWN``, ``UPGRADE``, ``WRITEBACK``, ``CLEAN_EVICT``
   * - ``mesh_in_rsp``
     - 1, 2
     - ``INV_ACK``, ``FWD_ACK``
   * - ``mesh_in_dat``
     - 1, 2
     - ``WB_DATA``, ``DG_DATA``
   * - ``mesh_out_fwd``
     - 1, 2, 3
     - ``INV``, ``FWD_SHARED``, ``FWD_OWN``
   * - ``mesh_out_rsp``
     - 1, 2, 3, 4
     - ``GRANT``, ``WB_ACK``, ``EVICT_ACK``, ``WB_GO``
   * - ``mesh_out_dat``
     - 1, 2
     - ``FILL_SHARED``, ``FILL_OWN``

Any other opcode on an input, an acknowledgement for an entry that waits for none of its kind,
and data for an entry that waits for no data of its kind (``DG_DATA`` after ``FWD_SHARED``,
``WB_DATA`` after ``WB_GO``) are unexpected. They are dropped, and counted and logged in
``ERROR_COUNT`` and ``ERROR_LOG``.

Mesh ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mesh_in_req_valid``, ``mesh_in_req_hdr``
     - in
     - 1, 128
     - requests
   * - ``mesh_in_rsp_valid``, ``mesh_in_rsp_hdr``
     - in
     - 1, 128
     - invalidation and forward acknowledgements
   * - ``mesh_in_dat_valid``, ``mesh_in_dat_hdr``, ``mesh_in_dat_data``, ``mesh_in_dat_last``
     - in
     - 1, 128, 256, 1
     - writeback and downgrade data, two beats a line; the header is repeated on both beats
   * - ``mesh_in_req_credit``, ``mesh_in_rsp_credit``, ``mesh_in_dat_credit``
     - out
     - 1 each
     - a pulse returns one message credit
   * - ``mesh_out_fwd_valid``, ``mesh_out_fwd_hdr``
     - out
     - 1, 128
     - invalidations and interventions
   * - ``mesh_out_rsp_valid``, ``mesh_out_rsp_hdr``
     - out
     - 1, 128
     - grants without data, writeback go and acknowledgements, evict acknowledgements
   * - ``mesh_out_dat_valid``, ``mesh_out_dat_hdr``, ``mesh_out_dat_data``, ``mesh_out_dat_last``
     - out
     - 1, 128, 256, 1
     - fills, two beats a line. The second beat repeats the header of the first, also when a ``SLICE_ID`` write reaches the core between them
   * - ``mesh_out_fwd_credit``, ``mesh_out_rsp_credit``, ``mesh_out_dat_credit``
     - in
     - 1 each
     - a pulse gives the slice one message credit

Credits count messages, and a data message is two beats on consecutive or separate cycles, the
second with ``last``. The mesh stop sends a message only with a credit, and the slice takes every
beat whose valid is high. The slice returns a credit for each message that leaves its input
buffers, from a pool of 8 request, 8 response and 8 data credits, and the data pool grows while
data is awaited (below). A ``WRITEBACK`` uses a request credit, and its ``WB_DATA`` a data
credit. For outputs, the slice starts with no
credit after reset and the mesh stop gives its own count by pulses, at most 15 on each channel.
One credit covers both beats of a data message, and the two beats may be separated by idle cycles.

Every data message answers a message of the slice: ``DG_DATA`` answers ``FWD_SHARED``, and
``WB_DATA`` answers ``WB_GO``. The slice sends either only from the table entry that then waits
for the data, and that entry completes as soon as the data is in, so a data credit never waits for
a request credit or a table entry. The slice holds up to 16 data messages. Beyond the 8 data
credits, it gives one more for each ``FWD_SHARED`` or ``WB_GO`` it has sent whose data has not yet
arrived, up to 8 more. When such data has arrived and its line is free, the extra credit is not
returned unless another such message is waiting. Any credit can carry any data message. The mesh
stop never holds more than 8 data credits at once, counted from a credit pulse to the message that
uses it, and holds all 8 again once the slice is idle.

A beat of the 256-bit data holds bytes 0 to 31 of the line in the first beat and 32 to 63 in the
second, with byte 0 in bits 7:0.

Agent rules
-----------

The slice relies on these rules of the caching agents and the mesh.

- An agent has at most one request outstanding for a line, and sends none for a line whose
  writeback or clean evict has not been acknowledged.
- A forward or invalidation is answered even while the agent's own writeback or evict for that
  line is outstanding. An owner with a writeback outstanding answers ``FWD_OWN`` from its
  writeback buffer.
- An ``INV`` is answered by ``INV_ACK`` (``home`` echoed). ``FWD_OWN`` is answered by the line, sent
  by the owner to the requester with the forward's revision, and ``FWD_ACK`` to the slice. ``FWD_SHARED``
  is answered by the line to the requester and ``DG_DATA`` (the line, ``home`` echoed) to the slice;
  the owner keeps a shared copy.
- An ``INV`` is answered at once in every agent state. An agent that answers an ``INV`` while its
  own ``RD_SHARED`` for the line is outstanding uses the fill for that one read and does not keep
  the line.
- ``FWD_SHARED`` and ``FWD_OWN`` that reach an agent while its own request for the line is
  outstanding are held until the answer to that request has arrived: the fill, or the ``GRANT``
  of an ``UPGRADE``.
- An owner that has sent ``CLEAN_EVICT`` keeps its copy until ``EVICT_ACK`` and answers a forward
  with the line meanwhile, because a forward sent before the evict is served must still be
  answered. Only an owner whose copy equals memory may send ``CLEAN_EVICT``.
- An owner that answers ``FWD_SHARED`` while its writeback is outstanding keeps no copy. The
  slice still lists it as a sharer, since the entry becomes S {O, R} and the stale writeback
  leaves it unchanged, so later ``INV`` messages reach it and are answered as usual.
- An agent sends ``WB_DATA`` only on ``WB_GO``, and for every ``WB_GO``, with the ``home`` of the
  ``WB_GO`` and the ``src`` and ``txn`` of its ``WRITEBACK``. It waits for a data credit of the mesh
  stop if it must, but for nothing else. The writeback stays outstanding until ``WB_ACK``. A
  writeback answered by ``WB_ACK`` without ``WB_GO`` is stale, and its data is never sent.
- The line that an owner sends to the requester of ``FWD_OWN`` says whether it is dirty, so that
  the new owner knows whether it may later send ``CLEAN_EVICT``.
- Forwards to one agent are delivered in the order sent.

Directory protocol
------------------

The slice keeps MSI at the home. A directory entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - tag
     - PA[41:18]
   * - 25:24
     - state
     - 0 I (no copy), 1 S (shared), 2 M (one owner), 3 F (free way, only in the cache; read as I from DRAM)
   * - 26
     - format
     - 0: four 8-bit pointers in bits 58:27; 1: coarse vector, bit g for agents 8g to 8g+7
   * - 58:27
     - sharers
     - in pointer format, a slot other than slot 0 that equals slot 0 is unused; in M, every slot holds the owner
   * - 63:59
     - revision
     - incremented on every grant of ownership, modulo 32

Requests for one line are served one at a time, in the order the slice accepted them. Each
request is answered as follows, where R is the requester and the revision after a grant of
ownership is the entry's revision plus one.

.. list-table::
   :header-rows: 1

   * - Request
     - State
     - Messages
     - Next state
   * - ``RD_SHARED``
     - I
     - memory read, ``FILL_SHARED`` to R
     - S {R}, pointer format
   * - ``RD_SHARED``
     - S
     - memory read, ``FILL_SHARED`` to R
     - S, R added
   * - ``RD_SHARED``
     - M, owner O
     - ``FWD_SHARED`` to O; ``DG_DATA`` from O is written to memory
     - S {O, R}
   * - ``RD_OWN``
     - I
     - memory read, ``FILL_OWN`` to R with the new revision
     - M(R)
   * - ``RD_OWN``
     - S
     - ``INV`` to every sharer but R; after all ``INV_ACK``: memory read, ``FILL_OWN``
     - M(R)
   * - ``RD_OWN``
     - M, owner O
     - ``FWD_OWN`` to O with the new revision; done at ``FWD_ACK``
     - M(R)
   * - ``UPGRADE``
     - S, pointer format, R a sharer
     - ``INV`` to every other sharer; after all ``INV_ACK``: ``GRANT`` with the new revision
     - M(R)
   * - ``UPGRADE``
     - any other
     - as ``RD_OWN``
     - M(R)
   * - ``WRITEBACK``
     - M, owner R, revision equal
     - ``WB_GO`` to R, and ``WB_DATA`` from R is written to memory. ``WB_ACK`` is sent once the line write is queued, and the write may cross the memory port later, ahead of every later command
     - I
   * - ``WRITEBACK``
     - any other (stale)
     - ``WB_ACK``, no data
     - unchanged
   * - ``CLEAN_EVICT``
     - S, pointer format
     - ``EVICT_ACK``
     - R removed; I if none is left
   * - ``CLEAN_EVICT``
     - M, owner R, revision equal
     - ``EVICT_ACK``
     - I
   * - ``CLEAN_EVICT``
     - any other
     - ``EVICT_ACK``
     - unchanged
   * - ``RD_SHARED``, ``RD_OWN``
     - M, owner R
     - unexpected: counted, logged, no answer
     - unchanged

An entry in S with four distinct pointers that gains a fifth sharer switches to the coarse
format. ``INV`` then goes to all eight agents of every set group except R, one forward a cycle. An
``UPGRADE`` that finds the coarse format is served as ``RD_OWN`` and gets data, because the group
bit cannot show whether R still holds the line. A grant of ownership sets the pointer format.

A ``CLEAN_EVICT`` of a coarse entry leaves it unchanged, so later invalidations reach agents that
no longer hold the line; they answer ``INV_ACK`` as usual.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two requests for one line
     - served in acceptance order; the second waits in the line's queue, no NACK
   * - a ``WRITEBACK`` and an earlier read, upgrade or clean evict of its line that still waits at the west edge
     - either order; the writeback is current or stale by the state it finds
   * - an ``INV`` and the receiving agent's outstanding ``RD_SHARED``
     - the ``INV`` is answered at once; the request that sent it completes without waiting for the agent's fill or for its read queued in the slice, which is served afterwards
   * - ``FWD_SHARED`` or ``FWD_OWN`` and the receiving agent's outstanding request
     - the forward is answered after the answer to the agent's own request
   * - a writeback and a forward for one line
     - the forward is answered from the writeback buffer; the writeback, served later, is stale and gets ``WB_ACK`` without ``WB_GO``
   * - a writeback and a read of its line that waits for downgrade data
     - the writeback joins the line's queue behind the read and holds no data credit. It is served after the read has completed and is stale, because the read leaves the line shared and the writing agent has no other request for it, so it gets ``WB_ACK`` alone
   * - writebacks of several former owners of one line
     - served in acceptance order; only the writeback of the owner that the entry names gets ``WB_GO``, and the others get ``WB_ACK`` alone
   * - requests for different lines of one set
     - independent; each uses its own way, and the order of their answers is free
   * - a request for a line whose entry is being replaced
     - the request misses, and its DRAM directory read follows the victim's directory write
   * - fills and writebacks competing for the line buffer
     - each gets its own line; the order of fills to different requesters is free
   * - two reads with one memory tag
     - cannot happen: a tag is reused only after the last beat of its read returned
   * - ring access to a register while the core updates it
     - the ring reads a snapshot taken at its request; order between a ring write and core traffic is free

Memory port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_cmd_valid``, ``mem_cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``mem_cmd_op``
     - out
     - 2
     - 0 read line, 1 write line, 2 read directory, 3 write directory
   * - ``mem_cmd_addr``
     - out
     - 32
     - slice-local line address PA[41:10]
   * - ``mem_cmd_tag``
     - out
     - 8
     - read tag, returned with the read data
   * - ``mem_cmd_spare``
     - out
     - 1
     - 0 in this revision
   * - ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_data``, ``mem_wr_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - write data in command order: two beats for a line, one for a directory entry (bits 63:0)
   * - ``mem_rd_valid``, ``mem_rd_ready``, ``mem_rd_data``, ``mem_rd_tag``, ``mem_rd_last``
     - in, out, in, in, in
     - 1, 1, 256, 8, 1
     - read data: two beats for a line, one for a directory entry (bits 63:0)

A transfer takes place in a cycle where valid and ready are both high. A valid, once high, stays
high with its fields unchanged until the transfer. The controller returns the
beats of one read together, and reads with different tags in any order. Line commands to one
address take effect in command order, and so do directory commands to one address. The
controller initializes every directory word to zero (state I) during its own initialization,
which follows every ``rst_n`` because the agents' caches are reset with it, and keeps
``mem_cmd_ready`` low until that is done. ``mem_rd_ready`` does not wait on mesh credits,
because each line read is issued only with a line of the line buffer reserved for it.

In the ``spec`` revision ``mem_cmd_spare`` is 1 on speculative line reads, which use read tags of
kinds 2 and 3, and an owner may answer a forward with ``FWD_CLEAN`` (opcode 3 on ``mesh_in_rsp``).
Both, and the outcomes where a speculative fill meets other traffic, are given in *Speculative
memory reads of the home directory slice*.

Register ring
-------------

The ring carries packets of two 16-bit flits, with ``valid`` high on both, in consecutive
``ring_clk`` cycles. Each slice adds one cycle. Both ring ports are registered, so a flit sampled
at ``ring_in`` on one ``ring_clk`` edge is driven on ``ring_out`` from the next edge. The only
exception is a held read, described below. ``ring_out_data`` is 0 while ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:14
     - command: 1 read, 2 write, 3 response (0 is passed on unchanged)
   * - 0
     - 13:8
     - hop count
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - write data, or read data in a response

A node that receives a read or write with hop count 0 carries it out and passes it on as a
response with hop count 0 and the same address. The response to a read carries the register's
value, and the response to a write carries the data written. Any other read or write is passed
on with the hop count less one, and responses are passed on unchanged. A write therefore takes
effect in exactly one slice, and a read or write that returns to the master with its own command
found no slice at its hop count.

The ring master has one packet on the ring at a time, and it sends the next packet only after
the previous one has come back. A slice relies on this rule whenever it holds a read.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0xD105
     - block identifier
   * - 0x01
     - ``SLICE_ID``
     - RW
     - 0
     - bits 3:0 drive PA[9:6] of output headers, bits 15:4 read as 0
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bit 0 ready (the sweep has ended), bit 1 no entry left for an ordinary request (``PENDING_ENTRIES - 8`` ordinary requests held, or every entry held), bit 2 all 48 fill lines held
   * - 0x04
     - ``ERROR_COUNT``
     - RO, write clears
     - 0
     - unexpected messages, saturating at 0xFFFF
   * - 0x05
     - ``ERROR_LOG``
     - RO
     - 0
     - last unexpected message: bits 1:0 channel (0 request, 1 response, 2 data), bits 5:2 opcode, bits 13:6 ``src``
   * - 0x06
     - ``REQUEST_COUNT``
     - RO
     - 0
     - requests of a known opcode taken into the table, one found unexpected later included, modulo 65536

A read of any other address returns 0, and a write to it or to a read-only register is ignored.
``ERROR_COUNT`` counts every unexpected message, also when several are found in the same ``clk``
cycle. Up to six can be found in one cycle, one of each kind below, and ``ERROR_LOG`` then keeps the
first of them in this order:

1. an unknown opcode on ``mesh_in_req``,
2. an unknown opcode on ``mesh_in_rsp``,
3. an unknown opcode on ``mesh_in_dat``,
4. a request from the line's owner,
5. an acknowledgement for an entry that waits for none of its kind,
6. data for an entry that waits for no data of its kind.

The first three are found in the cycle after the west edge registers the message (its last beat
on ``mesh_in_dat``), and the others later in the pipeline, so messages that arrive in one cycle are
not always found in one cycle. Which message ``ERROR_LOG`` keeps is therefore defined at the ports
only for unexpected messages that are sent apart.

Held reads
~~~~~~~~~~

``STATUS``, ``ERROR_COUNT``, ``ERROR_LOG`` and ``REQUEST_COUNT`` are kept in the core clock domain. A
read of one of them with hop count 0 is held in the slice while the core takes a snapshot of the
register. The slice drops the read's flit 1 and sends the response once the snapshot has crossed
back. The timing of a held read, counted from the ``ring_clk`` edge that samples its flit 0, is:

- the slice asks the core on the next ``ring_clk`` edge,
- the core takes the snapshot within 4 ``clk`` cycles of that edge, outside a core reset,
- flit 0 of the response is driven on ``ring_out`` at most 4 ``ring_clk`` edges after the snapshot.

With the clocks of this slice (8 ``clk`` cycles per ``ring_clk`` cycle), flit 0 of the response is
driven at most 5 ``ring_clk`` cycles after flit 0 of the read was sampled, which is at most 4 cycles
later than an ordinary read. The response reflects the core at the time of the snapshot. One more
cycle is possible when the read arrives less than 3 ``ring_clk`` cycles after the slice's previous
held response left, which only a ring of one slice with a master that turns round within a cycle
can cause.

A write of ``SLICE_ID`` reaches the core within one ``ring_clk`` cycle and 4 ``clk`` cycles of the
``ring_clk`` edge that samples its flit 1. A second ``SLICE_ID`` write that follows within 8
``ring_clk`` cycles waits for the first to reach the core, and the core always ends with the last
value written. A write of ``ERROR_COUNT`` clears the count with the same timing.

Ring and core resets
~~~~~~~~~~~~~~~~~~~~

A ring reset returns ``SLICE_ID`` and ``SCRATCH`` to 0 and discards any packet inside the slice, a
held read included. Because the core keeps its copy of ``SLICE_ID``, a ring reset alone leaves
``SLICE_ID`` reading 0 while output headers still carry the value written before.

After a core reset the core loads ``SLICE_ID`` again from the ring register, within 4 ``clk`` cycles
of the rise of ``rst_n`` if the ring has been out of reset for 4 ``ring_clk`` cycles by then. This is
long before the sweep ends and the first output header can be sent. The core takes no snapshot
during a core reset. A held read whose snapshot was taken before the reset may complete during it,
with the value from before the reset. Otherwise the read waits until the reset has ended, and the
snapshot then taken holds the reset value. A held read that meets a core reset therefore carries
either the value from before the reset or the reset value.

Scan
----

``scan_en`` selects shift in every scan flop of both domains. ``scan_in[15:0]`` and ``scan_out[15:0]``
are the 16 chains. Chain 15 holds the ring domain. In functional mode ``scan_en`` is 0. In the RTL the
scan outputs are tied low; the chains are stitched during layout.
