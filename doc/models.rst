Protocol and pipeline models
============================

We check the directory protocol and the request pipeline with Murphi models before their RTL
is written. The message model follows one line through the protocol with three caching
agents. The pipeline model runs the accept, lookup and protocol stages of the slice cycle by
cycle over a small directory. The message model of ``spec`` adds the speculative memory reads
and ``FWD_CLEAN`` of that revision to the message model, which stays as it is and keeps
checking ``base``. All three are checked exhaustively by rumur, and every state of every run
is compared against the checks listed below.

``make model`` runs ``model/run_models.sh``, which generates each verifier with rumur,
compiles it with ``cc -O2 -mcx16``, runs it on four threads under a limit of 300 s and fails
on any error, unreached cover, time-out or missing tool. It is not part of CI.

Results
-------

Measured with rumur 2025.02.02 on four threads, with the settings that are checked in. The
run times are the range over our runs on a shared machine, with the four threads held to two
or three cores. The message model's figures are from the model with the writeback rule of
review finding R16.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - message
     - 4,008,192
     - 14,763,300
     - 78 s to 125 s
     - no error, 17 of 17 covers reached, liveness proved
   * - pipeline
     - 2,928,300
     - 6,273,900
     - 60 s to 91 s
     - no error, 11 of 11 covers reached
   * - message_spec
     - 1,988,620
     - 8,443,176
     - 63 s to 95 s
     - no error, 34 of 34 covers reached, liveness proved

Each model also has ``cover`` properties for the cases that matter, and a cover that is
never reached fails the run, so that a check cannot pass because its case was cut away.

Message model
-------------

The model holds one line, three agents and the home. The home keeps the directory entry in
the slice's format at a smaller scale, so that every encoding rule is exercised:

- states I, S and M, with two pointer slots in place of four, where a slot equal to slot 0
  is unused
- a coarse format with one bit per group of two agents, entered when a third distinct
  sharer is added (the fifth in the slice)
- a revision of one bit, so that it wraps after two grants of ownership

Requests reach the home over an unordered channel and are served one at a time in the
order the home accepted them. The slice's resources on the way are kept at a small scale:

- 2 request credits (8 in the slice), each held from a request's sending until it enters the
  table
- a writeback queue in front of the other requests, which a writeback header joins as it is
  sent
- 3 table entries, of which ordinary requests may take 2
- 1 data credit and 1 ingress line more while an entry waits for data (8 and 8 in the slice),
  held from the data's sending until the home takes it

A second line stands for the rest of the slice. It sends one read at a time, which takes a
request credit and an ordinary entry and then waits for its ``DG_DATA`` and a data credit,
but carries no directory state.

A writeback follows the rule of the interface. Its pass at the head of the line sends
``WB_GO`` to a current writeback, which the agent answers with ``WB_DATA`` once a data credit is
free, and ``WB_ACK`` alone to a stale one. The constant ``WRITEBACK_DATA_RULE`` also selects
two rules that fail, kept to show why: data sent with the header as before the fix
(``DATA_WITH_HEADER``, with the early release of finding R17), and ``WB_GO`` sent when the
header enters the table (``GO_AT_ACCEPT``). Forwards (``INV``, ``FWD_SHARED``, ``FWD_OWN``) go to each agent
through its own FIFO. Replies to agents and answers to the home are unordered. The agents
follow the agent rules of the interface, and data is a counter that every store advances.
A message that its receiver does not expect in its state stops the run with an error, as
does a reply or answer that arrives when none is awaited.

The model checks the following in every state:

- At most one agent owns the line, and no shared copy sits beside an owner in M.
- The directory lists every shared copy and names the owner.
- Every valid copy holds the last store, and so does every line in flight to a reader that
  keeps it. A clean owner's copy matches memory.
- Memory holds the last store whenever no agent owns the line and whenever the home reads it
  for a fill.
- Requests of the line are served in acceptance order, and the home's acknowledgement count
  equals the ``INV`` and ``INV_ACK`` messages in flight. An agent never has two forwards queued.
