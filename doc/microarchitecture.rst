Microarchitecture of the home directory slice
=============================================

This note fixes the units of ``dir_slice`` and the signals between them. Types and field
positions are in ``rtl/dir_pkg.sv``. Every unit runs on ``clk`` with the synchronized core reset
``core_rst_n`` (active low, synchronous inside the units), except the ring units. No register has
an asynchronous reset, because no ASAP7 scan flop has one.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dir_slice``
     - top level: ports, reset synchronizers, unit instances
   * - ``mesh_ingress``
     - west input registers, 8-entry request FIFO, 8-entry writeback queue, 8-entry response FIFO, the 16 ingress data lines (lines 0 to 15 of the line buffer) and their keys, credit return
   * - ``mesh_egress``
     - credit counters, forward and response queues, west output registers
   * - ``pending_table``
     - line-address CAM in flops, accept stage, allocation with 8 entries reserved for writebacks, per-line queues and the link queue, way reservations, wait state of each entry, scheduler, hand-over, the ``pending_sram`` payload macro
   * - ``directory_cache``
     - eight ``way_sram`` macros, the clear sweep after reset, lookup register, tag compare, hit select, replacement, update buffer
   * - ``protocol_engine``
     - protocol pass (next state and actions), invalidation fan-out, output registers towards the egress and memory port
   * - ``line_buffer``
     - four ``line_sram`` macros, fill lines 16 to 63 and their fill headers, fill bypass, read and write port arbitration
   * - ``memory_port``
     - command queue and arbiter, east command register, write data sequencing, read data steering by tag
   * - ``ring_node``, ``ring_registers``
     - ring hop logic on ``ring_clk``, ring registers, handshake crossings to ``clk``
   * - ``way_sram``, ``line_sram``, ``pending_sram``, ``synchronizer``, ``reset_synchronizer``
     - wrappers of the macros and of the synchronizing flops

Clock gates are not written in the RTL. Synthesis infers them per enable group with
``ICGx1_ASAP7_75t_R``, and their test enable is tied to ``scan_en`` during scan insertion.

Request pipeline
----------------

Edges are counted from E0, the edge that loads ``mesh_in_req_hdr`` into the ingress input
register.

- E0: ``mesh_ingress`` registers the header. With its FIFO empty, the register drives the
  request head directly (bypass), so the request can be accepted at E1.
- E1: ``pending_table`` accepts: CAM match against every valid entry, join or allocate, payload
  write. In the cycle before E1 the way macros are read at the candidate's set (``way_read_*``).
- E2: ``directory_cache`` registers the compare result: hit, hit way, hit entry, victim way
  and victim entry. Update-buffer entries of the set replace the macro words. Hits on ways
  reserved by other table entries are masked.
- E3: ``protocol_engine`` registers the pass: entry update into the update buffer, messages to
  ``mesh_egress``, commands to ``memory_port``, the entry's wait state to ``pending_table``.
- E4: ``memory_port`` loads the command queue (bypassed when empty).
- E5: ``memory_port`` loads the east command register.

A fill beat is registered by ``memory_port`` at F0 and by ``line_buffer`` at F1, selected against
staged fills at F2, and loaded into ``mesh_egress``'s output register at F3. A beat at F1 goes
straight to F2 (bypass) when no staged fill waits and F2 is free or sending. Only a beat that
cannot bypass is written into its line, because a bypassed beat is never read back. Fills that
bypass therefore leave the write port to writeback and downgrade data.

Staged beats win the line buffer's write port, and ingress beats that lose it wait in the
four-beat ingress queue of ``mesh_ingress``. ``mem_rd_ready`` falls while two or more beats will wait in that
queue after the edge. It is registered, so two fill beats already past it can still take the write
port, which the queue absorbs only while at most two beats wait. An assertion in ``mesh_ingress``
checks that the queue never overflows.

Accept stage rules
------------------

- A writeback header has priority over a request head. Its data is not needed for acceptance.
- A request that matches a valid entry's line joins behind the line's tail. Its payload is
  written to the macro and the old tail's link goes into a four-entry link queue, which drains
  into the macro's link field when the write port is free. Acceptance stalls while the link queue
  is full.
