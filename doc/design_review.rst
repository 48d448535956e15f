Design review of the plan
=========================

The plan of ``dir_slice`` was reviewed once before any design work, by reviewers who had no part in
writing it and who had only the requirements and the plan. They tried to break it by working
concrete cases through it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults
shown with a failing case were reported (R1 to R11), and the plan was corrected for each. A second
reading of the corrected plan found four more cases (R12 to R15). One weakness found by reasoning
(R16) is fixed after the freeze, first for the case that the overload run holds and then, by a new
writeback rule, for the cases that remained. The overload run on the RTL frozen at a48c438 found two
more faults (R17, R18), which are also fixed after the freeze. No requirement was eased.

Testbench runs are named by their ``+test`` value. The message model and the pipeline model are the two
Murphi models described in *Specification of the home directory slice*, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An owned line is evicted from the cache, so DRAM holds M for its owner. The owner then writes the line back, the writeback misses, loads that word and leaves the cached entry in I. As first planned, an I entry was replaced without a write, so DRAM kept the old owner, and a later read sent an intervention to an agent that held nothing and never completed.
     - high
     - Every replaced way that holds a line is written to DRAM, state I included. The spare state code became F (free way), set by the sweep after reset, and only F ways are replaced without a write.
     - pipeline model, misses run
   * - R2
     - Two requests for different lines of one set are accepted on consecutive cycles. The first picks a free way or a victim, but its update reaches the update buffer only after the second request's compare, so the second picks the same way or hits the victim being evicted, and an entry is overwritten without a DRAM write.
     - high
     - A request whose set equals that of the lookup one cycle ahead holds its way read for one cycle, so that the update ahead is in the update buffer when its compare runs.
     - pipeline model, burst run, models run (misses one and two cycles apart behind seven held ways)
   * - R3
     - A writeback's write command enters the memory port while its data is still in the mesh. Data of later writebacks then takes every data credit and line, and since write data follows command order, the first writeback's data can never enter.
     - high
     - A writeback's write command goes to the memory port only once both of its beats are in its line.
     - credits run
   * - R4
     - A request joins a line's queue at the edge where the line's head retires. The head is freed with its tail flag still set, so no successor is recorded and the request waits for ever, holding its entry.
     - high
     - A join that meets the retirement of its head at the same edge becomes a new head from the accept logic, with its own lookup.
     - pipeline model, burst and races runs (a join at every offset), models run (same-line requests spaced 1 to 14 cycles)
   * - R5
     - As first planned, a miss used the single-port ways five times (lookup, busy mark, fill write, replay lookup, update) and a join three times. With 10% misses that is 2.3 port cycles a request, so one request every two cycles could not be sustained.
     - high
     - Way reservations are kept in flops beside the table, the DRAM word goes straight to the protocol stage and is written once as the request's update, and a retiring head hands its final entry and way to its successor without a second lookup. Every request then uses the port at most twice.
     - workload run, with about 10% directory misses and 25% same-line joins, at 2.0 cycles a request
   * - R6
     - Reads of owned lines fill the table and wait for downgrade data. Other owners evict, and their data takes the data credits, but the writeback headers wait in the request FIFO behind a request that needs a free entry. No entry frees and no credit returns.
     - high
     - Writebacks have their own ingress queue and 8 table entries that ordinary requests cannot take, so a writeback header always enters the table. Since the fix of R16 a writeback's data is sent only on the slice's ``WB_GO``, so writeback data never holds the data credits that the downgrade data needs.
     - credits run, with the table full of reads of owned lines and the downgrade data last
   * - R7
     - After power-up or scan shift the way macros hold random words. Clearing 256 sets takes longer than the minimum reset, so a request in the first cycle after reset reads garbage and may write a random victim to DRAM.
     - medium
     - The slice sweeps all sets to F after ``rst_n`` and returns its initial credits only when the sweep ends. The interface gives the sweep time.
     - reset_core run, reset at its minimum length from a random state, then a request in the first cycle that credits allow
   * - R8
     - If ``rst_n`` reset one slice alone, a line write cut after its first beat would shift every later write at the memory controller by a beat, and read data from before the reset would be taken by a new read with the same tag.
     - high
     - ``rst_n`` is the reset of the chip's core clock domain, which resets the mesh stop and the memory controller's ports with the slice. A reset of one slice alone is not supported, and the interface says so. A reset of the ring domain alone remains supported.
     - reset_core run (mesh and memory models reset with the slice, ring running), reset_ring run (core traffic running)
   * - R9
     - Every line-buffer macro holds 64 bits of each beat, so a vertical cut through the buffer crosses at least 512 data wires. In a 36 um south band only M6 and a thin M4 strip cross the macros, and over 100 wires spill into the middle band where the way outputs converge.
     - medium
     - The south band is 42 um, with a 6 um routing strip above the line-buffer macros kept free of way outputs.
     - global-route congestion map of the first routed run
   * - R10
     - The block was given the whole static IR limit of 2.5% from its M9 pins, while the chip's grid above adds its own drop in series.
     - medium
     - The block's grid is held to 1.5% on each rail, so that the chip's grid keeps 1% of the 2.5%, and the integration notes state the block's figure.
     - ir check at 1.5%, the bar of the specification's limits
   * - R11
     - In ``spec`` a read of an owned line writes its speculative fill and the owner's downgrade data into the line buffer, four write beats a request on one write port, so such reads run at one every four cycles.
     - medium
     - A speculative fill for an owned line is squashed at F1 without a write unless the owner has already answered without data. An ordinary read follows if the owner answers without data later.
     - workload run of ``spec`` with reads of owned lines, at 2.0 cycles a request
   * - R12
     - A request for a line whose way is reserved as a victim by a miss in progress hits that old way. Its update then lands in a way that is being replaced, and the line's directory update is lost.
     - high
     - Hits on ways reserved by other table entries are masked. The request misses and picks another victim, and its DRAM directory read follows the victim's directory write in the memory port's in-order queue.
     - pipeline model, misses run
   * - R13
     - An upgrade finds a coarse-vector entry. The group bit cannot tell whether the requester still holds the line, so a grant of ownership without data could go to an agent that no longer has it.
     - high
     - An upgrade that finds the coarse format, or comes from an agent that is not among the pointers, is served as a read for ownership with data.
     - message model (with a cut-down coarse format), fanout run
   * - R14
     - The memory port had no ordering rule for a write and a later read of one address, so a directory read after a victim's directory write, or a line read after a writeback, could return the old word or data.
     - high
     - The interface states that line commands to one address, and directory commands to one address, take effect in command order. The slice keeps one in-order command queue. The testbench's memory model reorders everything else.
     - misses run
   * - R15
     - Nothing initialized the directory words in DRAM, so the first miss to a line could load a random state and sharer set.
     - high
     - The all-zero word encodes I. The memory controller writes the directory words to zero during its own initialization and holds ``mem_cmd_ready`` low until done, and it does so again after every ``rst_n``, which resets the whole core clock domain of the chip, the agents' caches and the memory controller included. The slice does not write the DRAM directory at reset and relies on the controller for this.
     - reset_core run, whose memory model clears its directory store at every ``rst_n`` and holds ready low for 20 to 420 cycles; a model that keeps the store through ``rst_n`` makes the run hang, as it must
   * - R16
     - Each message class has one untyped credit pool. Writeback data that arrives before its header can fill every ingress data line, while the request class is blocked behind reads that wait in a full table for downgrade data, which needs a data credit. Writebacks have reserved table entries, but a writeback header still needs a request credit, and every request credit is held by a request waiting for a free entry, so nothing moves. The first fix gave downgrade data credits of its own (8 + k for k entries waiting, up to 16 ingress lines), which left two cases open. Writebacks whose data is in the slice and whose headers cannot reach the table still hang it once they hold all 8 + k credits, either because every request credit is held by requests that wait for an entry (k at least 1, 9 to 16 writebacks) or because the headers wait behind the writeback queue's head, whose own data has no credit left. The second case needs no read: with k = 0, 9 writebacks hang the slice, one at the queue's head whose data comes last and 8 whose data fills the lines.
     - high
     - A writeback's data follows its header and is sent only when the slice asks for it. The writeback's pass at the head of its line checks owner and revision. A current writeback gets ``WB_GO`` (response opcode 4, with the entry in ``home``) and waits for ``WB_DATA`` as a read waits for ``DG_DATA``, and a stale one gets ``WB_ACK`` alone and sends no data. Every data message in the slice is then awaited by an entry that completes as soon as it is in, so data credits never wait for request credits or entries, and the credits for k waiting entries cover ``WB_GO`` too. ``WB_GO`` from the writeback's accept was rejected, because later writebacks of one line would get it too and could fill the lines while the head's data is out. A writeback sent whole on the data class was rejected too, because stale writebacks queued behind a read that waits for downgrade data can hold all 8 kept entries while complete writebacks outside the table hold every data credit. This is an RTL change after the freeze, made for this finding. It adds an agent rule to the interface and changes no port or pin.
     - message model (credits, the writeback queue and the table at a small scale, with reads of a second line), which hangs on the rule before the fix and on ``WB_GO`` from the accept; overload run once its agents follow the new rule
   * - R17
     - Former owners of one line write back in turn, each writeback answering the next read for ownership from its buffer, with their data ahead of the headers. The data takes all 8 ingress lines. A read of the line then sends ``FWD_SHARED`` to the last owner and waits for its ``DG_DATA``, which needs a data credit. The writeback headers enter the table through their reserved entries but join the line's queue behind that read, so no line is freed and the slice hangs with the table nearly empty. Eight reads of owned lines with each owner's writeback of its own line queued behind the read hang the same way. The fix of R6 let a writeback enter the table, which does not free its line while it waits in a queue.
     - high
     - A writeback queued behind a read that waits for downgrade data is stale, because the read leaves the line shared and only the writeback's own agent could own it again, and that agent has no other request for the line. It was first fixed by releasing the queued writeback's ingress line at once. Since the fix of R16 no writeback data is sent before ``WB_GO`` from the head of the line, so the queued writeback holds no line, and it is served as stale with ``WB_ACK`` alone after the read. The early release was removed.
     - overload run (former owners' writebacks behind a read), message model (a writeback queued behind a downgrade)
   * - R18
     - Unexpected messages arrive on the three input channels in the same cycles. ``mesh_ingress`` passed on one report a cycle and a channel that reported again overwrote its waiting report, and the table's four-entry report queue dropped reports when full. 451 of 600 messages were counted, while the interface requires every one to be counted.
     - medium
     - Each reporter passes on the number of unexpected messages found in the cycle, up to three, with one of their reports for ``ERROR_LOG``, and ``ERROR_COUNT`` adds both counts. No report queue is left.
     - overload run (600 messages on all channels at once, and saturation at 0xFFFF)

Speculative memory reads
------------------------

*Speculative memory reads of the home directory slice*, which changes the architecture of ``spec``,
was reviewed in the same way before its RTL, with only the requirements and the specification in
hand. Seven cases failed (S1 to S7). S1 to S5 are fixed in that note. S6 is decided, S7 waits for
the placement of ``spec``, and S8 was found by the ``spec`` workload run. The hazard cases named below are those of that note, each a directed run of the ``spec``
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - One ``RD_SHARED`` finds an owner and records a kind 3 read in slot 3, which is loaded into the pick register at E5. At E6 the arbiter takes it, and the pick register is reloaded at the same edge with the lowest slot that waits to be sent. Slot 3 was to be marked sent only at that edge, so it still waits, is loaded again and sends tag {11, 3} a second time at E7. The second pair of beats finds the slot freed, or taken by the entry's next request.
     - high
     - A slot is marked picked at the edge that loads it into the pick register, and the pick takes only slots not yet picked. The take depends on flops only, so the flag is set about 565 ps after the clock, a path that the note's timing section now lists.
     - hazard cases 12 and 23, in which the memory model fails on a tag reused before its data returned
   * - S2
     - Entry 5's ``RD_OWN`` records a kind 3 read, which waits behind a queued line write. The owner answers with the line and ``FWD_ACK``, the slot goes to drop and entry 5 retires. Entry 5 is given to a ``RD_SHARED`` of another line, which records nothing because the slot is busy, and whose owner answers ``FWD_CLEAN``. The state table entered use on a ``FWD_CLEAN`` "for a slot whose first beat was not squashed" without naming the state left, so the old read moved from drop to use. Its beats went west as a second ``FILL_OWN`` to a requester already served, and their ``fill_done`` retired the new request before its own fill. A DRAM word of I for a new request that misses does the same.
     - high
     - Every transition names the state it leaves: the DRAM word acts on open, the last ``INV_ACK`` on hold, and ``FWD_CLEAN``, ``FWD_ACK`` and ``DG_DATA`` on owner. Drop is final. An entry retires with its slot busy only in drop, which an assertion in the scoreboard checks, so no event of a later request reaches a read that an earlier one left behind.
     - hazard cases 8 and 24, and the assertion
   * - S3
     - A ``RD_OWN`` whose DRAM word shows S with other sharers keeps both beats (hold), and so does a ``RD_SHARED`` that misses. The first one's last ``INV_ACK`` is taken at the edge where the second one's DRAM word pass registers I, so both slots reach use at once. The stage queue had one release port, so one line was never pushed, its fill never left and its entry and line queue waited for ever. ``FWD_CLEAN`` and a DRAM word at one edge do the same.
     - high
     - A slot that reaches use with a kept first beat sets a release flag on its fill line. The release port pushes the lowest flagged line each cycle.
     - hazard case 25, with both events at one edge, with and without an F1 beat staged in the next cycle
   * - S4
     - A kind 2 read keeps both beats in fill line 20, which sets the line's second-beat-written flag. Its DRAM word names an owner, who answers with the line and ``FWD_ACK``, and line 20 is freed after its last beat. ``base`` clears the staging flags only at ``fill_done``, so the flag stays set. Line 20 goes to an ordinary read whose first beat is staged. The staged read sends beat 0 and at once reads beat 1, the dropped data, as the second half of the fill, and ``fill_done`` frees the line before the true second beat lands in it. The free count of ``base`` also takes one line a cycle, while three can be freed.
     - high
     - A line freed without a ``fill_done`` has its staging flags cleared at that edge. The F1 register frees the line of a squashed last beat or of the last kept beat of a dropped slot, a kept line that reaches drop later is flagged and freed one a cycle, and the free count takes up to three lines a cycle.
     - hazard case 26
   * - S5
     - The controller could serve any read with ``mem_cmd_spare`` high after ordinary reads that arrived later. A kind 2 read replaces the line read of a miss, and its data is used whenever the DRAM word shows I or S. In a stream of hits that read memory, with 10% misses, every later ordinary read could pass a miss's fill, so a miss lost the latency bound that ``base`` gives it.
     - medium
     - The controller may defer only kind 3 reads, and serves a kind 2 read as an ordinary read. It states how long it may defer a kind 3 read, since that read holds a fill line until its data returns.
     - ``spec`` workload run with a memory model that defers kind 3 reads behind later ordinary reads, miss fill latency measured against ``base``
   * - S6
     - Under the agent rules of the interface an owner always sends the line, from its cache or its writeback buffer, so the requirement to drop the fill when the owner's data supplies the line is met with every kind 3 fill squashed. ``FWD_CLEAN`` exists only to use a kind 3 fill, and for it every kind 3 read takes one of the 48 fill lines from recording to its last beat, which ``base`` never takes for a read of an owned line. At one such read every two cycles the lines last only while spare reads return within 96 cycles on average, beyond which acceptance waits for room and ``spec`` runs slower than ``base``. The message also adds an agent rule that the requirements do not ask for, and a ``base`` slice counts it as an error.
     - medium
     - Kept. The requirements ask the slice to use the fill when the owner answers without data, and that answer is ``FWD_CLEAN``. Its agent rule is given in the note, and the ``spec`` workload run measures the cost in fill lines and read data (run SP2).
     - message model with the owner's answers of ``spec``; ``spec`` workload run with reads of owned lines, fill line residence measured
   * - S7
     - ``spec`` is estimated at 57.8% after timing repair, above the 56% that the floorplan check holds in the frozen outline, and the note left the choice open. Of the 1,472 slot flops, 1,024 hold line addresses that the fill header of the slot's fill line already holds. The whole scoreboard is placed beside the table, where run R7 has its worst setup path (ingress queue to ``entry_line``, -42.5 ps, with one buffer stage of 820 ps) and its worst VDD drop (3.75% at the table's payload macro).
     - medium
     - Open. The trial synthesis of ``spec`` gives 84,068 cells against the base's 74,056 (+10,012, of them 5,830 in the scoreboard) and +1,320 um2 (3.6% of the core), against the note's 4,150 cells and 830 um2, for about 56% placed. The slimmer scoreboard above (state, beat flags and fill line beside the table, a four-entry command FIFO beside the arbiter) would remove about 960 flops and the pick select. The placement of ``spec`` in the frozen outline decides. Run SL2 placed it with the base's flow at 55% after detailed placement and 58% after global route, with no overflow and -4.7 ps at SS on a base path; its route's first pass left 23,561 markers against the base's 17,782, and it routed to 0 markers on the fifth pass. Its final database is signed off at 57.6% utilization, with setup +3.0 ps at SS and IR 1.43% at the table's payload macro; the utilization band and the 60% density beside the spec logic (65.5%, 64.8%, 72.4%) stay missed, listed in signoff/pending. Run SB1 built the slimmer scoreboard's area without its function (no full check, the FIFO in record order): 55.7% after the clock tree's repair against SL2's 57.0%, about 56.3% final by SL2's growth, so the slimmer scoreboard alone cannot reach the band and was not designed. Run P1 placed ``spec`` at a global target density of 0.56: 59.3%, 60.7% and 64.4% beside the table, the arbiter and the bypass after the clock tree's repair, 57.1% utilization, and -16.4 ps at SS on the accept path where SL2 was met; the flow stayed at 0.60. Run R14's flow places at 0.52 and makes room for the clock tree's gate copies by an incremental placement, with the registers grouped again: ``spec`` signs off on it (setup +3.4 ps at SS) at 57.6% utilization with 59.0%, 56.1% and 66.0% beside the table, the arbiter and the bypass, so the table and the arbiter now meet 60%, and the band and the bypass stay missed. The requirements give spec's about 54% at RTL freeze, in the same terms as the base's 50%, which the floorplan stage measures: spec measures 52.7% there (run A3). The specification now holds each revision's final utilization to its requirement plus 6 points for the flow's growth (3.9 and 4.4 points in R14), 60% for spec, which R14's 57.6% meets. The density beside the fill bypass stays missed and listed.
     - trial synthesis and placement of ``spec``: floorplan check, the accept path group against R7's -42.5 ps, static IR at the table macro against R7's 3.75%; runs SB1 and P1
   * - S8
     - The ``spec`` workload run, with reads of owned lines in its mix, gave 2.144 cycles a request against 2.0. Kept fills staged behind released lines sent every fill that arrived behind them through the line buffer's write port until the stage queue emptied, because ``base`` lets a fill bypass only when no staged fill waits. The ingress data queue then backed up, ``mem_rd_ready`` was low in 540 cycles of a 4,073-cycle window, and memory read data, at 1.86 beats a request the busiest port of the mix, lost those cycles.
     - high
     - A pass beat may bypass ahead of staged lines when F2 is between fills and the egress has a data credit, and a staged line that has waited 15 cycles closes the bypass to first beats until it gets through. ``mem_rd_ready`` falls at a backlog of two ingress beats, which the 4-beat queue absorbs, and an assertion checks that the queue never overflows. Either change alone missed (2.063, and 1.974 to 2.024).
     - ``spec`` workload run (run SP2: 1.931 cycles a request, seeds 1 to 20 at 1.903 to 1.966), and the queue and bypass assertions

