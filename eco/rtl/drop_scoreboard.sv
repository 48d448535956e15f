// Drop scoreboard: the speculative line read of each table entry, its pick and the action of its beats.
module drop_scoreboard
  import dir_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // PASS RESULT (E3)
  input  logic [HOME_ENTRY_BITS-1:0] pass_entry,
  input  logic                       spec_record,
  input  logic                       spec_kind,
  input  logic [LINE_ADDR_BITS-1:0]  spec_line,
  input  logic                       spec_move,
  input  logic [2:0]                 spec_state,
  input  logic                       spec_revise,
  input  logic [REV_BITS-1:0]        spec_revision,
  input  logic [LINE_INDEX_BITS-1:0] fill_alloc_line,

  // PENDING TABLE
  input  logic [PENDING_ENTRIES-1:0] event_ack_last,
  input  logic [PENDING_ENTRIES-1:0] event_clean,
  input  logic [PENDING_ENTRIES-1:0] event_fwd_ack,
  input  logic [PENDING_ENTRIES-1:0] event_dg_data,
  input  logic [PENDING_ENTRIES-1:0] event_retire,
  output logic [PENDING_ENTRIES-1:0] slot_busy,
  output logic [PENDING_ENTRIES-1:0] slot_open,
  output logic [PENDING_ENTRIES-1:0] slot_hold,
  output logic [PENDING_ENTRIES-1:0] slot_usable,

  // MEMORY PORT
  output logic                       waiting_valid,
  output logic [HOME_ENTRY_BITS-1:0] waiting_entry,
  output logic                       waiting_kind,
  output logic [LINE_ADDR_BITS-1:0]  waiting_line,
  input  logic                       pick_load,
  input  logic                       spec_beat_valid,
  input  logic [HOME_ENTRY_BITS-1:0] spec_beat_entry,
  input  logic                       spec_beat_last,

  // LINE BUFFER
  output logic [LINE_INDEX_BITS-1:0] spec_beat_line,
  output logic                       spec_beat_write,
  output logic                       spec_beat_bypass,
  output logic                       spec_beat_free,
  output logic [LINE_INDEX_BITS-1:0] moved_line [3],
  output logic [2:0]                 moved_release,
  output logic [2:0]                 moved_free,
  output logic                       revision_write,
  output logic [LINE_INDEX_BITS-1:0] revision_line,
  output logic [REV_BITS-1:0]        revision_value
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef logic [ENTRIES-1:0] entry_vector_t;

  function automatic entry_vector_t decode(input logic [HOME_ENTRY_BITS-1:0] home, input logic enable);
    entry_vector_t onehot;
    onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      onehot[entry] = enable && (home == HOME_ENTRY_BITS'(entry));
    end
    return onehot;
  endfunction

  function automatic entry_vector_t lowest(input entry_vector_t request);
    entry_vector_t prefix;
    prefix = request;
    for (int level = 0; level < INDEX_BITS; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    return request & ~(prefix << 1);
  endfunction

  // SLOTS
  logic [2:0]                 slot_state [ENTRIES];
  entry_vector_t              slot_picked;
  entry_vector_t              slot_kind;
  logic [LINE_ADDR_BITS-1:0]  slot_line [ENTRIES];
  logic [LINE_INDEX_BITS-1:0] slot_fill_line [ENTRIES];
  entry_vector_t              first_seen;
  entry_vector_t              first_kept;
  entry_vector_t              last_seen;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      slot_busy[entry] = (slot_state[entry] != SLOT_FREE);
      slot_open[entry] = (slot_state[entry] == SLOT_OPEN);
      slot_hold[entry] = (slot_state[entry] == SLOT_HOLD);
    end
  end

  // PICK (E5)
  // The lowest slot whose read has not been loaded into the pick register. It is marked at the
  // edge that loads it, because the reload at the arbiter's take would otherwise find it again.
  entry_vector_t pick_onehot;

  assign pick_onehot = lowest(slot_busy & ~slot_picked);
  assign waiting_valid = (pick_onehot != '0);

  always_comb begin
    waiting_entry = '0;
    waiting_kind = 1'b0;
    waiting_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_onehot[entry]) begin
        waiting_entry = waiting_entry | HOME_ENTRY_BITS'(entry);
        waiting_kind = waiting_kind | slot_kind[entry];
        waiting_line = waiting_line | slot_line[entry];
      end
    end
  end

  // EVENTS BY SLOT
  entry_vector_t record_onehot;
  entry_vector_t move_onehot;
  entry_vector_t beat_onehot;

  assign record_onehot = decode(pass_entry, spec_record);
  assign move_onehot = decode(pass_entry, spec_move);
  assign beat_onehot = decode(spec_beat_entry, spec_beat_valid);

  // NEXT STATE
  // An event moves a slot only from the state that it names, and drop is final. A beat that
  // arrives at the edge of an event takes its action from the state before the edge, and the
  // slot records that action at the edge.
  logic [2:0]    state_next [ENTRIES];
  entry_vector_t kept_now;
  entry_vector_t kept;
  entry_vector_t squashed;
  entry_vector_t last;
  entry_vector_t freed;
  entry_vector_t released;
  entry_vector_t dropped_written;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic first_beat;
      logic [2:0] state;
      logic [2:0] next;
      logic decided;
      state = slot_state[entry];
      first_beat = beat_onehot[entry] && !spec_beat_last;
      kept_now[entry] = first_beat && ((state == SLOT_OPEN) || (state == SLOT_HOLD));
      kept[entry] = first_kept[entry] || kept_now[entry];
      squashed[entry] = (first_seen[entry] && !first_kept[entry])
                        || (first_beat && ((state == SLOT_OWNER) || (state == SLOT_DROP)));
      last[entry] = last_seen[entry] || (beat_onehot[entry] && spec_beat_last);
      slot_usable[entry] = (state == SLOT_OWNER) && !squashed[entry];

      next = state;
      if (record_onehot[entry]) begin
        next = spec_kind ? SLOT_OWNER : SLOT_OPEN;
      end
      if (move_onehot[entry] && (state == SLOT_OPEN)) begin
        next = spec_state;
      end
      if (event_ack_last[entry] && (state == SLOT_HOLD)) begin
        next = SLOT_USE;
      end
      if (event_clean[entry] && slot_usable[entry]) begin
        next = SLOT_USE;
      end
      if ((event_fwd_ack[entry] || event_dg_data[entry]) && (state == SLOT_OWNER)) begin
        next = SLOT_DROP;
      end
      state_next[entry] = next;

      // A slot is free at the later of its last beat and its move to use or drop. A squashed
      // read frees its slot at its last beat while still in owner.
      decided = (next == SLOT_USE) || (next == SLOT_DROP) || ((next == SLOT_OWNER) && !kept[entry]);
      freed[entry] = last[entry] && decided;

      // A kept line that reaches use is released to the stage queue. One that reaches drop
      // after its last beat is flagged to be freed, and otherwise the F1 beat frees it.
      released[entry] = (next == SLOT_USE) && (state != SLOT_USE) && kept[entry];
      dropped_written[entry] = (next == SLOT_DROP) && (state != SLOT_DROP) && kept[entry] && last[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_state[entry] <= SLOT_FREE;
      end
      slot_picked <= '0;
      first_seen <= '0;
      first_kept <= '0;
      last_seen <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_state[entry] <= freed[entry] ? SLOT_FREE : state_next[entry];
        if (pick_load && pick_onehot[entry]) begin
          slot_picked[entry] <= 1'b1;
        end
        if (beat_onehot[entry] && !spec_beat_last) begin
          first_seen[entry] <= 1'b1;
          first_kept[entry] <= kept_now[entry];
        end
        if (beat_onehot[entry] && spec_beat_last) begin
          last_seen[entry] <= 1'b1;
        end
        if (freed[entry]) begin
          slot_picked[entry] <= 1'b0;
          first_seen[entry] <= 1'b0;
          first_kept[entry] <= 1'b0;
          last_seen[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (record_onehot[entry]) begin
        slot_kind[entry] <= spec_kind;
        slot_line[entry] <= spec_line;
        slot_fill_line[entry] <= fill_alloc_line;
      end
    end
  end

  // BEAT LOOKUP (F0 TO F1)
  // The first beat's action comes from the state: keep in open and hold, pass in use, squash in
  // owner and drop. The last beat repeats a kept first beat, and otherwise passes only in use.
  logic [2:0] beat_state;
  logic       beat_first_kept;
  logic       beat_keep;
  logic       beat_pass;

  always_comb begin
    beat_state = '0;
    beat_first_kept = 1'b0;
    spec_beat_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (beat_onehot[entry]) begin
        beat_state = beat_state | slot_state[entry];
        beat_first_kept = beat_first_kept | first_kept[entry];
        spec_beat_line = spec_beat_line | slot_fill_line[entry];
      end
    end
    if (spec_beat_last) begin
      beat_keep = beat_first_kept;
      beat_pass = !beat_first_kept && (beat_state == SLOT_USE);
    end else begin
      beat_keep = (beat_state == SLOT_OPEN) || (beat_state == SLOT_HOLD);
      beat_pass = (beat_state == SLOT_USE);
    end
  end

  assign spec_beat_write = spec_beat_valid && (beat_keep || beat_pass);
  assign spec_beat_bypass = spec_beat_valid && beat_pass;
  assign spec_beat_free = spec_beat_valid && spec_beat_last
                          && ((!beat_keep && !beat_pass) || (beat_keep && (beat_state == SLOT_DROP)));

  // LINE EVENTS
  // Source 0 is the pass, 1 the response channel and 2 the data channel. Each names at most one
  // slot a cycle, so its line is a one-hot select.
  entry_vector_t source_onehot [3];

  assign source_onehot[0] = move_onehot;
  assign source_onehot[1] = event_ack_last | event_clean | event_fwd_ack;
  assign source_onehot[2] = event_dg_data;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      moved_line[source] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (source_onehot[source][entry]) begin
          moved_line[source] = moved_line[source] | slot_fill_line[entry];
        end
      end
      moved_release[source] = ((source_onehot[source] & released) != '0);
      moved_free[source] = ((source_onehot[source] & dropped_written) != '0);
    end
  end

  assign revision_write = spec_move && spec_revise && ((move_onehot & slot_open) != '0);
  assign revision_line = moved_line[0];
  assign revision_value = spec_revision;

  // SLOT CHECKS
  // A slot takes one read at a time, is freed once, gets beats only while busy, and is still
  // busy when its entry retires only in drop.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (record_onehot[entry]) begin
          assert ((slot_state[entry] == SLOT_FREE) && !first_seen[entry] && !last_seen[entry]);
        end
        if (beat_onehot[entry]) begin
          assert (slot_state[entry] != SLOT_FREE);
        end
        if (freed[entry]) begin
          assert (slot_state[entry] != SLOT_FREE);
        end
        if (event_retire[entry]) begin
          assert ((slot_state[entry] == SLOT_FREE) || (slot_state[entry] == SLOT_DROP));
        end
      end
    end
  end

endmodule