- A request whose matched tail is the head retiring at the same edge is accepted as a new
  head, and its own lookup is used.
- A new head is not accepted when the lookup of the previous cycle was for the same set
  (same-set hold), when the way port is given to an update-buffer drain, when seven heads
  already hold ways in its set (a writeback may take the eighth, so that a writeback header, which
  holds a request credit, does not wait behind reads of its set), or when ``protocol_engine``
  reports too little room downstream.
- Ordinary requests use at most ``PENDING_ENTRIES - 8`` entries. Writebacks may use any entry.
- The ways are read only for a candidate that has an entry, is not held behind its set and has
  room downstream. Otherwise the cycle goes to an update-buffer drain. None of these terms
  depends on the CAM match, so a join still spends a way read when the update buffer is not
  full.

Room downstream means room for every pass that can reach the protocol stage before the new
head: the pass now in the protocol stage, the head in the lookup stage and the new head itself.
Each is charged one forward job, one response, two command slots and one fill line, because a
pass cannot stall.

Data credits
------------

The 16 ingress lines hold writeback and downgrade data alike, and a data message takes the lowest
free line at its first beat. Its last beat finds the line by its kind, ``src`` and ``home``. Every
data message is awaited by the entry whose pass sent ``FWD_SHARED`` or ``WB_GO``, and that entry is
scheduled for its ``COMPLETE`` pass as soon as both beats are written, so a busy line waits only for
the pass and its memory write. ``mesh_ingress`` keeps a pool of data credits in circulation: owed,
held by the mesh stop, or spent on a message or a busy line. The pool starts at 8 and its size is 8
plus ``dg_waiting``. A pool below its size adds one owed credit a cycle. A pool above its size sends
none and retires owed credits one a cycle, so a credit freed after its data is not sent again while
fewer entries wait. Credits given and not used plus busy lines therefore never exceed 16.

A pulse is sent only while the mesh stop holds fewer than 8 credits. The slice counts the stop's
credits from its own pulse decision to the last beat of a message, which is never below the stop's
own count, so the stop never holds more than 8.

``pending_table`` counts the set wait flags of its entries and registers the sum, saturated at 8,
as ``dg_waiting``. A flag (``entry_wait_dg``) is set only by a pass that sends ``FWD_SHARED`` or
``WB_GO`` and cleared only by the ``DG_DATA`` or ``WB_DATA`` that the table takes for it, and reset
clears all of them, so the count is exact and stays off the accept stage. The table takes data
only for an entry of the same kind, a writeback entry for ``WB_DATA`` and a read for ``DG_DATA``.

Way reservations
----------------

A head's way (its hit way, or its victim on a miss) is reserved from the edge that registers the
compare result (E2). During the cycle after E2 the reservation is the lookup register itself, and
from E3 on it is the entry's way flag beside the table. The count of held ways in a candidate's
set includes the lookup register but not the head in the lookup stage. That head is covered by the
same-set hold, which keeps a second head of one set at least two cycles behind the first. A
hand-over moves the reservation from the retiring head to its successor at one edge, so the way
is never free in between.

Update buffer
-------------

- A pass writes the way when it reads the entry: a lookup hit, a DRAM word or a hand-over. A
  ``COMPLETE`` pass and a miss's lookup pass write no way.
- A second update of a buffered way is queued behind the first. A lookup takes the youngest
  buffered word of each way of its set, and the drains write the ways in order, so the macro
  ends with the newest word.
- A full buffer always drains, because no lookup is issued while it is full, and it takes a new
  update at the same edge.

Wait state and scheduling
-------------------------

After its pass, an entry either retires or waits for some of: a count of ``INV_ACK``, a
``FWD_ACK``, ``DG_DATA`` or ``WB_DATA``, its DRAM directory word, or the end of its fill. When the
waits clear it retires or is scheduled for another pass. Kinds of pass: ``FRESH`` (lookup result),
``INFO`` (directory word from DRAM, or the entry handed over by a retiring head), ``COMPLETE``
(after acknowledgements or data).