- An agent holds a forward only behind an answer that is already on its way.
- Writeback data in the slice is awaited by the head of its line, and data never needs more
  lines than the slice has.

Progress is checked by rumur's deadlock check and by a liveness property, which requires that
from every state the line can return to idle with no request outstanding.

The model leaves out the following:

- a second line with its own directory state, so ordering between lines on one forward
  channel is not checked
- writebacks of the second line, and more than one of its reads at a time
- the second agent of group 1, so the coarse fan-out sends one ``INV`` fewer than the slice
- the order of the request queue (every request waits for the same entries), and a delay in
  the mesh between a writeback header and its queue
- memory latency (a fill carries memory's value at the time the home serves the request)
- response credits, the forward and response queues, and the error log

To keep the run under five minutes, the revision was cut from two bits to one when the slice's
resources were added.

Pipeline model
--------------

The model has two sets of two ways, four table entries of which one is kept for writebacks,
a two-entry update buffer and a two-entry link queue (four entries each in the slice), and
a four-entry memory command queue. Lines 0 to 2 map to set 0 and line 3 to set 1. One clock rule computes every register of
the next edge from the state before it:

- At E1 the writeback head goes first. The candidate's line is matched in the CAM, and the
  request joins behind the tail (payload write, and a link into the link queue) or becomes
  a new head whose way read is the macro word of its set.
- At E2 the macro words are compared, each replaced by an update-buffer word of the same
  way. Hits on ways reserved by other entries are masked, and a miss picks any unreserved
  way as its victim.
- At E3 the lookup result takes the pass, else the ready entry of lowest index. A miss
  pushes the victim's directory write (for every victim that holds a line, state I
  included) and then the directory read. A hit, DRAM word or hand-over writes the request's
  one update into the update buffer.
- A retiring head hands its entry and way to its successor, found in the link queue or in
  the link field.
- The way port drains the oldest update when no lookup takes it, and the payload macro
  writes one queued link when no request is accepted.

The stalls are only those of the accept stage rules: link queue full, same-set hold, way
port given to a drain, every way of the set held, too little room in the command queue, and
the entry limit for ordinary requests. Requests, memory and the answers that a request may
wait for act between edges in any order. The protocol is abstract. Only line 0, the
tracked line, carries a directory state, and each update moves it on to the next state (I,
S, M, I), so that a pass given a stale word is seen.

The model checks the following:

- At most one live way holds a line. A victim's word stays in its way, masked, until the
  new line's update replaces it, and does not count.
- A cached word of the tracked line is current, and its DRAM word, after the writes already
  queued, is current whenever no way holds the line.
- No way is held by two entries.
- The word given to every pass is the last one written for the line, and the request served
  is the oldest of its line.
- The head of each line is its oldest entry, the entries of a line keep distinct places and
  a line has one tail.
- Every waiting entry has a predecessor that will hand over to it.

Each run ends at the idle slice and starts again from reset, so a run that cannot finish is
stopped by rumur's deadlock check.

To keep the run under five minutes the model leaves out the following:

- runs longer than a burst of five requests after the sweep
- the directory state of lines 1 to 3 (lines 1 and 2 behave exactly like line 0, and line 3
  has a set of its own)
- writebacks, and requests that wait for acknowledgements or downgrade data, for any line
  but line 0
- any scheduler order but lowest index first, and any allocation but the lowest free entry
- the line buffer, data, credits, the ingress FIFOs beyond their heads, and the payload
  macro's read port
- memory read data in another order than the commands (the controller's reorder between
  tags only delays a waiting entry, which the scheduler already does)

Message model of the spec revision
----------------------------------

``model/message_spec.m`` is the message model with the speculative reads of *Speculative
memory reads of the home directory slice*. The agents, the home's passes and the checks of
the base model are kept, and the following is added.

A ``RD_SHARED`` or ``RD_OWN`` records a speculative read at its pass when it misses the
directory cache or finds an owner other than itself, unless its entry's slot is busy. The
slot then moves through the states of the note's section Drop scoreboard:

