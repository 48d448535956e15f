// Pending request table: accept stage, per-line queues, way reservations and the wait state of each entry.
module pending_table
  import dir_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // INGRESS
  input  logic                       req_valid,
  input  ingress_request_t           req,
  output logic                       req_ready,
  input  logic                       wb_valid,
  input  ingress_request_t           wb,
  output logic                       wb_ready,
  input  logic                       rsp_valid,
  input  ingress_response_t          rsp,
  input  logic                       dg_valid,
  input  logic                       dg_writeback,
  input  logic [HOME_ENTRY_BITS-1:0] dg_home,
  input  logic [AGENT_BITS-1:0]      dg_src,
  input  logic [INGRESS_LINE_BITS-1:0] dg_line,

  // DIRECTORY CACHE
  input  logic                       sweep_done,
  output logic                       way_read_valid,
  output logic [SET_BITS-1:0]        way_read_set,
  input  logic                       way_read_ready,
  output logic                       lookup_valid,
  output logic [HOME_ENTRY_BITS-1:0] lookup_entry,
  output logic [LINE_ADDR_BITS-1:0]  lookup_line,
  output logic [WAYS-1:0]            lookup_reserved,
  input  logic                       result_valid,
  input  logic [HOME_ENTRY_BITS-1:0] result_entry,
  input  logic [2:0]                 result_way,
  output ingress_request_t           fresh_request,

  // PROTOCOL ENGINE
  input  logic                       accept_room,
  output logic                       sched_valid,
  output logic [HOME_ENTRY_BITS-1:0] sched_entry,
  output logic                       sched_complete,
  output ingress_request_t           sched_request,
  output dir_info_t                  sched_info,
  output logic [2:0]                 sched_way,
  output logic                       sched_grant,
  output logic [INGRESS_LINE_BITS-1:0] sched_dg_line,
  input  logic                       sched_taken,
  input  logic                       pass_valid,
  input  logic [HOME_ENTRY_BITS-1:0] pass_entry,
  input  logic                       pass_retire,
  input  logic                       pass_wait_dir,
  input  logic [8:0]                 pass_ack_count,
  input  logic                       pass_wait_fwd_ack,
  input  logic                       pass_wait_dg,
  input  logic                       pass_wait_fill,
  input  logic                       pass_grant,
  input  dir_info_t                  pass_info,
  input  logic                       pass_unexpected,
  input  logic [13:0]                pass_unexpected_info,
  output logic                       dg_drop_valid,
  output logic [INGRESS_LINE_BITS-1:0] dg_drop_line,
  output logic [3:0]                 dg_waiting,

  // MEMORY PORT AND LINE BUFFER
  input  logic                       dir_read_valid,
  input  logic [HOME_ENTRY_BITS-1:0] dir_read_home,
  input  logic [ENTRY_BITS-1:0]      dir_read_data,
  input  logic                       fill_done_valid,
  input  logic [HOME_ENTRY_BITS-1:0] fill_done_home,

  // STATUS
  output logic [1:0]                 unexpected_count,
  output logic [13:0]                unexpected_info,
  output logic                       request_accepted,
  output logic                       table_full
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ORDINARY_LIMIT = ENTRIES - WRITEBACK_LINES;
  localparam int LINK_LSB = 25;
  localparam int PAYLOAD_BITS = LINK_LSB + HOME_ENTRY_BITS;
  localparam int LINK_DEPTH = 4;

  typedef logic [ENTRIES-1:0] entry_vector_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // HELPERS
  // Log-depth prefix OR, so that the lowest-bit picks avoid a carry chain.
  function automatic entry_vector_t lowest(input entry_vector_t request);
    entry_vector_t prefix;
    prefix = request;
    for (int level = 0; level < INDEX_BITS; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    return request & ~(prefix << 1);
  endfunction

  function automatic entry_vector_t above(input entry_vector_t onehot);
    entry_vector_t prefix;
    prefix = onehot;
    for (int level = 0; level < INDEX_BITS; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    return prefix & ~onehot;
  endfunction

  function automatic entry_vector_t rotate_pick(input entry_vector_t request, input entry_vector_t upper_mask);
    entry_vector_t upper;
    upper = request & upper_mask;
    return (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  function automatic index_t encode(input entry_vector_t onehot);
    index_t index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | index_t'(entry);
      end
    end
    return index;
  endfunction

  function automatic entry_vector_t decode(input logic [HOME_ENTRY_BITS-1:0] home, input logic enable);
    entry_vector_t onehot;
    onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      onehot[entry] = enable && (home == HOME_ENTRY_BITS'(entry));
    end
    return onehot;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload_pack(input ingress_request_t request);
    logic [PAYLOAD_BITS-1:0] word;
    word = '0;
    word[3:0] = request.opcode;
    word[11:4] = request.src;
    word[19:12] = request.txn;
    word[24:20] = request.revision;
    return word;
  endfunction

  // ENTRY STATE
  entry_vector_t              entry_valid;
  entry_vector_t              entry_tail;
  entry_vector_t              entry_writeback;
  entry_vector_t              entry_way_held;
  entry_vector_t              entry_wait_dir;
  entry_vector_t              entry_wait_fwd_ack;
  entry_vector_t              entry_wait_dg;       // DG_DATA, or WB_DATA after WB_GO
  entry_vector_t              entry_wait_fill;
  entry_vector_t              entry_grant;
  entry_vector_t              entry_pass_pending;
  entry_vector_t              entry_pass_complete;
  entry_vector_t              entry_done;
  logic [8:0]                 entry_ack_count [ENTRIES];
  logic [2:0]                 entry_way [ENTRIES];
  logic [LINE_ADDR_BITS-1:0]  entry_line [ENTRIES];
  dir_info_t                  entry_info [ENTRIES];
  logic [INGRESS_LINE_BITS-1:0] entry_dg_line [ENTRIES];

  // PAYLOAD MACRO PORTS
  logic                       read_enable;
  index_t                     read_index;
  logic [PAYLOAD_BITS-1:0]    read_word;
  logic                       write_valid;
  index_t                     write_index;
  logic [PAYLOAD_BITS-1:0]    write_word;
  logic [PAYLOAD_BITS-1:0]    write_mask;
  logic                       write_is_link;
  logic                       last_write_link;
  index_t                     last_write_index;
  logic [HOME_ENTRY_BITS-1:0] last_write_successor;

  // CANDIDATE
  // A writeback header goes ahead of the request FIFO.
  logic                       candidate_valid;
  logic                       candidate_writeback;
  ingress_request_t           candidate;
  logic [SET_BITS-1:0]        candidate_set;

  assign candidate_writeback = wb_valid;
  assign candidate_valid = wb_valid || req_valid;
  assign candidate = wb_valid ? wb : req;
  assign candidate_set = line_set(candidate.line);

  assign way_read_set = candidate_set;

  // LINE MATCH
  // Every head holds a distinct way of its set once its lookup result is registered, so the
  // held ways, with the lookup result not yet applied, count the heads of the set. The last
  // open way is kept for writebacks, so that a writeback header, which holds a request credit
  // while it waits, does not wait behind reads of its set.
  entry_vector_t              line_match;
  logic [WAYS-1:0]            candidate_reserved;
  logic                       set_full;

  always_comb begin
    candidate_reserved = '0;
    if (result_valid && (line_set(fresh_request.line) == candidate_set)) begin
      candidate_reserved[result_way] = 1'b1;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic set_equal;
      set_equal = (line_set(entry_line[entry]) == candidate_set);
      line_match[entry] = entry_valid[entry] && set_equal && (line_tag(entry_line[entry]) == line_tag(candidate.line));
      if (entry_valid[entry] && entry_way_held[entry] && set_equal) begin
        candidate_reserved[entry_way[entry]] = 1'b1;
      end
    end
  end

  logic [WAYS-1:0]            candidate_open;
  logic                       open_below_two;

  assign candidate_open = ~candidate_reserved;
  assign open_below_two = ((candidate_open & (candidate_open - 1'b1)) == '0);
  assign set_full = candidate_writeback ? (candidate_open == '0) : open_below_two;

  // RETIRE PORT STATE
  logic                       retire_active;
  logic                       retire_link_phase;
  entry_vector_t              retire_onehot;
  index_t                     retire_index;
  logic                       retire_is_tail;
  logic                       retire_free;
  logic                       retire_link_read;
  logic                       retire_handover;

  assign retire_is_tail = |(retire_onehot & entry_tail);
  assign retire_free = retire_active && !retire_link_phase && retire_is_tail;
  assign retire_link_read = retire_active && !retire_link_phase && !retire_is_tail;
  assign retire_handover = retire_active && retire_link_phase;

  // ACCEPT
  // A tail that is freed at this edge takes no successor, so a request that matches it
  // becomes a new head with its own lookup.
  entry_vector_t              retiring_tail;
  entry_vector_t              join_target;
  logic                       joins_line;
  entry_vector_t              free_onehot;
  logic                       any_free;
  index_t                     free_index;
  logic [6:0]                 ordinary_count;
  logic                       ordinary_room;
  logic                       entry_room;
  logic                       hold_valid;          // lookup_valid again, one load on the accept path
  logic [SET_BITS-1:0]        hold_set;            // lookup set again, one load on the accept path
  logic                       same_set_hold;
  logic                       head_ok;
  logic [2:0]                 link_count;
  logic [2:0]                 link_count_accept;
  logic [2:0]                 link_count_drain;
  logic                       join_ok;
  logic                       accept_fire;
  logic                       accept_head;
  logic                       accept_join;
  entry_vector_t              alloc_onehot;
  entry_vector_t              join_onehot;

  assign retiring_tail = retire_onehot & entry_tail & {ENTRIES{retire_free}};
  assign join_target = line_match & entry_tail & ~retiring_tail;
  assign joins_line = |join_target;

  assign free_onehot = lowest(~entry_valid);
  assign any_free = !(&entry_valid);
  assign free_index = encode(free_onehot);
  assign ordinary_room = (ordinary_count < 7'(ORDINARY_LIMIT));
  assign entry_room = any_free && (candidate_writeback || ordinary_room);

  assign same_set_hold = hold_valid && (hold_set == candidate_set);
  assign head_ok = way_read_ready && !same_set_hold && !set_full && accept_room;
  assign join_ok = (link_count != 3'(LINK_DEPTH));

  assign accept_fire = candidate_valid && sweep_done && entry_room && (joins_line ? join_ok : head_ok);

  // A candidate that cannot be accepted for want of an entry or of room downstream, or that
  // is held behind its set, leaves the way port to the update buffer. No term depends on the
  // CAM match, so the macro enable stays off the accept path.
  assign way_read_valid = candidate_valid && sweep_done && entry_room && !same_set_hold && accept_room;

  assign accept_head = accept_fire && !joins_line;
  assign accept_join = accept_fire && joins_line;
  assign alloc_onehot = free_onehot & {ENTRIES{accept_fire}};
  assign join_onehot = join_target & {ENTRIES{accept_join}};

  assign req_ready = accept_fire && !candidate_writeback;
  assign wb_ready = accept_fire && candidate_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      lookup_valid <= 1'b0;
      request_accepted <= 1'b0;
      table_full <= 1'b0;
    end else begin
      hold_valid <= accept_head;
      lookup_valid <= accept_head;
      request_accepted <= accept_fire;
      table_full <= !(any_free && ordinary_room);
    end
  end

  // LOOKUP PIPELINE
  ingress_request_t lookup_request;

  always_ff @(posedge clk) begin
    hold_set <= candidate_set;
    lookup_entry <= HOME_ENTRY_BITS'(free_index);
    lookup_request <= candidate;
    fresh_request <= lookup_request;
  end

  assign lookup_line = lookup_request.line;

  // Reserved ways of the set in the compare stage, for hits by other entries.
  always_comb begin
    lookup_reserved = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_way_held[entry] && (line_set(entry_line[entry]) == line_set(lookup_line))) begin
        lookup_reserved[entry_way[entry]] = 1'b1;
      end
    end
  end

  // LINK QUEUE
  // The old tail's link waits here while the write port is busy with payload writes. A link
  // that a hand-over has used is removed, because its entry may be allocated again and get a
  // new link before the old one drains. An entry then has at most one live link, so the
  // search needs no order. A removed link drains without a write.
  index_t                     link_entry [LINK_DEPTH];
  index_t                     link_successor [LINK_DEPTH];
  logic [LINK_DEPTH-1:0]      link_live;
  logic [LINK_DEPTH-1:0]      link_used;
  logic [LINK_DEPTH-1:0]      link_match;
  logic [1:0]                 link_head;
  logic [1:0]                 link_slot;
  logic                       link_pop;
  logic                       link_write;

  assign link_pop = !accept_fire && (link_count != 0);
  assign link_write = link_pop && link_live[link_head] && !link_used[link_head];
  assign link_slot = link_head + link_count[1:0];
  assign link_count_accept = link_count + 3'(joins_line);
  assign link_count_drain = link_count - 3'(link_count != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_head <= '0;
      link_count <= '0;
      link_live <= '0;
    end else begin
      if (link_pop) begin
        link_head <= link_head + 2'd1;
      end
      link_count <= accept_fire ? link_count_accept : link_count_drain;
      link_live <= link_live & ~link_used;
      if (link_pop) begin
        link_live[link_head] <= 1'b0;
      end
      if (accept_join) begin
        link_live[link_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_join) begin
      link_entry[link_slot] <= encode(join_target);
      link_successor[link_slot] <= free_index;
    end
  end

  // A new link finds no live link of its entry.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LINK_DEPTH; slot++) begin
      if (rst_n && accept_join && link_live[slot] && !link_used[slot]) begin
        assert (link_entry[slot] != encode(join_target));
      end
    end
  end

  // PAYLOAD WRITE REGISTER
  // Macro writes are registered to keep the accept decision off the macro pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_is_link <= 1'b0;
      last_write_link <= 1'b0;
    end else begin
      write_valid <= accept_fire || link_write;
      write_is_link <= !accept_fire && link_write;
      last_write_link <= write_valid && write_is_link;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_fire) begin
      write_index <= free_index;
      write_word <= payload_pack(candidate);
    end else begin
      write_index <= link_entry[link_head];
      write_word <= {HOME_ENTRY_BITS'(link_successor[link_head]), LINK_LSB'(0)};
    end
    last_write_index <= write_index;
    last_write_successor <= write_word[LINK_LSB +: HOME_ENTRY_BITS];
  end

  assign write_mask = {{HOME_ENTRY_BITS{1'b1}}, {LINK_LSB{!write_is_link}}};

  pending_sram #(
    .ENTRIES (ENTRIES),
    .WIDTH   (PAYLOAD_BITS)
  ) payload (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (6'(read_index)),
    .read_data     (read_word),
    .write_enable  (write_valid),
    .write_address (6'(write_index)),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  // RETIRE PORT
  // A retiring head without a successor is freed in one cycle. Otherwise its link is read
  // and, in the next cycle, its entry and way go to the successor.
  entry_vector_t              retire_pick;
  entry_vector_t              retire_upper;
  logic                       retire_load;
  index_t                     successor_index;
  entry_vector_t              handover_onehot;
  entry_vector_t              free_now;
  dir_info_t                  handover_info;
  logic [2:0]                 handover_way;

  assign retire_load = !retire_active || retire_free || retire_handover;
  assign retire_pick = rotate_pick(entry_done & ~(retire_onehot & {ENTRIES{retire_active}}), retire_upper);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_active <= 1'b0;
      retire_link_phase <= 1'b0;
      retire_onehot <= '0;
      retire_upper <= '0;
    end else if (retire_link_read) begin
      retire_link_phase <= 1'b1;
    end else if (retire_load) begin
      retire_active <= (retire_pick != '0);
      retire_link_phase <= 1'b0;
      retire_onehot <= retire_pick;
      if (retire_pick != '0) begin
        retire_upper <= above(retire_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_load) begin
      retire_index <= encode(retire_pick);
    end
  end

  // The newest write of the retiring entry's link wins: link queue, write register, the write
  // made at the read edge, then the macro word.
  always_comb begin
    logic [HOME_ENTRY_BITS-1:0] successor;
    index_t queued_successor;
    successor = read_word[LINK_LSB +: HOME_ENTRY_BITS];
    if (last_write_link && (last_write_index == retire_index)) begin
      successor = last_write_successor;
    end
    if (write_valid && write_is_link && (write_index == retire_index)) begin
      successor = write_word[LINK_LSB +: HOME_ENTRY_BITS];
    end
    queued_successor = '0;
    for (int slot = 0; slot < LINK_DEPTH; slot++) begin
      link_match[slot] = link_live[slot] && (link_entry[slot] == retire_index);
      if (link_match[slot]) begin
        queued_successor = queued_successor | link_successor[slot];
      end
    end
    if (link_match != '0) begin
      successor = HOME_ENTRY_BITS'(queued_successor);
    end
    link_used = link_match & {LINK_DEPTH{retire_handover}};
    successor_index = index_t'(successor);
  end

  assign handover_onehot = decode(HOME_ENTRY_BITS'(successor_index), retire_handover);
  assign free_now = retire_onehot & {ENTRIES{retire_free || retire_handover}};

  always_comb begin
    handover_info = '0;
    handover_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (retire_onehot[entry]) begin
        handover_info = handover_info | entry_info[entry];
        handover_way = handover_way | entry_way[entry];
      end
    end
  end

  // SCHEDULER
  // One payload read a cycle. The read word waits in the stage while the pass register is
  // full, and is copied into stage_payload after its first cycle, because a link read of the
  // retire port may follow on the same macro port.
  entry_vector_t              sched_pick;
  entry_vector_t              sched_upper;
  logic                       sched_issue;
  logic                       sched_stage_valid;
  logic                       sched_stage_fresh;
  logic                       sched_advance;
  entry_vector_t              sched_stage_onehot;
  index_t                     sched_stage_index;
  logic [LINK_LSB-1:0]        stage_payload;
  logic [LINK_LSB-1:0]        stage_word;

  assign sched_pick = rotate_pick(entry_pass_pending, sched_upper);
  assign sched_advance = sched_stage_valid && (!sched_valid || sched_taken);
  assign sched_issue = (entry_pass_pending != '0) && !retire_link_read && (!sched_stage_valid || sched_advance);
  assign stage_word = sched_stage_fresh ? read_word[LINK_LSB-1:0] : stage_payload;

  assign read_enable = retire_link_read || sched_issue;
  assign read_index = retire_link_read ? retire_index : encode(sched_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_stage_valid <= 1'b0;
      sched_stage_fresh <= 1'b0;
      sched_valid <= 1'b0;
      sched_upper <= '0;
    end else begin
      sched_stage_valid <= sched_issue || (sched_stage_valid && !sched_advance);
      sched_stage_fresh <= sched_issue;
      if (sched_issue) begin
        sched_upper <= above(sched_pick);
      end
      if (sched_advance) begin
        sched_valid <= 1'b1;
      end else if (sched_taken) begin
        sched_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sched_issue) begin
      sched_stage_onehot <= sched_pick;
      sched_stage_index <= encode(sched_pick);
    end
    if (sched_stage_fresh) begin
      stage_payload <= read_word[LINK_LSB-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sched_advance) begin
      logic [LINE_ADDR_BITS-1:0] line;
      dir_info_t info;
      logic [2:0] way;
      logic [INGRESS_LINE_BITS-1:0] data_line;
      logic complete;
      logic grant;
      line = '0;
      info = '0;
      way = '0;
      data_line = '0;
      complete = 1'b0;
      grant = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (sched_stage_onehot[entry]) begin
          line = line | entry_line[entry];
          info = info | entry_info[entry];
          way = way | entry_way[entry];
          data_line = data_line | entry_dg_line[entry];
          complete = complete | entry_pass_complete[entry];
          grant = grant | entry_grant[entry];
        end
      end
      sched_entry <= HOME_ENTRY_BITS'(sched_stage_index);
      sched_complete <= complete;
      sched_request.opcode <= stage_word[3:0];
      sched_request.src <= stage_word[11:4];
      sched_request.txn <= stage_word[19:12];
      sched_request.revision <= stage_word[24:20];
      sched_request.line <= line;
      sched_info <= info;
      sched_way <= way;
      sched_grant <= grant;
      sched_dg_line <= data_line;
    end
  end

  // EVENTS BY ENTRY
  entry_vector_t              reserve_onehot;
  entry_vector_t              pass_onehot;
  entry_vector_t              dir_onehot;
  entry_vector_t              inv_ack_onehot;
  entry_vector_t              fwd_ack_onehot;
  entry_vector_t              dg_onehot;
  entry_vector_t              fill_onehot;
  entry_vector_t              sched_onehot;
  entry_vector_t              ack_waiting;
  entry_vector_t              ack_last;
  dir_info_t                  dram_info;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ack_waiting[entry] = (entry_ack_count[entry] != 9'd0);
      ack_last[entry] = (entry_ack_count[entry] == 9'd1);
    end
  end

  assign reserve_onehot = decode(result_entry, result_valid);
  assign pass_onehot = decode(pass_entry, pass_valid);
  assign dir_onehot = decode(dir_read_home, dir_read_valid) & entry_valid & entry_wait_dir;
  assign inv_ack_onehot = decode(rsp.home, rsp_valid && (rsp.opcode == RSP_INV_ACK)) & entry_valid & ack_waiting;
  assign fwd_ack_onehot = decode(rsp.home, rsp_valid && (rsp.opcode == RSP_FWD_ACK)) & entry_valid & entry_wait_fwd_ack;
  assign dg_onehot = decode(dg_home, dg_valid) & entry_valid & entry_wait_dg
                     & (dg_writeback ? entry_writeback : ~entry_writeback);
  assign fill_onehot = decode(fill_done_home, fill_done_valid) & entry_valid & entry_wait_fill;
  assign sched_onehot = sched_pick & {ENTRIES{sched_issue}};

  // A DRAM word never holds F, but one is read as I.
  always_comb begin
    dram_info = dir_info_t'(dir_read_data[ENTRY_BITS-1:TAG_BITS]);
    if (dram_info.state == STATE_F) begin
      dram_info.state = STATE_I;
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tail <= '0;
      entry_writeback <= '0;
      entry_way_held <= '0;
      entry_wait_dir <= '0;
      entry_wait_fwd_ack <= '0;
      entry_wait_dg <= '0;
      entry_wait_fill <= '0;
      entry_grant <= '0;
      entry_pass_pending <= '0;
      entry_pass_complete <= '0;
      entry_done <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_ack_count[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        // allocation
        if (alloc_onehot[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_tail[entry] <= 1'b1;
          entry_writeback[entry] <= candidate_writeback;
          entry_way_held[entry] <= 1'b0;
          entry_wait_dir[entry] <= 1'b0;
          entry_wait_fwd_ack[entry] <= 1'b0;
          entry_wait_dg[entry] <= 1'b0;
          entry_wait_fill[entry] <= 1'b0;
          entry_pass_pending[entry] <= 1'b0;
          entry_done[entry] <= 1'b0;
          entry_ack_count[entry] <= '0;
        end

        if (join_onehot[entry]) begin
          entry_tail[entry] <= 1'b0;
        end

        if (reserve_onehot[entry]) begin
          entry_way_held[entry] <= 1'b1;
        end

        // pass result
        if (pass_onehot[entry]) begin
          entry_wait_dir[entry] <= pass_wait_dir;
          entry_ack_count[entry] <= pass_ack_count;
          entry_wait_fwd_ack[entry] <= pass_wait_fwd_ack;
          entry_wait_dg[entry] <= pass_wait_dg;
          entry_wait_fill[entry] <= pass_wait_fill;
          entry_grant[entry] <= pass_grant;
          entry_done[entry] <= pass_retire;
        end

        // waits that end in another pass
        if (dir_onehot[entry]) begin
          entry_wait_dir[entry] <= 1'b0;
          entry_pass_pending[entry] <= 1'b1;
          entry_pass_complete[entry] <= 1'b0;
        end
        if (inv_ack_onehot[entry]) begin
          entry_ack_count[entry] <= entry_ack_count[entry] - 9'd1;
          if (ack_last[entry]) begin
            entry_pass_pending[entry] <= 1'b1;
            entry_pass_complete[entry] <= 1'b1;
          end
        end
        if (dg_onehot[entry]) begin
          entry_wait_dg[entry] <= 1'b0;
          entry_pass_pending[entry] <= 1'b1;
          entry_pass_complete[entry] <= 1'b1;
        end

        // waits that end in retirement
        if (fwd_ack_onehot[entry]) begin
          entry_wait_fwd_ack[entry] <= 1'b0;
          entry_done[entry] <= 1'b1;
        end
        if (fill_onehot[entry]) begin
          entry_wait_fill[entry] <= 1'b0;
          entry_done[entry] <= 1'b1;
        end

        if (sched_onehot[entry]) begin
          entry_pass_pending[entry] <= 1'b0;
        end

        // retirement and hand-over
        if (free_now[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_tail[entry] <= 1'b0;
          entry_way_held[entry] <= 1'b0;
          entry_done[entry] <= 1'b0;
        end
        if (handover_onehot[entry]) begin
          entry_way_held[entry] <= 1'b1;
          entry_pass_pending[entry] <= 1'b1;
          entry_pass_complete[entry] <= 1'b0;
        end
      end
    end
  end

  // ENTRY DATA
  // The candidate's line is written into the lowest free entry in every cycle, so the accept
  // decision does not reach the line flops. A free entry's line is never read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free_onehot[entry]) begin
        entry_line[entry] <= candidate.line;
      end
      if (reserve_onehot[entry]) begin
        entry_way[entry] <= result_way;
      end
      if (handover_onehot[entry]) begin
        entry_way[entry] <= handover_way;
      end
      if (pass_onehot[entry]) begin
        entry_info[entry] <= pass_info;
      end
      if (dir_onehot[entry]) begin
        entry_info[entry] <= dram_info;
      end
      if (handover_onehot[entry]) begin
        entry_info[entry] <= handover_info;
      end
      if (dg_onehot[entry]) begin
        entry_dg_line[entry] <= dg_line;
      end
    end
  end

  // ORDINARY ENTRY COUNT
  logic       ordinary_alloc;
  logic       ordinary_free;
  logic [6:0] ordinary_count_held;
  logic [6:0] ordinary_count_alloc;

  assign ordinary_alloc = accept_fire && !candidate_writeback;
  assign ordinary_free = |(free_now & ~entry_writeback);
  assign ordinary_count_held = ordinary_count - 7'(ordinary_free);
  assign ordinary_count_alloc = ordinary_count + 7'd1 - 7'(ordinary_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ordinary_count <= '0;
    end else begin
      ordinary_count <= ordinary_alloc ? ordinary_count_alloc : ordinary_count_held;
    end
  end

  // DATA WAITS
  // Each entry that waits for data has sent exactly one FWD_SHARED or WB_GO, whose DG_DATA or
  // WB_DATA will need a data credit. The count is taken from the wait flags, saturated at 8, so
  // it cannot drift from them.
  logic [INDEX_BITS:0] dg_wait_sum;

  always_comb begin
    dg_wait_sum = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      dg_wait_sum = dg_wait_sum + (INDEX_BITS + 1)'(entry_wait_dg[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dg_waiting <= '0;
    end else begin
      dg_waiting <= (dg_wait_sum > (INDEX_BITS + 1)'(DOWNGRADE_LINES)) ? 4'(DOWNGRADE_LINES) : 4'(dg_wait_sum);
    end
  end

  // UNEXPECTED MESSAGES
  // Acknowledgements and data for an entry that waits for none of their kind are dropped
  // here, and the data's line is released through the protocol engine.
  logic                       rsp_unexpected;
  logic                       dg_unexpected;

  assign rsp_unexpected = rsp_valid && (inv_ack_onehot == '0) && (fwd_ack_onehot == '0);
  assign dg_unexpected = dg_valid && (dg_onehot == '0);
  assign dg_drop_valid = dg_unexpected;
  assign dg_drop_line = dg_line;

  // Three reporters can fire in one cycle, so their count is passed on with the first report
  // for the log.
  logic [2:0]                 report_valid;
  logic [13:0]                report_info [3];

  assign report_valid = {dg_unexpected, rsp_unexpected, pass_valid && pass_unexpected};
  assign report_info[0] = pass_unexpected_info;
  assign report_info[1] = {rsp.src, rsp.opcode, 2'd1};
  assign report_info[2] = {dg_src, dg_writeback ? DAT_WB_DATA : DAT_DG_DATA, 2'd2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_count <= '0;
    end else begin
      unexpected_count <= 2'(report_valid[0]) + 2'(report_valid[1]) + 2'(report_valid[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid[0]) begin
      unexpected_info <= report_info[0];
    end else if (report_valid[1]) begin
      unexpected_info <= report_info[1];
    end else begin
      unexpected_info <= report_info[2];
    end
  end

endmodule