The scheduler reads one payload a cycle from the macro. The word waits in a stage register while
the pass register ahead of it is full, and the next read is issued at the edge where the stage
moves on, so one scheduled pass a cycle can reach ``protocol_engine``. A lookup result has priority
over a scheduled pass in the protocol stage. The retire port's link read has priority over the
scheduler on the macro's read port, so the stage keeps its own copy of the payload after its
first cycle.

A writeback is served like a read of an owned line. Its ``FRESH`` or ``INFO`` pass checks the
owner and revision. A current writeback writes I into the update buffer, sends ``WB_GO`` with its
entry in ``home`` and waits for ``WB_DATA``. Its ``COMPLETE`` pass sends the line write from the
data's ingress line and ``WB_ACK``, and retires. A stale writeback sends ``WB_ACK`` and retires in
its first pass, and no data follows. A writeback queued behind a read that waits for downgrade
data therefore holds no ingress line, and it is served as stale after the read.

A retiring head with a successor copies its directory information and way to the successor,
which is scheduled with an ``INFO`` pass. The successor is found from the link queue, the payload
write register or the link field of the macro, newest first. A link in the link queue is removed
at the hand-over that uses it. Without this, the retiring head's entry could be allocated again
and gain a second link before the first drains, and the search would have two candidates. An
entry therefore has at most one live link in the queue, and a removed link drains without a write.

Signals between units
---------------------

``mesh_ingress`` to ``pending_table``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Type
     - Meaning
   * - ``req_valid``, ``req``, ``req_ready``
     - out, out, in
     - 1, ``ingress_request_t``, 1
     - head of the request FIFO (not writebacks)
   * - ``wb_valid``, ``wb``, ``wb_ready``
     - out, out, in
     - 1, ``ingress_request_t``, 1
     - head of the writeback queue
   * - ``rsp_valid``, ``rsp``
     - out, out
     - 1, ``ingress_response_t``
     - acknowledgement, always taken
   * - ``dg_valid``, ``dg_writeback``, ``dg_home``, ``dg_src``, ``dg_line``
     - out
     - 1, 1, 6, 8, 4
     - downgrade data, or writeback data (``dg_writeback``), complete in an ingress line, with its sender (``dg_src``), always taken
   * - ``dg_waiting``
     - in
     - 4
     - entries that wait for downgrade or writeback data, registered and saturated at 8

``mesh_ingress`` and the others:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``sweep_done``
     - ``directory_cache`` to ``mesh_ingress``
     - credits are returned only once the sweep after reset has ended
   * - ``ingress_wr_valid``, ``ingress_wr_line``, ``ingress_wr_beat``, ``ingress_wr_data``, ``ingress_wr_ready``
     - ``mesh_ingress`` to ``line_buffer``
     - data beat into an ingress line (line 0 to 15)
   * - ``line_write_done_valid``, ``line_write_done_line``
     - ``memory_port`` to ``mesh_ingress``
     - both beats of an ingress line have gone to ``mem_wr``; the line and its data credit are free
   * - ``line_drop_valid``, ``line_drop_line``
     - ``protocol_engine`` to ``mesh_ingress``
     - unexpected data is dropped; the line and its data credit are free
   * - ``unexpected_count[1:0]``, ``unexpected_info``
     - ``mesh_ingress`` and ``pending_table`` to ``ring_registers``
     - the number of unexpected messages found in the cycle (0 to 3), and one of them in the ``ERROR_LOG`` layout (14 bits). ``mesh_ingress`` gives the lowest channel, and ``pending_table`` gives the owner's request ahead of the acknowledgement and the data.

