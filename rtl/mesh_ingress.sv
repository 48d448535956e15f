// West input registers, request, writeback and data steering, and credit return.
module mesh_ingress
  import dir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // WEST PORTS
  input  logic                      mesh_in_req_valid,
  input  logic [HDR_BITS-1:0]       mesh_in_req_hdr,
  input  logic                      mesh_in_rsp_valid,
  input  logic [HDR_BITS-1:0]       mesh_in_rsp_hdr,
  input  logic                      mesh_in_dat_valid,
  input  logic [HDR_BITS-1:0]       mesh_in_dat_hdr,
  input  logic [BEAT_BITS-1:0]      mesh_in_dat_data,
  input  logic                      mesh_in_dat_last,
  output logic                      mesh_in_req_credit,
  output logic                      mesh_in_rsp_credit,
  output logic                      mesh_in_dat_credit,

  // PENDING TABLE
  output logic                      req_valid,
  output ingress_request_t          req,
  input  logic                      req_ready,
  output logic                      wb_valid,
  output ingress_request_t          wb,
  input  logic                      wb_ready,
  output logic                      rsp_valid,
  output ingress_response_t         rsp,
  output logic                      dg_valid,
  output logic                      dg_writeback,
  output logic [HOME_ENTRY_BITS-1:0] dg_home,
  output logic [AGENT_BITS-1:0]      dg_src,
  output logic [INGRESS_LINE_BITS-1:0] dg_line,
  input  logic [3:0]                dg_waiting,

  input  logic                      sweep_done,

  // LINE BUFFER
  output logic                      ingress_wr_valid,
  output logic [INGRESS_LINE_BITS-1:0] ingress_wr_line,
  output logic                      ingress_wr_beat,
  output logic [BEAT_BITS-1:0]      ingress_wr_data,
  input  logic                      ingress_wr_ready,
  output logic                      ingress_backlog,

  // LINE RELEASE
  input  logic                      line_write_done_valid,
  input  logic [INGRESS_LINE_BITS-1:0] line_write_done_line,
  input  logic                      line_drop_valid,
  input  logic [INGRESS_LINE_BITS-1:0] line_drop_line,

  // ERROR LOG
  output logic [1:0]                unexpected_count,
  output logic [13:0]               unexpected_info
);

  localparam int REQ_DEPTH = 8;
  localparam int WB_DEPTH = 8;
  localparam int BEAT_DEPTH = 4;
  localparam logic [1:0] CHANNEL_REQ = 2'd0;
  localparam logic [1:0] CHANNEL_RSP = 2'd1;
  localparam logic [1:0] CHANNEL_DAT = 2'd2;

  typedef struct packed {
    logic [INGRESS_LINE_BITS-1:0] line;
    logic beat;
    logic [BEAT_BITS-1:0] data;
  } ingress_beat_t;

  function automatic ingress_request_t request_fields(input msg_t m);
    ingress_request_t r;
    r.opcode = m.opcode;
    r.src = m.src;
    r.txn = m.txn;
    r.revision = m.revision;
    r.line = pa_line(m.pa);
    return r;
  endfunction

  function automatic logic [13:0] log_info(input msg_t m, input logic [1:0] channel);
    return {m.src, m.opcode, channel};
  endfunction

  // Lowest set bit of the ingress lines, with a flag for none.
  function automatic logic [INGRESS_LINE_BITS:0] lowest_line(input logic [INGRESS_LINES-1:0] bits);
    logic [INGRESS_LINE_BITS:0] result;
    result = {1'b1, {INGRESS_LINE_BITS{1'b0}}};
    for (int index = INGRESS_LINES - 1; index >= 0; index--) begin
      if (bits[index]) result = {1'b0, INGRESS_LINE_BITS'(index)};
    end
    return result;
  endfunction

  // INPUT REGISTERS (E0)
  // Nothing is taken before the sweep ends, because no credit has been given until then.
  logic                  req_in_valid;
  logic [HDR_BITS-1:0]   req_in_hdr;
  logic                  rsp_in_valid;
  logic [HDR_BITS-1:0]   rsp_in_hdr;
  logic                  dat_in_valid;
  logic [HDR_BITS-1:0]   dat_in_hdr;
  logic [BEAT_BITS-1:0]  dat_in_data;
  logic                  dat_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_in_valid <= 1'b0;
      rsp_in_valid <= 1'b0;
      dat_in_valid <= 1'b0;
    end else begin
      req_in_valid <= mesh_in_req_valid && sweep_done;
      rsp_in_valid <= mesh_in_rsp_valid && sweep_done;
      dat_in_valid <= mesh_in_dat_valid && sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_in_req_valid) begin
      req_in_hdr <= mesh_in_req_hdr;
    end
    if (mesh_in_rsp_valid) begin
      rsp_in_hdr <= mesh_in_rsp_hdr;
    end
    if (mesh_in_dat_valid) begin
      dat_in_hdr <= mesh_in_dat_hdr;
      dat_in_data <= mesh_in_dat_data;
      dat_in_last <= mesh_in_dat_last;
    end
  end

  // REQUEST DECODE
  msg_t req_in;
  logic req_in_is_request;
  logic req_in_is_writeback;
  logic req_in_unexpected;

  assign req_in = hdr_unpack(req_in_hdr);

  always_comb begin
    req_in_is_request = 1'b0;
    req_in_is_writeback = 1'b0;
    case (req_in.opcode)
      REQ_RD_SHARED,
      REQ_RD_OWN,
      REQ_UPGRADE,
      REQ_CLEAN_EVICT: req_in_is_request = req_in_valid;
      REQ_WRITEBACK: req_in_is_writeback = req_in_valid;
      default: ;
    endcase
  end

  assign req_in_unexpected = req_in_valid && !req_in_is_request && !req_in_is_writeback;

  // REQUEST FIFO
  // An empty FIFO is bypassed, so a request loaded at E0 can be accepted at E1.
  ingress_request_t       req_queue [REQ_DEPTH];
  ingress_request_t       req_head_entry;      // req_queue[req_head] while req_waiting
  logic                   req_waiting;
  logic [2:0]             req_head;
  logic [2:0]             req_tail;
  logic [REQ_DEPTH-1:0]   req_filled;          // bit k: more than k requests queued
  logic [REQ_DEPTH-1:0]   req_filled_held;
  logic [REQ_DEPTH-1:0]   req_filled_taken;
  logic                   req_take;
  logic                   req_push;
  logic                   req_pop;

  assign req_waiting = req_filled[0];
  assign req_valid = req_waiting || req_in_is_request;
  assign req = req_waiting ? req_head_entry : request_fields(req_in);
  assign req_take = req_valid && req_ready;
  assign req_pop = req_waiting && req_ready;
  assign req_push = req_in_is_request && !(!req_waiting && req_ready);

  // The fill level is a thermometer code, and both of its next values are formed ahead of
  // req_ready. req_ready comes from the CAM compare at the end of the cycle, so it only picks
  // one of them and meets no adder.
  assign req_filled_held = req_in_is_request ? {req_filled[REQ_DEPTH-2:0], 1'b1} : req_filled;
  assign req_filled_taken = (req_waiting && !req_in_is_request) ? {1'b0, req_filled[REQ_DEPTH-1:1]} : req_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_head <= '0;
      req_tail <= '0;
      req_filled <= '0;
    end else begin
      if (req_push) begin
        req_tail <= req_tail + 3'd1;
      end
      if (req_pop) begin
        req_head <= req_head + 3'd1;
      end
      req_filled <= req_ready ? req_filled_taken : req_filled_held;
    end
  end

  // Every arriving request is written at the tail, and only the tail pointer waits for the
  // accept decision. A bypassed request leaves its copy in a free slot.
  always_ff @(posedge clk) begin
    if (req_in_is_request) begin
      req_queue[req_tail] <= request_fields(req_in);
    end
  end

  // HEAD ENTRY
  // The head is kept in its own register, so that the CAM compare starts from a flop and not from
  // a read through req_head. A request arriving at an empty FIFO, or at a FIFO whose last entry
  // leaves, is loaded from the input register, since its slot is written at the same edge.
  always_ff @(posedge clk) begin
    if (req_pop) begin
      req_head_entry <= req_filled[1] ? req_queue[req_head + 3'd1] : request_fields(req_in);
    end else if (!req_waiting && req_in_is_request) begin
      req_head_entry <= request_fields(req_in);
    end
  end

  // RESPONSES
  msg_t rsp_in;
  logic rsp_in_unexpected;

  assign rsp_in = hdr_unpack(rsp_in_hdr);
  assign rsp_valid = rsp_in_valid && ((rsp_in.opcode == RSP_INV_ACK) || (rsp_in.opcode == RSP_FWD_ACK));
  assign rsp.opcode = rsp_in.opcode;
  assign rsp.src = rsp_in.src;
  assign rsp.home = rsp_in.home;
  assign rsp_in_unexpected = rsp_in_valid && !rsp_valid;

  // INGRESS LINES
  logic [INGRESS_LINES-1:0]   line_busy;
  logic [INGRESS_LINES-1:0]   line_is_writeback;
  logic [INGRESS_LINES-1:0]   line_has_last;
  logic [INGRESS_LINES-1:0]   line_written0;
  logic [INGRESS_LINES-1:0]   line_written1;
  logic [AGENT_BITS-1:0]      line_src [INGRESS_LINES];
  logic [HOME_ENTRY_BITS-1:0] line_home [INGRESS_LINES];

  // DATA STEERING
  // The first beat of a message takes the lowest free line, and the last beat finds the
  // line whose key matches and which still waits for it. Both kinds of data echo the home
  // entry that asked for them.
  msg_t       dat_in;
  logic       dat_in_writeback;
  logic       dat_in_known;
  logic       dat_first;
  logic       dat_second;
  logic [INGRESS_LINES-1:0] second_match;
  logic [INGRESS_LINE_BITS:0] free_pick;
  logic [INGRESS_LINE_BITS:0] second_pick;
  logic       steer_valid;
  logic [INGRESS_LINE_BITS-1:0] steer_line;
  logic       dat_in_unexpected;
  logic       dat_unexpected_credit;

  assign dat_in = hdr_unpack(dat_in_hdr);
  assign dat_in_writeback = (dat_in.opcode == DAT_WB_DATA);
  assign dat_in_known = dat_in_writeback || (dat_in.opcode == DAT_DG_DATA);
  assign dat_first = dat_in_valid && dat_in_known && !dat_in_last;
  assign dat_second = dat_in_valid && dat_in_known && dat_in_last;

  always_comb begin
    for (int line = 0; line < INGRESS_LINES; line++) begin
      second_match[line] = line_busy[line] && !line_has_last[line]
                           && (line_is_writeback[line] == dat_in_writeback)
                           && (line_src[line] == dat_in.src)
                           && (line_home[line] == dat_in.home);
    end
  end

  assign free_pick = lowest_line(~line_busy);
  assign second_pick = lowest_line(second_match);
  assign steer_valid = (dat_first && !free_pick[INGRESS_LINE_BITS]) || (dat_second && !second_pick[INGRESS_LINE_BITS]);
  assign steer_line = dat_first ? free_pick[INGRESS_LINE_BITS-1:0] : second_pick[INGRESS_LINE_BITS-1:0];

  // A message of unknown opcode is logged at its last beat. A first beat without a free line
  // breaks the credit rule and is dropped without a credit; its last beat then finds no line.
  assign dat_in_unexpected = dat_in_valid && !steer_valid && (dat_in_last || dat_in_known);
  assign dat_unexpected_credit = dat_in_valid && dat_in_last && !steer_valid;

  // BEAT FIFO
  // Staged memory fill beats win the write port. Memory read data is held back while two or more
  // beats will wait here after this edge. Two fill beats already past mem_rd_ready can still take
  // the port, which the four-beat queue absorbs only while at most two wait.
  ingress_beat_t beat_queue [BEAT_DEPTH];
  ingress_beat_t beat_in;
  ingress_beat_t beat_out;
  logic [1:0]    beat_head;
  logic [1:0]    beat_tail;
  logic [2:0]    beat_count;
  logic [2:0]    beat_count_next;
  logic          beat_push;
  logic          beat_pop;
  logic          beat_write;

  assign beat_in.line = steer_line;
  assign beat_in.beat = dat_in_last;
  assign beat_in.data = dat_in_data;
  assign beat_out = (beat_count != 0) ? beat_queue[beat_head] : beat_in;

  assign ingress_wr_valid = (beat_count != 0) || steer_valid;
  assign ingress_wr_line = beat_out.line;
  assign ingress_wr_beat = beat_out.beat;
  assign ingress_wr_data = beat_out.data;

  assign beat_write = ingress_wr_valid && ingress_wr_ready;
  assign beat_pop = (beat_count != 0) && ingress_wr_ready;
  assign beat_push = steer_valid && !((beat_count == 0) && ingress_wr_ready);
  assign beat_count_next = beat_count + 3'(beat_push) - 3'(beat_pop);
  assign ingress_backlog = (beat_count_next >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_count <= '0;
    end else begin
      if (beat_push) begin
        beat_tail <= beat_tail + 2'd1;
      end
      if (beat_pop) begin
        beat_head <= beat_head + 2'd1;
      end
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (beat_count_next <= 3'(BEAT_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_queue[beat_tail] <= beat_in;
    end
  end

  // WRITEBACK QUEUE
  // Headers are offered in order as they arrive. Their data follows WB_GO from the table.
  ingress_request_t  wb_queue [WB_DEPTH];
  logic [2:0]        wb_head;
  logic [2:0]        wb_tail;
  logic [WB_DEPTH-1:0] wb_filled;           // bit k: more than k writebacks queued
  logic [WB_DEPTH-1:0] wb_filled_held;
  logic [WB_DEPTH-1:0] wb_filled_taken;
  logic              wb_take;

  assign wb_valid = wb_filled[0];
  assign wb_take = wb_valid && wb_ready;
  assign wb_filled_held = req_in_is_writeback ? {wb_filled[WB_DEPTH-2:0], 1'b1} : wb_filled;
  assign wb_filled_taken = !wb_valid ? wb_filled_held
                           : req_in_is_writeback ? wb_filled : {1'b0, wb_filled[WB_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_head <= '0;
      wb_tail <= '0;
      wb_filled <= '0;
    end else begin
      if (req_in_is_writeback) begin
        wb_tail <= wb_tail + 3'd1;
      end
      if (wb_take) begin
        wb_head <= wb_head + 3'd1;
      end
      wb_filled <= wb_ready ? wb_filled_taken : wb_filled_held;
    end
  end

  always_ff @(posedge clk) begin
    if (req_in_is_writeback) begin
      wb_queue[wb_tail] <= request_fields(req_in);
    end
  end

  // The writeback head is registered on the port for the same reason as the request head.
  always_ff @(posedge clk) begin
    if (wb_take) begin
      wb <= wb_filled[1] ? wb_queue[wb_head + 3'd1] : request_fields(req_in);
    end else if (!wb_valid && req_in_is_writeback) begin
      wb <= request_fields(req_in);
    end
  end

  // A ready comes only with a valid head, and the credits keep both queues from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!req_ready || req_valid);
      assert (!wb_ready || wb_valid);
      assert (!req_push || !req_filled[REQ_DEPTH-1]);
      assert (!req_in_is_writeback || !wb_filled[WB_DEPTH-1]);
    end
  end

  // LINE STATE
  logic       write_completes;
  logic [INGRESS_LINE_BITS-1:0] write_line;

  assign write_line = ingress_wr_line;
  assign write_completes = beat_write && (ingress_wr_beat ? line_written0[write_line] : line_written1[write_line]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
      line_has_last <= '0;
      line_written0 <= '0;
      line_written1 <= '0;
    end else begin
      if (dat_first && steer_valid) begin
        line_busy[steer_line] <= 1'b1;
        line_has_last[steer_line] <= 1'b0;
        line_written0[steer_line] <= 1'b0;
        line_written1[steer_line] <= 1'b0;
      end
      if (dat_second && steer_valid) begin
        line_has_last[steer_line] <= 1'b1;
      end
      if (beat_write && !ingress_wr_beat) begin
        line_written0[write_line] <= 1'b1;
      end
      if (beat_write && ingress_wr_beat) begin
        line_written1[write_line] <= 1'b1;
      end
      if (line_write_done_valid) begin
        line_busy[line_write_done_line] <= 1'b0;
        line_written0[line_write_done_line] <= 1'b0;
        line_written1[line_write_done_line] <= 1'b0;
      end
      if (line_drop_valid) begin
        line_busy[line_drop_line] <= 1'b0;
        line_written0[line_drop_line] <= 1'b0;
        line_written1[line_drop_line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dat_first && steer_valid) begin
      line_is_writeback[steer_line] <= dat_in_writeback;
      line_src[steer_line] <= dat_in.src;
      line_home[steer_line] <= dat_in.home;
    end
  end

  // DATA COMPLETE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dg_valid <= 1'b0;
    end else begin
      dg_valid <= write_completes;
    end
  end

  always_ff @(posedge clk) begin
    dg_writeback <= line_is_writeback[write_line];
    dg_home <= line_home[write_line];
    dg_src <= line_src[write_line];
    dg_line <= write_line;
  end

  // UNEXPECTED MESSAGES
  // Every channel can report in one cycle, so the count of the cycle is passed on with the
  // report of the lowest channel for the log.
  logic [2:0]  unexpected_event;
  logic [13:0] event_info [3];

  assign unexpected_event = {dat_in_unexpected, rsp_in_unexpected, req_in_unexpected};
  assign event_info[0] = log_info(req_in, CHANNEL_REQ);
  assign event_info[1] = log_info(rsp_in, CHANNEL_RSP);
  assign event_info[2] = log_info(dat_in, CHANNEL_DAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_count <= '0;
    end else begin
      unexpected_count <= 2'(unexpected_event[0]) + 2'(unexpected_event[1]) + 2'(unexpected_event[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (unexpected_event[0]) begin
      unexpected_info <= event_info[0];
    end else if (unexpected_event[1]) begin
      unexpected_info <= event_info[1];
    end else begin
      unexpected_info <= event_info[2];
    end
  end

  // CREDIT RETURN
  // Each counter starts with the full pool and pulses it out one a cycle once the sweep ends.
  // The request dequeues are registered before they are counted, because acceptance is
  // decided late in its cycle by the table's CAM.
  logic       req_freed;
  logic       wb_freed;
  logic       unexpected_freed;
  logic [3:0] req_owed;
  logic [3:0] rsp_owed;
  logic       req_pulse;
  logic       rsp_pulse;

  assign req_pulse = sweep_done && (req_owed != 0);
  assign rsp_pulse = sweep_done && (rsp_owed != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_freed <= 1'b0;
      wb_freed <= 1'b0;
      unexpected_freed <= 1'b0;
      req_owed <= 4'(REQ_CREDITS);
      rsp_owed <= 4'(RSP_CREDITS);
      mesh_in_req_credit <= 1'b0;
      mesh_in_rsp_credit <= 1'b0;
    end else begin
      req_freed <= req_take;
      wb_freed <= wb_take;
      unexpected_freed <= req_in_unexpected;
      req_owed <= req_owed + 4'(req_freed) + 4'(wb_freed) + 4'(unexpected_freed) - 4'(req_pulse);
      rsp_owed <= rsp_owed + 4'(rsp_in_valid) - 4'(rsp_pulse);
      mesh_in_req_credit <= req_pulse;
      mesh_in_rsp_credit <= rsp_pulse;
    end
  end

  // DATA CREDITS
  // The pool counts the data credits in circulation: owed, held by the mesh stop, or spent on a
  // message or a busy line. Its size is 8, plus one for each table entry that waits for DG_DATA or
  // WB_DATA (dg_waiting, at most 8). A pool above its size retires owed credits instead of sending
  // them, so a credit freed after its data has arrived is not returned. The mesh stop is never
  // given more than 8 at a time, counted from the pulse to the last beat of a message.
  logic [4:0] dat_owed;
  logic [4:0] dat_pool;
  logic [4:0] dat_size;
  logic [3:0] dat_held;                  // credits at the mesh stop
  logic       dat_over;
  logic       dat_grow;
  logic       dat_retire;
  logic       dat_pulse;
  logic       dat_message;

  assign dat_size = 5'(WRITEBACK_LINES) + 5'(dg_waiting);
  assign dat_over = (dat_pool > dat_size);
  assign dat_grow = (dat_pool < dat_size);
  assign dat_retire = dat_over && (dat_owed != 0);
  assign dat_pulse = sweep_done && (dat_owed != 0) && !dat_over && (dat_held < 4'(DAT_CREDITS));
  assign dat_message = dat_in_valid && dat_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_owed <= 5'(DAT_CREDITS);
      dat_pool <= 5'(DAT_CREDITS);
      dat_held <= '0;
      mesh_in_dat_credit <= 1'b0;
    end else begin
      dat_owed <= dat_owed + 5'(line_write_done_valid) + 5'(line_drop_valid) + 5'(dat_unexpected_credit)
                  + 5'(dat_grow) - 5'(dat_retire) - 5'(dat_pulse);
      dat_pool <= dat_pool + 5'(dat_grow) - 5'(dat_retire);
      dat_held <= dat_held + 4'(dat_pulse) - 4'(dat_message);
      mesh_in_dat_credit <= dat_pulse;
    end
  end

endmodule
