// Directory cache: eight way macros, tag compare, replacement and the update buffer.
module directory_cache
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       sweep_done,

  // LOOKUP
  input  logic                       way_read_valid,
  input  logic [SET_BITS-1:0]        way_read_set,
  output logic                       way_read_ready,
  input  logic                       lookup_valid,
  input  logic [HOME_ENTRY_BITS-1:0] lookup_entry,
  input  logic [LINE_ADDR_BITS-1:0]  lookup_line,
  input  logic [WAYS-1:0]            lookup_reserved,

  // LOOKUP RESULT (E2)
  output logic                       result_valid,
  output logic [HOME_ENTRY_BITS-1:0] result_entry,
  output logic                       result_hit,
  output logic [2:0]                 result_way,
  output dir_entry_t                 result_word,

  // UPDATES
  input  logic                       update_valid,
  input  logic [SET_BITS-1:0]        update_set,
  input  logic [2:0]                 update_way,
  input  dir_entry_t                 update_word
);

  localparam int BUFFER_DEPTH = 4;

  // CLEAR SWEEP
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // UPDATE BUFFER
  logic [SET_BITS-1:0] buffer_set [BUFFER_DEPTH];
  logic [2:0]          buffer_way [BUFFER_DEPTH];
  dir_entry_t          buffer_word [BUFFER_DEPTH];
  logic [1:0]          buffer_head;
  logic [2:0]          buffer_count;
  logic                buffer_full;
  logic                drain;

  assign buffer_full = (buffer_count == 3'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      if (drain) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(update_valid) - 3'(drain);
    end
  end

  logic [1:0] buffer_tail;

  assign buffer_tail = buffer_head + buffer_count[1:0];

  always_ff @(posedge clk) begin
    if (update_valid) begin
      buffer_set[buffer_tail] <= update_set;
      buffer_way[buffer_tail] <= update_way;
      buffer_word[buffer_tail] <= update_word;
    end
  end

  // SLOT AGE
  // Each slot keeps its own valid flag and a row of newer-than flags, so that the bypass finds the
  // youngest buffered word per slot without adding the head pointer to a position.
  logic [BUFFER_DEPTH-1:0] slot_valid;
  logic [BUFFER_DEPTH-1:0] slot_newer [BUFFER_DEPTH];   // slot_newer[slot][other]: slot written after other

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      if (drain) begin
        slot_valid[buffer_head] <= 1'b0;
      end
      if (update_valid) begin
        slot_valid[buffer_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        if (2'(slot) == buffer_tail) begin
          slot_newer[slot] <= ~(BUFFER_DEPTH'(1) << slot);
        end else begin
          slot_newer[slot][buffer_tail] <= 1'b0;
        end
      end
    end
  end

  // WAY PORT
  // Lookups win the port until the buffer is full, then the oldest update drains.
  logic                lookup_read;
  logic [SET_BITS-1:0] macro_address;
  logic [WAYS-1:0]     macro_enable;
  logic [WAYS-1:0]     macro_write;
  logic [63:0]         macro_write_data;
  logic [63:0]         macro_read_data [WAYS];

  assign way_read_ready = sweep_done && !buffer_full;
  assign lookup_read = way_read_valid && way_read_ready;
  assign drain = sweep_done && (buffer_count != 0) && !lookup_read;

  always_comb begin
    macro_address = buffer_set[buffer_head];
    macro_write_data = buffer_word[buffer_head];
    if (!sweep_done) begin
      macro_address = sweep_set;
      macro_write_data = FREE_ENTRY;
    end else if (lookup_read) begin
      macro_address = way_read_set;
    end
    for (int way = 0; way < WAYS; way++) begin
      logic drain_here;
      drain_here = drain && (buffer_way[buffer_head] == 3'(way));
      macro_enable[way] = !sweep_done || lookup_read || drain_here;
      macro_write[way] = !sweep_done || drain_here;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : ways
    way_sram macro (
      .clk          (clk),
      .enable       (macro_enable[way]),
      .write_enable (macro_write[way]),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data[way])
    );
  end

  // BUFFER BYPASS
  // The youngest buffered word of a way replaces the macro word. The lookup's set is
  // registered, so the select is ready before the macro data.
  logic [BUFFER_DEPTH-1:0] set_match;
  logic [BUFFER_DEPTH-1:0] slot_live_equal;
  logic [BUFFER_DEPTH-1:0] slot_free;
  logic [WAYS-1:0]         bypass_hit;
  logic [WAYS-1:0]         bypass_live_equal;
  logic [WAYS-1:0]         bypass_free;
  dir_entry_t              bypass_word [WAYS];

  always_comb begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      dir_entry_t word;
      word = buffer_word[slot];
      set_match[slot] = slot_valid[slot] && (buffer_set[slot] == line_set(lookup_line));
      slot_free[slot] = (word.state == STATE_F);
      slot_live_equal[slot] = !slot_free[slot] && (word.tag == line_tag(lookup_line));
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [BUFFER_DEPTH-1:0] way_match;
      logic [BUFFER_DEPTH-1:0] youngest;
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        way_match[slot] = set_match[slot] && (buffer_way[slot] == 3'(way));
      end
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        youngest[slot] = way_match[slot];
        for (int other = 0; other < BUFFER_DEPTH; other++) begin
          if ((other != slot) && way_match[other] && slot_newer[other][slot]) begin
            youngest[slot] = 1'b0;
          end
        end
      end
      bypass_hit[way] = (way_match != '0);
      bypass_live_equal[way] = ((youngest & slot_live_equal) != '0);
      bypass_free[way] = ((youngest & slot_free) != '0);
      bypass_word[way] = '0;
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        if (youngest[slot]) begin
          bypass_word[way] = bypass_word[way] | buffer_word[slot];
        end
      end
    end
  end

  // TAG COMPARE AND REPLACEMENT
  dir_entry_t      way_word [WAYS];
  logic [WAYS-1:0] tag_hit;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] open_way;
  logic [WAYS-1:0] hit_onehot;
  logic [WAYS-1:0] victim_onehot;
  logic [2:0]      hit_way;
  logic [2:0]      victim_way;
  logic [2:0]      replace_pointer;
  logic            hit;

  // The buffered words are compared before the macro data arrive, and only the outcome is
  // switched per way, so that the macro words reach the compare without the bypass mux.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      dir_entry_t macro_word;
      logic       live_equal;
      logic       free;
      macro_word = dir_entry_t'(macro_read_data[way]);
      way_word[way] = bypass_hit[way] ? bypass_word[way] : macro_word;
      live_equal = (macro_word.state != STATE_F) && (macro_word.tag == line_tag(lookup_line));
      free = (macro_word.state == STATE_F);
      if (bypass_hit[way]) begin
        live_equal = bypass_live_equal[way];
        free = bypass_free[way];
      end
      tag_hit[way] = live_equal && !lookup_reserved[way];
      free_way[way] = free && !lookup_reserved[way];
    end
  end

  assign open_way = ~lookup_reserved;
  assign hit = (tag_hit != '0);
  assign hit_onehot = tag_hit & (~tag_hit + 1'b1);

  // A free way is taken first, otherwise the first open way from the round-robin pointer.
  // The ways that lie between the pointer and each way come from the pointer alone, so the
  // reserved mask, which arrives late, meets them in one AND-OR level.
  logic [WAYS-1:0] ahead [WAYS];   // ahead[way]: ways from the pointer up to, not including, way
  logic [WAYS-1:0] rotation_pick;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic reached;
      reached = 1'b0;
      ahead[way] = '0;
      for (int distance = 0; distance < WAYS; distance++) begin
        logic [2:0] other;
        other = replace_pointer + 3'(distance);
        if (other == 3'(way)) begin
          reached = 1'b1;
        end
        if (!reached) begin
          ahead[way][other] = 1'b1;
        end
      end
      rotation_pick[way] = open_way[way] && ((open_way & ahead[way]) == '0);
    end
  end

  always_comb begin
    victim_onehot = rotation_pick;
    if (free_way != '0) begin
      victim_onehot = free_way & (~free_way + 1'b1);
    end
  end

  always_comb begin
    hit_way = '0;
    victim_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_onehot[way]) begin
        hit_way = hit_way | 3'(way);
      end
      if (victim_onehot[way]) begin
        victim_way = victim_way | 3'(way);
      end
    end
  end

  // LOOKUP REGISTER (E2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      replace_pointer <= '0;
    end else begin
      result_valid <= lookup_valid;
      if (lookup_valid && !hit && (free_way == '0)) begin
        replace_pointer <= victim_way + 3'd1;
      end
    end
  end

  logic [WAYS-1:0] select_onehot;
  dir_entry_t      select_word;

  assign select_onehot = hit ? hit_onehot : victim_onehot;

  always_comb begin
    select_word = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (select_onehot[way]) begin
        select_word = select_word | way_word[way];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= lookup_entry;
    result_hit <= hit;
    result_way <= hit ? hit_way : victim_way;
    result_word <= select_word;
  end

  // A new head is accepted only while a way of its set is open.
  always_ff @(posedge clk) begin
    if (rst_n && lookup_valid) begin
      assert (open_way != '0);
    end
  end

endmodule