``protocol_engine`` to ``mesh_egress`` and ``memory_port``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Type
     - Meaning
   * - ``fwd_push``, ``fwd_msg``
     - out
     - 1, ``egress_msg_t``
     - one forward or invalidation
   * - ``rsp_push``, ``rsp_msg``
     - out
     - 1, ``egress_msg_t``
     - one grant or acknowledgement
   * - ``fwd_space``, ``rsp_space``
     - in
     - 4, 4
     - free queue slots, not counting a push visible in the same cycle
   * - ``cmd_push[1:0]``, ``cmd[0:1]``
     - out
     - 2, ``mem_request_t``
     - up to two commands a cycle, slot 0 first (a victim's directory write ahead of the directory read)
   * - ``cmd_space``
     - in
     - 4
     - free command queue slots, not counting pushes visible in the same cycle
   * - ``fill_lines_free``
     - in
     - 6
     - free fill lines in ``line_buffer``, not counting reads visible in the same cycle

``memory_port``, ``line_buffer`` and ``pending_table``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``fill_alloc_valid``, ``fill_alloc_header``, ``fill_alloc_line``
     - ``memory_port`` and ``line_buffer``
     - a line read takes the free fill line that ``line_buffer`` offers and stores its fill header (``egress_msg_t``, ``home`` included)
   * - ``fill_beat_valid``, ``fill_beat_line``, ``fill_beat_index``, ``fill_beat_data``
     - ``memory_port`` to ``line_buffer``
     - a line read beat from the F0 register; always taken
   * - ``line_read_valid``, ``line_read_line``, ``line_read_beat``, ``line_read_ready``, ``line_read_data``
     - ``memory_port`` and ``line_buffer``
     - a beat of an ingress line for ``mem_wr``; data one cycle after the accepted request
   * - ``dat_valid``, ``dat_msg``, ``dat_data``, ``dat_last``, ``dat_ready``
     - ``line_buffer`` to ``mesh_egress``
     - a fill beat into the west data register (F3)
   * - ``fill_done_valid``, ``fill_done_home``
     - ``line_buffer`` to ``pending_table``
     - the last beat of a fill has gone to the egress; its line is free
   * - ``dir_read_valid``, ``dir_read_home``, ``dir_read_data``
     - ``memory_port`` to ``pending_table``
     - a DRAM directory word for a waiting entry; always taken

``pending_table`` and ``protocol_engine``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``lookup_valid``, ``accept_room``
     - ``pending_table`` to ``protocol_engine``, and back
     - a head is in the lookup stage, and there is room downstream for a new head
   * - ``sched_valid``, ``sched_entry``, ``sched_request``, ``sched_info``, ``sched_way``, ``sched_taken``
     - ``pending_table`` to ``protocol_engine``, ``sched_taken`` back
     - a scheduled pass from the stage register, held until taken
   * - ``sched_complete``, ``sched_grant``, ``sched_dg_line``
     - ``pending_table`` to ``protocol_engine``
     - a ``COMPLETE`` pass, whether it ends with a ``GRANT``, and the ingress line holding its data
   * - ``pass_valid``, ``pass_entry``, ``pass_retire``, ``pass_wait_*``, ``pass_ack_count``, ``pass_grant``, ``pass_info``
     - ``protocol_engine`` to ``pending_table``
     - the pass result (E3): retirement or the waits, and the entry's new directory information
   * - ``pass_unexpected``, ``pass_unexpected_info``
     - ``protocol_engine`` to ``pending_table``
     - a request from the line's owner, for the error report
   * - ``dg_drop_valid``, ``dg_drop_line``
     - ``pending_table`` to ``protocol_engine``
     - data for an entry that waits for none of its kind; its ingress line is dropped

``ring_registers`` (core side):

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``slice_id[3:0]``
     - out
     - ``SLICE_ID``, held in the core domain
   * - ``status_ready``, ``status_table_full``, ``status_lines_full``
     - in
     - ``STATUS`` bits
   * - ``request_accepted``
     - in
     - pulse for ``REQUEST_COUNT``
   * - ``unexpected_count[0:1]``, ``unexpected_info[0:1]``
     - in
     - two reporters (0 ``mesh_ingress``, 1 ``pending_table``), 2 bits of count each. ``ERROR_COUNT`` adds both counts, up to 6 a cycle, and saturates at 0xFFFF. ``ERROR_LOG`` takes the report of ``mesh_ingress`` when both report.