- open at a miss, and from there use, hold, owner or drop by the DRAM word
- owner at a hit, and from there use by ``FWD_CLEAN`` while the first beat has not been
  squashed, or drop by ``FWD_ACK`` or ``DG_DATA``
- hold to use by the last ``INV_ACK``

Every event acts only on the state that its row names. The first beat of the read is kept,
passed or squashed by the state that it finds, and the last beat takes the same action. The
requester's fill leaves once the slot is in use and both beats are in, and its entry then
retires. A slot squashed in owner is freed at its last beat, and a ``FWD_CLEAN`` that comes
after that, or that finds the first beat squashed, gets an ordinary line read. An entry
retires with its slot busy only in drop, and the next request in that entry finds the slot
busy and records nothing.

Downgrade data and writeback data become line writes in the memory command queue, and the
controller takes them later. A read returns the value of the last line write that crossed
the port before it, which is the controller's order rule, and the arbiter sends a speculative
read only while no line write of the line is queued. The controller returns the two beats of
one read together, and reads with different tags in any order.

An owner whose copy equals memory (M and clean, or with its ``CLEAN_EVICT`` outstanding) may
answer ``FWD_SHARED`` or ``FWD_OWN`` with ``FWD_CLEAN``. After ``FWD_SHARED`` it keeps a
shared copy, after ``FWD_OWN`` none, and an owner whose clean evict is outstanding keeps
none in either case.

The model adds these checks to those of the base model:

- A speculative fill that the slice will use (a slot in hold or use) holds the last store,
  and a fill is never sent with a squashed beat.
- Drop is final, and a dropped fill is never sent.
- A slot outside drop belongs to the request at the head of the line, and a slot left behind
  by a retired request is in drop.
- The requester gets exactly one fill, from the slot or from memory.
- The line drains with no read in memory and no line write queued.

Its covers include each meeting in the note's outcome tables: ``FWD_CLEAN`` before the read is
sent, before the first beat, between squashed beats and after kept beats, the owner's data on
its way while the slot drops, the DRAM word showing I, S or M with a read open, a ``RD_OWN``
holding its fill for invalidations, a writeback and a clean evict behind the read, a
speculative read held by a queued line write, a request whose entry's slot still holds a
dropped read of the line, and the ordinary read after ``FWD_CLEAN``, for an ``UPGRADE`` too.

To keep the run under five minutes the model leaves out the following:

- the pointer and coarse formats. The agents are interchangeable (a scalarset) and the entry
  keeps its sharers as a set, so rumur's symmetry reduction applies.