Speed grade restructure
-----------------------

For the 850 MHz grade the RTL was restructured in five places, each meant to keep every port the
same in every cycle: registered heads for the request and writeback FIFOs with thermometer fill
levels, the candidate's line written into the lowest free table entry ahead of the accept decision,
the update buffer's bypass compared per slot, local copies of ``result_valid`` for the pass select,
and the write data port decoded a cycle ahead. One reviewer who had no part in the change read it
with the requirements and the specification in hand, and tried the corner cases in side-by-side
runs of the old and new modules. No case changed a port within the interface rules.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The first form of the write port fed ``mem_wr_ready`` through logic into the D pins of 258 flops (``mem_wr_data``, ``mem_wr_last``, ``mem_wr_valid``), against the rule that every port is registered at the edge. Each of those flops would have become a port register, with the input's 625 ps budget and its hold and skew checks.
     - medium
     - ``mem_wr_ready`` is registered again, in nine copies with no logic in front: one for the FIFO and one for each 32-bit lane of the port. Both outcomes of the next transfer are decoded a cycle ahead into one-hot selects, one copy a lane, so each port bit is one select mux and an and-or from flops, and no select net reaches more than 33 bits.
     - testbench on base and spec; side-by-side runs of the old and new ``memory_port`` (100 M cycles, two planted one-cycle faults caught)
   * - V2
     - The writeback fill level is chosen by ``wb_ready`` between two values formed early. If ``wb_ready`` were high with no writeback at the head while one arrives, the level stayed at 0 while the tail advanced, and the writeback was lost. Today ``wb_ready`` implies ``wb_valid``, so the case cannot occur.
     - low
     - The level taken at ``wb_ready`` is formed from ``wb_valid`` alone, at no cost in timing. Assertions hold ``req_ready`` to ``req_valid``, ``wb_ready`` to ``wb_valid``, and forbid a push into a full request FIFO or writeback queue.
     - the assertions, compiled into every testbench run; side-by-side runs of ``mesh_ingress`` with ready forced without valid
   * - V3
     - A ninth request header, which breaks the mesh stop's credit rule, wraps the old count but saturates the new fill level, so the two designs answer differently.
     - none
     - Outside the interface, and wrong in both. The push assertion of V2 now stops the run.
     - the push assertions
   * - V4
     - The synthesis selection that keeps the writeback head register ungated might match no cell, which would put the accept decision on a clock gate's enable.
     - none found
     - It matches the 57 flops of the register (1,882 ungated flops in all). Two stale patterns that matched nothing (``held_entry``, ``held_line``) are removed.
     - the count in ``synth_ungated.txt``
   * - V5
     - The testbench cannot tell a wrong pick among buffered directory words: a copy of the new bypass that takes the oldest word of a set and way instead of the youngest passed every run, and gave 12,399 differences in a side-by-side run.
     - low
     - A module testbench of ``directory_cache`` against a reference model (see the verification notes). The burst run later gained a case that holds the way port busy, so that several words of one way wait in the buffer when a writeback is looked up.
     - module test of the directory cache; burst run
