// Protocol engine: next state and actions of each pass, invalidation fan-out and the output registers.
module protocol_engine
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // FRESH PASS (E2 LOOKUP REGISTER)
  input  logic                       result_valid,
  input  logic [HOME_ENTRY_BITS-1:0] result_entry,
  input  logic                       result_hit,
  input  logic [2:0]                 result_way,
  input  dir_entry_t                 result_word,
  input  ingress_request_t           fresh_request,

  // SCHEDULED PASS
  input  logic                       sched_valid,
  input  logic [HOME_ENTRY_BITS-1:0] sched_entry,
  input  logic                       sched_complete,
  input  ingress_request_t           sched_request,
  input  dir_info_t                  sched_info,
  input  logic [2:0]                 sched_way,
  input  logic                       sched_grant,
  input  logic [INGRESS_LINE_BITS-1:0] sched_dg_line,
  output logic                       sched_taken,

  // ACCEPT ROOM
  input  logic                       lookup_valid,
  output logic                       accept_room,

  // PASS RESULT (E3)
  output logic                       pass_valid,
  output logic [HOME_ENTRY_BITS-1:0] pass_entry,
  output logic                       pass_retire,
  output logic                       pass_wait_dir,
  output logic [8:0]                 pass_ack_count,
  output logic                       pass_wait_fwd_ack,
  output logic                       pass_wait_dg,
  output logic                       pass_wait_fill,
  output logic                       pass_grant,
  output dir_info_t                  pass_info,
  output logic                       pass_unexpected,
  output logic [13:0]                pass_unexpected_info,

  // DIRECTORY UPDATE
  output logic                       update_valid,
  output logic [SET_BITS-1:0]        update_set,
  output logic [2:0]                 update_way,
  output dir_entry_t                 update_word,

  // MESH EGRESS
  output logic                       fwd_push,
  output egress_msg_t                fwd_msg,
  output logic                       rsp_push,
  output egress_msg_t                rsp_msg,
  input  logic [3:0]                 fwd_space,
  input  logic [3:0]                 rsp_space,

  // MEMORY PORT AND LINE BUFFER
  output logic [1:0]                 cmd_push,
  output mem_request_t               cmd [0:1],
  input  logic [3:0]                 cmd_space,
  input  logic [5:0]                 fill_lines_free,

  // INGRESS LINE RELEASE
  input  logic                       dg_drop_valid,
  input  logic [INGRESS_LINE_BITS-1:0] dg_drop_line,
  output logic                       line_drop_valid,
  output logic [INGRESS_LINE_BITS-1:0] line_drop_line
);

  localparam int JOB_DEPTH = 4;

  // ROOM DOWNSTREAM
  // Passes cannot stall, so every pass in flight is charged its largest use: one forward
  // job, one response, two commands and one fill line. A new head waits for room for itself,
  // the lookup ahead of it and the pass now in the protocol stage. A line read takes its fill
  // line at the edge that pushes it, so only a read being pushed is charged beside the pass
  // count. The room for one, two and three passes is worked out from the counters alone, and
  // the stage flags pick one at the end, because they have a large fanout and the way read
  // enable waits on the result.
  logic [2:0] job_count;
  logic       read_push;                 // a line read among the commands pushed now
  logic [1:0] cmd_visible;
  logic [3:1] room_for_passes;
  logic       room_accept;
  logic       room_sched;

  assign cmd_visible = 2'(cmd_push[0]) + 2'(cmd_push[1]);

  always_comb begin
    for (int passes = 1; passes <= 3; passes++) begin
      logic job_ok;
      logic rsp_ok;
      logic cmd_ok;
      logic line_ok;
      job_ok = (5'(job_count) + 5'(passes)) <= 5'(JOB_DEPTH);
      rsp_ok = (5'(rsp_push) + 5'(passes)) <= 5'(rsp_space);
      cmd_ok = (6'(cmd_visible) + 6'(2 * passes)) <= 6'(cmd_space);
      line_ok = (7'(read_push) + 7'(passes)) <= 7'(fill_lines_free);
      room_for_passes[passes] = job_ok && rsp_ok && cmd_ok && line_ok;
    end
  end

  always_comb begin
    if (result_valid || sched_valid) begin
      room_accept = lookup_valid ? room_for_passes[3] : room_for_passes[2];
    end else begin
      room_accept = lookup_valid ? room_for_passes[2] : room_for_passes[1];
    end
  end

  assign room_sched = lookup_valid ? room_for_passes[2] : room_for_passes[1];
  assign accept_room = room_accept;

  // PASS SELECT
  // Copies of result_valid, loaded from lookup_valid as result_valid is, steer the wide field
  // selects, so that the directory's flop and its wire do not carry their fanout.
  logic                       fresh_request_select;  // result_valid again, for the request fields
  logic                       fresh_info_select;     // result_valid again, for the entry fields

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_request_select <= 1'b0;
      fresh_info_select <= 1'b0;
    end else begin
      fresh_request_select <= lookup_valid;
      fresh_info_select <= lookup_valid;
    end
  end

  logic                       pass_go;
  logic                       fresh;
  logic                       miss;
  logic                       complete;
  logic                       evaluate;
  logic [HOME_ENTRY_BITS-1:0] entry;
  ingress_request_t           request;
  dir_info_t                  info;
  logic [2:0]                 way;

  assign sched_taken = sched_valid && !result_valid && room_sched;
  assign fresh = result_valid;
  assign pass_go = result_valid || sched_taken;
  assign miss = fresh && !result_hit;
  assign complete = !fresh && sched_complete;
  assign evaluate = fresh ? result_hit : !sched_complete;
  assign entry = fresh ? result_entry : sched_entry;
  assign request = fresh_request_select ? fresh_request : sched_request;
  assign way = fresh ? result_way : sched_way;

  always_comb begin
    info = fresh_info_select ? dir_info_t'(result_word[ENTRY_BITS-1:TAG_BITS]) : sched_info;
    if (info.state == STATE_F) begin
      info.state = STATE_I;
    end
  end

  // PROTOCOL TABLE
  logic [AGENT_BITS-1:0] requester;
  logic [AGENT_BITS-1:0] owner;
  logic [REV_BITS-1:0]   next_revision;
  logic [8:0]            inv_count;
  logic                  owned_by_requester;
  logic                  revision_equal;
  logic                  upgrade_in_place;
  dir_info_t             granted;
  dir_info_t             invalid;
  dir_info_t             owner_shared;

  assign requester = request.src;
  assign owner = info.sharers[7:0];
  assign next_revision = info.revision + 1'b1;
  assign inv_count = invalidation_count(info, requester);
  assign owned_by_requester = (info.state == STATE_M) && (owner == requester);
  assign revision_equal = (request.revision == info.revision);
  assign upgrade_in_place = (request.opcode == REQ_UPGRADE) && (info.state == STATE_S) && !info.coarse && is_sharer(info, requester);

  always_comb begin
    granted = '0;
    granted.state = STATE_M;
    granted.sharers = single_pointer(requester);
    granted.revision = next_revision;
    invalid = '0;
    invalid.state = STATE_I;
    invalid.revision = info.revision;
    owner_shared = '0;
    owner_shared.state = STATE_S;
    owner_shared.sharers = single_pointer(owner);
    owner_shared.revision = info.revision;
  end

  // Actions of the pass. A forward job carries either one destination (slot 0) or the
  // sharer set to invalidate.
  dir_info_t             next_info;
  logic                  act_retire;
  logic                  act_wait_dir;
  logic [8:0]            act_ack_count;
  logic                  act_wait_fwd_ack;
  logic                  act_wait_dg;
  logic                  act_wait_fill;
  logic                  act_grant;
  logic                  act_unexpected;
  logic                  act_rsp;
  logic [3:0]            act_rsp_opcode;
  logic [REV_BITS-1:0]   act_rsp_revision;
  logic                  act_rsp_home;
  logic                  act_job;
  logic [3:0]            act_job_opcode;
  logic [REV_BITS-1:0]   act_job_revision;
  logic                  act_job_fanout;
  logic                  act_read_line;
  logic [3:0]            act_fill_opcode;
  logic [REV_BITS-1:0]   act_fill_revision;
  logic                  act_write_line;
  logic                  act_victim_write;
  logic                  act_read_dir;

  always_comb begin
    next_info = info;
    act_retire = 1'b0;
    act_wait_dir = 1'b0;
    act_ack_count = '0;
    act_wait_fwd_ack = 1'b0;
    act_wait_dg = 1'b0;
    act_wait_fill = 1'b0;
    act_grant = 1'b0;
    act_unexpected = 1'b0;
    act_rsp = 1'b0;
    act_rsp_opcode = OUT_WB_ACK;
    act_rsp_revision = '0;
    act_rsp_home = 1'b0;
    act_job = 1'b0;
    act_job_opcode = FWD_INV;
    act_job_revision = next_revision;
    act_job_fanout = 1'b0;
    act_read_line = 1'b0;
    act_fill_opcode = FILL_SHARED;
    act_fill_revision = '0;
    act_write_line = 1'b0;
    act_victim_write = 1'b0;
    act_read_dir = 1'b0;

    if (miss) begin
      // victim to DRAM ahead of the directory read
      act_victim_write = (result_word.state != STATE_F);
      act_read_dir = 1'b1;
      act_wait_dir = 1'b1;
    end else if (complete) begin
      if (request.opcode == REQ_RD_SHARED) begin
        act_write_line = 1'b1;
        act_retire = 1'b1;
      end else if (request.opcode == REQ_WRITEBACK) begin
        act_write_line = 1'b1;
        act_rsp = 1'b1;
        act_rsp_opcode = OUT_WB_ACK;
        act_retire = 1'b1;
      end else if (sched_grant) begin
        act_rsp = 1'b1;
        act_rsp_opcode = OUT_GRANT;
        act_rsp_revision = info.revision;
        act_retire = 1'b1;
      end else begin
        act_read_line = 1'b1;
        act_fill_opcode = FILL_OWN;
        act_fill_revision = info.revision;
        act_wait_fill = 1'b1;
      end
    end else begin
      case (request.opcode)
        REQ_RD_SHARED: begin
          if (info.state == STATE_M) begin
            if (owner == requester) begin
              act_unexpected = 1'b1;
              act_retire = 1'b1;
            end else begin
              next_info = add_sharer(owner_shared, requester);
              act_job = 1'b1;
              act_job_opcode = FWD_SHARED;
              act_job_revision = info.revision;
              act_wait_dg = 1'b1;
            end
          end else begin
            next_info = add_sharer(info, requester);
            act_read_line = 1'b1;
            act_wait_fill = 1'b1;
          end
        end

        REQ_RD_OWN,
        REQ_UPGRADE: begin
          next_info = granted;
          if (owned_by_requester) begin
            next_info = info;
            act_unexpected = 1'b1;
            act_retire = 1'b1;
          end else if (info.state == STATE_M) begin
            act_job = 1'b1;
            act_job_opcode = FWD_OWN;
            act_wait_fwd_ack = 1'b1;
          end else if ((info.state == STATE_S) && (inv_count != 9'd0)) begin
            act_job = 1'b1;
            act_job_fanout = 1'b1;
            act_ack_count = inv_count;
            act_grant = upgrade_in_place;
          end else if (upgrade_in_place) begin
            act_rsp = 1'b1;
            act_rsp_opcode = OUT_GRANT;
            act_rsp_revision = next_revision;
            act_retire = 1'b1;
          end else begin
            act_read_line = 1'b1;
            act_fill_opcode = FILL_OWN;
            act_fill_revision = next_revision;
            act_wait_fill = 1'b1;
          end
        end

        // A current writeback asks for its data and waits for it like a read for downgrade
        // data. A stale one is acknowledged at once, and its agent never sends the data.
        REQ_WRITEBACK: begin
          act_rsp = 1'b1;
          if (owned_by_requester && revision_equal) begin
            next_info = invalid;
            act_rsp_opcode = OUT_WB_GO;
            act_rsp_home = 1'b1;
            act_wait_dg = 1'b1;
          end else begin
            act_rsp_opcode = OUT_WB_ACK;
            act_retire = 1'b1;
          end
        end

        REQ_CLEAN_EVICT: begin
          act_rsp = 1'b1;
          act_rsp_opcode = OUT_EVICT_ACK;
          act_retire = 1'b1;
          if ((info.state == STATE_S) && !info.coarse) begin
            next_info = remove_sharer(info, requester);
          end else if (owned_by_requester && revision_equal) begin
            next_info = invalid;
          end
        end

        default: begin
          act_unexpected = 1'b1;
          act_retire = 1'b1;
        end
      endcase
    end
  end

  // PASS RESULT REGISTER (E3)
  // The request fields are registered once for each unit that takes them (pending table,
  // directory cache, egress and memory port), so that each copy is placed beside its unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      pass_valid <= pass_go;
      update_valid <= pass_go && evaluate;
    end
  end

  always_ff @(posedge clk) begin
    pass_entry <= entry;
    pass_retire <= act_retire;
    pass_wait_dir <= act_wait_dir;
    pass_ack_count <= act_ack_count;
    pass_wait_fwd_ack <= act_wait_fwd_ack;
    pass_wait_dg <= act_wait_dg;
    pass_wait_fill <= act_wait_fill;
    pass_grant <= act_grant;
    pass_info <= next_info;
    pass_unexpected <= act_unexpected;
    pass_unexpected_info <= {requester, request.opcode, 2'd0};
    update_set <= line_set(request.line);
    update_way <= way;
    update_word <= {next_info, line_tag(request.line)};
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_push <= 1'b0;
    end else begin
      rsp_push <= pass_go && act_rsp;
    end
  end

  always_ff @(posedge clk) begin
    rsp_msg.opcode <= act_rsp_opcode;
    rsp_msg.src <= requester;
    rsp_msg.dst <= requester;
    rsp_msg.txn <= request.txn;
    rsp_msg.revision <= act_rsp_revision;
    rsp_msg.home <= act_rsp_home ? entry : '0;
    rsp_msg.line <= request.line;
  end

  // MEMORY COMMANDS
  // A victim's directory write takes slot 0 so that the read of the new line follows it.
  mem_request_t primary;
  mem_request_t victim;
  mem_request_t command_first;
  mem_request_t command_second;
  logic         primary_valid;

  always_comb begin
    primary = '0;
    primary.line = request.line;
    primary.home = entry;
    primary.data_line = sched_dg_line;
    primary.fill.opcode = act_fill_opcode;
    primary.fill.src = requester;
    primary.fill.dst = requester;
    primary.fill.txn = request.txn;
    primary.fill.revision = act_fill_revision;
    primary.fill.home = entry;
    primary.fill.line = request.line;
    primary.op = MEM_READ_LINE;
    if (act_write_line) begin
      primary.op = MEM_WRITE_LINE;
    end
    if (act_read_dir) begin
      primary.op = MEM_READ_DIR;
    end
    primary_valid = act_read_line || act_write_line || act_read_dir;

    victim = '0;
    victim.op = MEM_WRITE_DIR;
    victim.line = {result_word.tag, line_set(request.line)};
    victim.home = entry;
    victim.dir_data = result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_push <= 1'b0;
    end else begin
      read_push <= pass_go && act_read_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_push <= '0;
    end else if (pass_go && act_victim_write) begin
      cmd_push <= 2'b11;
    end else begin
      cmd_push <= {1'b0, pass_go && primary_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (act_victim_write) begin
      command_first <= victim;
    end else begin
      command_first <= primary;
    end
    command_second <= primary;
  end

  // Fields that repeat within the two commands are read from one flop. The victim's set and
  // entry come from the second command, and a fill's destination from its source. The fill
  // header keeps its own line and entry, since it feeds every fill line's header in the line
  // buffer while the command goes east.
  always_comb begin
    cmd[0] = command_first;
    cmd[0].line[SET_BITS-1:0] = command_second.line[SET_BITS-1:0];
    cmd[0].home = command_second.home;
    cmd[0].fill.dst = command_first.fill.src;
    cmd[1] = command_second;
    cmd[1].fill.dst = command_second.fill.src;
  end

  // FORWARD JOBS
  // Each job is one forward, or the invalidations of a sharer set sent one a cycle.
  egress_msg_t     job_msg [JOB_DEPTH];
  logic [31:0]     job_sharers [JOB_DEPTH];
  logic            job_coarse [JOB_DEPTH];
  logic [3:0]      job_slots [JOB_DEPTH];
  logic [1:0]      job_head;
  logic            job_push;
  logic            job_pop;
  logic [3:0]      new_slots;
  logic [2:0]      agent_low;
  logic            job_step;
  logic            fwd_room;
  logic [3:0]      slot_pick;
  logic [31:0]     group_pick;
  logic [4:0]      group_index;
  logic [1:0]      slot_index;
  logic [7:0]      destination;
  logic            send;
  logic            head_last;

  assign job_push = pass_go && act_job;

  // Pointer slots sent: distinct pointers other than the requester, as counted for INV_ACK.
  logic [3:0]  pointer_slots;
  logic [31:0] pointers;

  assign pointers = info.sharers;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pointer_slots[slot] = (pointers[8*slot +: 8] != requester);
      for (int earlier = 0; earlier < 3; earlier++) begin
        if ((earlier < slot) && (pointers[8*earlier +: 8] == pointers[8*slot +: 8])) begin
          pointer_slots[slot] = 1'b0;
        end
      end
    end
  end

  assign new_slots = (act_job_fanout && !info.coarse) ? pointer_slots : 4'b0001;

  egress_msg_t new_job;

  always_comb begin
    new_job.opcode = act_job_opcode;
    new_job.src = requester;
    new_job.dst = '0;
    new_job.txn = request.txn;
    new_job.revision = act_job_revision;
    new_job.home = entry;
    new_job.line = request.line;
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_msg[job_head + job_count[1:0]] <= new_job;
      job_sharers[job_head + job_count[1:0]] <= act_job_fanout ? info.sharers : {24'd0, owner};
      job_coarse[job_head + job_count[1:0]] <= act_job_fanout && info.coarse;
      job_slots[job_head + job_count[1:0]] <= new_slots;
    end
    if (job_step && !job_coarse[job_head]) begin
      job_slots[job_head] <= job_slots[job_head] & ~slot_pick;
    end
    if (job_step && job_coarse[job_head] && (agent_low == 3'd7)) begin
      job_sharers[job_head] <= job_sharers[job_head] & ~group_pick;
    end
  end

  // HEAD JOB

  assign fwd_room = (fwd_space > 4'(fwd_push));
  assign job_step = (job_count != 0) && fwd_room;
  assign slot_pick = job_slots[job_head] & (~job_slots[job_head] + 1'b1);
  always_comb begin
    logic [31:0] prefix;
    prefix = job_sharers[job_head];
    for (int level = 0; level < 5; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
    group_pick = job_sharers[job_head] & ~(prefix << 1);
  end

  always_comb begin
    slot_index = '0;
    group_index = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_pick[slot]) begin
        slot_index = slot_index | 2'(slot);
      end
    end
    for (int group = 0; group < 32; group++) begin
      if (group_pick[group]) begin
        group_index = group_index | 5'(group);
      end
    end
  end

  egress_msg_t head_msg;

  assign head_msg = job_msg[job_head];

  always_comb begin
    if (job_coarse[job_head]) begin
      destination = {group_index, agent_low};
      send = job_step && (destination != head_msg.src);
      head_last = (agent_low == 3'd7) && ((job_sharers[job_head] & ~group_pick) == '0);
    end else begin
      destination = job_sharers[job_head][8*slot_index +: 8];
      send = job_step;
      head_last = ((job_slots[job_head] & ~slot_pick) == '0);
    end
  end

  assign job_pop = job_step && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_count <= '0;
      agent_low <= '0;
      fwd_push <= 1'b0;
    end else begin
      if (job_pop) begin
        job_head <= job_head + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      if (job_step && job_coarse[job_head]) begin
        agent_low <= agent_low + 3'd1;
      end
      fwd_push <= send;
    end
  end

  always_ff @(posedge clk) begin
    fwd_msg <= head_msg;
    fwd_msg.dst <= destination;
  end

  // LINE DROPS
  // Unexpected data holds one ingress line, so a mask of lines is enough to queue its release.
  logic [INGRESS_LINES-1:0] drop_pending;
  logic [INGRESS_LINES-1:0] drop_pick;
  logic [INGRESS_LINES-1:0] drop_new;

  assign drop_pick = drop_pending & (~drop_pending + 1'b1);

  always_comb begin
    drop_new = '0;
    if (dg_drop_valid) begin
      drop_new[dg_drop_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= '0;
      line_drop_valid <= 1'b0;
      line_drop_line <= '0;
    end else begin
      drop_pending <= (drop_pending & ~drop_pick) | drop_new;
      line_drop_valid <= (drop_pending != '0);
      for (int line = 0; line < INGRESS_LINES; line++) begin
        if (drop_pick[line]) begin
          line_drop_line <= INGRESS_LINE_BITS'(line);
        end
      end
    end
  end

endmodule