- the other line, and with it the data credits. The credit that ``FWD_CLEAN`` retires
  (the note's hazard case 20) is left to the testbench.
- a second request credit, so one request crosses the mesh at a time
- a second slot for the line's reads. While a dropped read of the line is in memory, the next
  request finds its slot busy. With two slots the model also passes (3,828,500 states, 243 s).
- a second queued line write of the line. The next downgrade or writeback waits for room.
- the fill lines, the pick register, the arbiter's timing and the resets
- the failing writeback and ``INV`` rules of the base model, which are fixed here at the
  rules that pass
- a read recorded while no line write of the line is queued is taken as sent at once,
  because it returns the same data whenever it is sent. Kept, passed and dropped beats of one
  read are taken in one step, and only a squashed first beat is seen on its own.

Other lines act on the line through two free choices. A pass that could record a read may
find its slot busy with a read of another line. The first pass of a request that found no
other request of its line in the table may miss or hit, because other lines' misses can evict
the entry while the line is idle, and a pass after a hand-over always hits. Data has two
values, as in the base model. With three values the model also passes (6,319,518 states,
225 s).

Wrong rules
~~~~~~~~~~~

Each constant below brings back a rule that fails. All three are false in the checked-in
model, and each gives a counterexample within a second.

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule
     - Result, on one thread
   * - ``SPEC_READ_PASSES_WRITES``
     - the arbiter may send a speculative read ahead of a queued line write
     - invariant "a speculative fill that the slice will use holds the last store", 8,904 states
   * - ``CLEAN_USES_SQUASHED_FILL``
     - ``FWD_CLEAN`` moves a slot to use after its first beat was squashed
     - assertion "fill sent with a squashed beat", 1,898 states
   * - ``CLEAN_IGNORES_SLOT_STATE``
     - ``FWD_CLEAN`` moves any slot whose first beat was not squashed, as before review finding S2
     - invariant "drop is final", 10,714 states, and with that invariant taken out, assertion
       "dropped fill delivered", 15,870 states

The first read passes the downgrade's line write (agents 0 to 2, an excerpt of the trace)::

  Rule "home serves the head"                 RD_OWN of agent 1, FILL_OWN
  Rule "agent stores", agent: 1
  Rule "home serves the head"                 RD_SHARED of agent 0, FWD_SHARED to agent 1
  Rule "agent takes FWD_SHARED", agent: 1
  Rule "home takes an answer", agent: 1       DG_DATA, line write queued, S {0, 1}
  Rule "home serves the head"                 RD_SHARED of agent 2 misses, read open
  Rule "home takes the DRAM word"             S, the slot goes to use
  Rule "arbiter sends a speculative read"     ahead of the line write, old data
  invariant "a speculative fill that the slice will use holds the last store" failed

The squashed fill is used after ``FWD_CLEAN``::

  Rule "home serves the head"                 RD_OWN of agent 1, FILL_OWN, clean
  Rule "home serves the head"                 RD_SHARED of agent 0, slot in owner
  Rule "agent answers a forward with FWD_CLEAN", agent: 1
  Rule "memory returns a speculative read's first beat"    squashed
  Rule "home takes an answer", agent: 1       FWD_CLEAN, the slot goes to use
  Rule "memory returns a squashed read's last beat"
  Assertion failed: fill sent with a squashed beat

A dropped read is used by the next request of its entry::

  Rule "home serves the head"                 RD_OWN of agent 1, FILL_OWN, clean
  Rule "home serves the head"                 RD_OWN of agent 0, slot in owner, FWD_OWN
  Rule "agent takes FWD_OWN", agent: 1        line to agent 0, clean
  Rule "home takes an answer", agent: 1       FWD_ACK, drop, the entry retires
  Rule "home serves the head with its slot held by a dropped read of the line"
                                              RD_SHARED of agent 2, FWD_SHARED to agent 0
  Rule "agent answers a forward with FWD_CLEAN", agent: 0
  Rule "home takes an answer", agent: 0       FWD_CLEAN moves the slot from drop to use
  invariant "drop is final" failed

What the models found
---------------------

An INV that meets an outstanding read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent rules say that a forward reaching an agent before the fill of its own request is
handled after the fill. Neither reading of that rule is safe for ``INV``.

If an ``INV`` is held like the other forwards, the home can deadlock. An agent can be listed
as a sharer while it holds nothing: an owner that answers ``FWD_SHARED`` from its writeback
buffer stays in the pointer list, and a coarse entry keeps the group bit of an agent that
evicted. When such an agent sends a read and the read waits behind another agent's
``RD_OWN``, the ``INV`` of that ``RD_OWN`` is held behind a fill that can only come after it
(16,137 states, ``INV_WAITS_FOR_FILL`` set true, an excerpt of the trace)::

  Rule "agent writes back", agent: 1
  Rule "home serves the head"                 RD_SHARED of agent 0, FWD_SHARED to agent 1
  Rule "agent takes FWD_SHARED", agent: 1     answered from the writeback buffer
  Rule "home takes an answer", agent: 1       DG_DATA, S with pointers {1, 0}
  Rule "home serves the head"                 stale WRITEBACK, WB_ACK, agent 1 stays listed
  Rule "agent takes a reply", agent: 1
  Rule "agent sends RD_SHARED", agent: 1
  Rule "home serves the head"                 RD_OWN of agent 2, INV to agents 0 and 1
  invariant "a held forward waits only for an answer in flight" failed

With that invariant and the liveness property removed, rumur's deadlock check finds the
same fault (70,615 states, agent 1 holding an ``INV`` while its own ``RD_SHARED`` is queued).
If instead the ``INV`` is answered at once and the later fill is installed, two agents hold
the line (666 states, ``INV_DROPS_FILL`` set false, an excerpt)::

  Rule "agent sends RD_SHARED", agent: 0
  Rule "home serves the head"                 FILL_SHARED to agent 0, delayed in the mesh
  Rule "agent sends RD_OWN", agent: 1
  Rule "home serves the head"                 INV to agent 0
  Rule "agent takes INV", agent: 0            INV_ACK before the fill
  Rule "agent takes a reply", agent: 0        the fill makes agent 0 a sharer
  Rule "home takes an answer", agent: 0       FILL_OWN to agent 1, agent 0 still in S
  invariant "directory lists every shared copy" failed

The rule that passes, and that the interface should state, is that an ``INV`` is answered at
once in every agent state. An agent that answers an ``INV`` while its ``RD_SHARED`` is outstanding uses
the fill for that one read and does not keep the line. ``FWD_SHARED`` and ``FWD_OWN`` are held
until the answer to the agent's own request has arrived.

Writeback data ahead of its header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rule before the fix of finding R16 (``DATA_WITH_HEADER``), two writebacks of one line
hang the slice. The first owner's header heads the writeback queue without its data, the
second owner's data takes the one data credit, and its header waits behind the first (37,681
states on one thread, rumur's deadlock check, an excerpt of the trace)::

  Rule "home serves the head"                 RD_OWN of agent 0, FILL_OWN
  Rule "agent takes a reply", agent: 0        agent 0 owns the line
  Rule "agent writes back", agent: 0          WB_A0 heads the writeback queue, data not sent
  Rule "home serves the head"                 RD_OWN of agent 1, FWD_OWN to agent 0
  Rule "agent takes FWD_OWN", agent: 0        answered from the writeback buffer
  Rule "home takes an answer", agent: 0       FWD_ACK, agent 1 owns the line
  Rule "agent writes back", agent: 1          WB_A1 queued behind WB_A0
  Rule "agent sends WB_DATA", agent: 1        the only data credit
  deadlock

This is the case of the review with k = 0, at one data credit in place of eight. Sending
``WB_GO`` when the header enters the table (``GO_AT_ACCEPT``) hangs the same way one step
later (165,316 states on one thread): the first writeback heads the line's queue and waits for
its data, and a later owner's writeback, queued behind it on the same line, has already been
given ``WB_GO`` and holds the credit. Only ``WB_GO`` from the head of the line passes, because then every data
message in the slice is awaited by an entry that needs nothing else to complete.

The pipeline's way reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accept stage stalls a new head when every way of its set is held, but the documents do
not say at which edge a head's way reservation is registered. If it is registered with the
pass at E3, a new head accepted two cycles behind another head of the same set counts one
way too few, and its compare finds every way reserved (5,926 states,
``RESERVE_AT_COMPARE`` set false). In the slice its replacement would then overwrite a
live entry. Registering the reservation with the compare result at E2 passes.

With reservations at E2, the same-set hold is still needed, but only for that count: the
head in the lookup stage registers its way at the same edge as the next accept. Without the
hold the model finds the same failure (8,653 states, ``SAME_SET_HOLD`` set false). When the
count also includes the head in the lookup stage, the model passes without the hold
(2,895,956 states), so the hold could be dropped to keep same-set bursts at one request a
cycle. The checked-in model keeps the hold as specified.

A retiring head's queued link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head whose successor's link is still in the link queue hands over through the queue, and
its entry can be allocated again before that link drains. If the new request in that entry
gets a successor too, the link queue holds two links from one entry, and a search that
takes the first match hands over to the wrong entry (150,649 states,
``DROP_LINK_AT_HANDOVER`` set false). The link queue entry of a retiring head must be
removed at the hand-over.

A join at its head's retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the rule that a request whose matched tail retires at the same edge becomes a new
head, the joined request is left behind a freed entry (2,904 states,
``JOIN_AT_RETIRE_AS_HEAD`` set false). This is the lost join of the design review, and the
rule as specified passes.

Beats of one read and the slot's retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified rules pass. The scoreboard's assertion that an entry retires with its slot busy
only in drop rests on the controller's rule that the two beats of one read return together.
A ``FWD_CLEAN`` that finds the first beat squashed leaves the slot in owner until its last
beat, and the request's ordinary read then cannot return before that beat. If the model lets
the ordinary read return between the two beats, the assertion fails (1,898 states on one
thread, an excerpt)::

  Rule "home serves the head"                 RD_SHARED of agent 0, slot in owner
  Rule "agent answers a forward with FWD_CLEAN", agent: 1
  Rule "memory returns a speculative read's first beat"    squashed
  Rule "home takes an answer", agent: 1       FWD_CLEAN, ordinary read sent
  Rule "memory returns the ordinary read"     fill sent, the entry retires
  Assertion failed: entry retires with its slot busy outside drop

The smallest change that removes the dependence is that a ``FWD_CLEAN`` which finds the slot
in owner with its first beat squashed moves it to drop. The second beat is squashed in either
state and the slot is freed at that beat, so nothing else changes. With that change and the
beats of different reads interleaved in any order, the model passes (2,000,644 states). The
checked-in model keeps the rule as specified and the controller's rule.

Decisions the specification should state
----------------------------------------

The models needed these rules, which the documents do not yet give.

Protocol and agents:

- the ``INV`` rule above
- a forward is also held while an ``UPGRADE`` waits for its ``GRANT``, not only behind a fill
- an owner that has sent ``CLEAN_EVICT`` keeps its copy until ``EVICT_ACK``, because a forward
  sent before the evict is served must still be answered with the line
- an owner that answers ``FWD_SHARED`` while its writeback is outstanding keeps no copy but
  stays in the pointer list, so later ``INV`` messages reach it and are answered as usual
- the line that an owner sends to the requester of ``FWD_OWN`` says whether it is dirty, and
  only an owner whose copy equals memory may send ``CLEAN_EVICT``
- a shared entry built from state I starts from a single pointer, because the ``add_sharer``
  helper of ``dir_pkg`` applied to an I entry, whose sharer field is zero, lists agent 0 too
- writeback data is sent only on ``WB_GO`` from the writeback's pass at the head of its line,
  and a stale writeback gets ``WB_ACK`` alone

One line never has two forwards queued for one agent, because the home waits for every
answer before it serves the next request of the line. The order of forwards to one agent
therefore matters only between lines, which the model does not hold.

The owner compare decides every stale writeback. With the revision at two bits, a stale
writeback whose revision equals the entry's is reached after a wrap and is rejected by the
owner compare, and no writeback is ever stale by its revision alone. The revision width is
therefore not critical under the agent rules.

Speculative reads:

- an owner whose ``CLEAN_EVICT`` is outstanding and that answers ``FWD_SHARED`` with
  ``FWD_CLEAN`` keeps no copy, and stays listed as a sharer until its evict is served as
  stale
- the scoreboard's retirement assertion depends on the beats of one read returning together,
  or else ``FWD_CLEAN`` on a squashed slot in owner moves it to drop (above)

Pipeline:

- way reservations are registered at E2 with the compare result, and the count of held
  ways either includes the head in the lookup stage or relies on the same-set hold
- the link queue entry of a retiring head is removed at its hand-over
- a second update of a buffered way replaces the buffered word, so a lookup takes the newest
- the update buffer takes a new update at the edge where a full buffer drains
- the update is written by the pass that reads the entry (lookup hit, DRAM word or
  hand-over), and a pass after acknowledgements writes no way
- room downstream means two free command slots for the new head and for each head in the
  lookup and compare stages

Testbench cases from the counterexamples
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Drives
     - Checks
   * - ``inv_before_read_fill``
     - Agent A sends ``RD_SHARED`` and its fill is held in the mesh model. Agent B sends
       ``RD_OWN``, and the ``INV`` to A is delivered first and answered at once.
     - The slice grants B after A's ``INV_ACK`` without waiting for A's fill, and the
       scoreboard sees A's read return the value before B's store.
   * - ``inv_to_agent_with_queued_read``
     - Owner A writes back while B's ``RD_SHARED`` forwards to it. After A's stale writeback
       is acknowledged, A sends ``RD_SHARED`` behind C's ``RD_OWN``.
     - The slice sends ``INV`` to A, completes C after A's ``INV_ACK`` and then serves A.
   * - ``victim_reservation_two_cycles_behind``
     - Seven heads of one set wait on slow DRAM directory reads, then two misses of new
       lines of that set are sent two cycles apart.
     - The second miss stalls until a way frees, and no directory word is lost (scoreboard
       against a reference directory, checked on every DRAM directory write).
   * - ``same_set_back_to_back_all_ways_held``
     - As above with the two misses on consecutive cycles.
     - The same-set hold and the way count together stall the second miss.
   * - ``link_queue_entry_reuse``
     - Same-line joins on every accept cycle while the table is one entry short of full,
       so that a freed head's entry is allocated again before the link queue drains.
     - Every hand-over goes to the next request of the same line, in acceptance order.
   * - ``writeback_data_behind_former_owner``
     - Owner A writes back and answers B's ``RD_OWN`` from its buffer, then B writes back, and
       A's header reaches the slice first, while other lines' downgrade data holds data credits.
     - A's writeback gets ``WB_ACK`` alone and sends no data, B's gets ``WB_GO``, and the slice
       drains.
   * - ``join_at_head_retirement``
     - Sustained same-line traffic that retires a head in every accept cycle offset.
     - Every request completes, in acceptance order.
   * - ``spec_read_behind_downgrade_write``
     - Agent A takes line X with ``RD_OWN`` and stores. B sends ``RD_SHARED`` X, and A answers
       ``FWD_SHARED`` with the line and ``DG_DATA``. ``mem_cmd_ready`` is held low so that the
       line write of X stays queued, X's entry is evicted by misses of other lines of its set,
       and C sends ``RD_SHARED`` X, which misses and records a kind 2 read. Then
       ``mem_cmd_ready`` rises.
     - The read with ``mem_cmd_spare`` high crosses the port after the line write of X, and
       C's ``FILL_SHARED`` holds A's store.
   * - ``fwd_clean_between_squashed_beats``
     - A takes X with ``RD_OWN`` and does not store. B sends ``RD_SHARED`` X, which finds A and
       records a kind 3 read. Memory returns the first beat, A's ``FWD_CLEAN`` is delivered,
       and then the second beat.
     - Both beats are squashed, one line read with ``mem_cmd_spare`` low follows, and B gets
       one ``FILL_SHARED`` with memory's data.
   * - ``fwd_clean_on_reused_entry``
     - A takes X with ``RD_OWN``. B's ``RD_OWN`` X records a kind 3 read in entry e, whose data
       memory holds back, and A answers with the line and ``FWD_ACK``. C's ``RD_SHARED`` X takes
       entry e, finds owner B, which has not stored, and B answers ``FWD_CLEAN``. Memory then
       returns the old read.
     - The old beats are squashed, C's fill comes from an ordinary read and is sent once, and
       no ``fill_done`` names entry e twice.
   * - ``ordinary_read_behind_squashed_beat``
     - As ``fwd_clean_between_squashed_beats``, with the ordinary read's data ready in the
       memory model before the kind 3 read's second beat.
     - The memory model returns the second beat first, B's entry retires after it, and the
       scoreboard's retirement assertion stays quiet.
