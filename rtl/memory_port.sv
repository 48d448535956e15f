// East memory port: command queue and arbiter, write data in command order, read data by tag.
module memory_port
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweep_done,

  // PROTOCOL ENGINE
  input  logic [1:0]                 cmd_push,
  input  mem_request_t               cmd [0:1],
  output logic [3:0]                 cmd_space,

  // LINE BUFFER
  output logic                       fill_alloc_valid,
  output egress_msg_t                fill_alloc_header,
  input  logic [LINE_INDEX_BITS-1:0] fill_alloc_line,
  input  logic                       fill_hold,
  output logic                       fill_beat_valid,
  output logic [LINE_INDEX_BITS-1:0] fill_beat_line,
  output logic                       fill_beat_index,
  output logic [BEAT_BITS-1:0]       fill_beat_data,
  output logic                       line_read_valid,
  output logic [INGRESS_LINE_BITS-1:0] line_read_line,
  output logic                       line_read_beat,
  input  logic                       line_read_ready,
  input  logic [BEAT_BITS-1:0]       line_read_data,

  // INGRESS AND PENDING TABLE
  output logic                       line_write_done_valid,
  output logic [INGRESS_LINE_BITS-1:0] line_write_done_line,
  output logic                       dir_read_valid,
  output logic [HOME_ENTRY_BITS-1:0] dir_read_home,
  output logic [ENTRY_BITS-1:0]      dir_read_data,

  // EAST PORTS
  output logic                       mem_cmd_valid,
  input  logic                       mem_cmd_ready,
  output logic [1:0]                 mem_cmd_op,
  output logic [LINE_ADDR_BITS-1:0]  mem_cmd_addr,
  output logic [7:0]                 mem_cmd_tag,
  output logic                       mem_wr_valid,
  input  logic                       mem_wr_ready,
  output logic [BEAT_BITS-1:0]       mem_wr_data,
  output logic                       mem_wr_last,
  input  logic                       mem_rd_valid,
  output logic                       mem_rd_ready,
  input  logic [BEAT_BITS-1:0]       mem_rd_data,
  input  logic [7:0]                 mem_rd_tag,
  input  logic                       mem_rd_last
);

  localparam int QUEUE_DEPTH = 8;
  localparam int JOB_DEPTH = 4;
  localparam int WRITE_DEPTH = 3;
  localparam int SOURCES = 1;

  typedef struct packed {
    logic [1:0] op;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [7:0] tag;
    logic [INGRESS_LINE_BITS-1:0] data_line;
    logic [ENTRY_BITS-1:0] dir_data;
  } queued_command_t;

  typedef struct packed {
    logic is_line;
    logic [INGRESS_LINE_BITS-1:0] data_line;
    logic [ENTRY_BITS-1:0] dir_data;
  } write_job_t;

  function automatic logic is_write(input logic [1:0] op);
    return (op == MEM_WRITE_LINE) || (op == MEM_WRITE_DIR);
  endfunction

  function automatic logic [1:0] write_next(input logic [1:0] index);
    return (index == 2'(WRITE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic queued_command_t queue_fields(input mem_request_t request, input logic [LINE_INDEX_BITS-1:0] fill_line);
    queued_command_t entry;
    entry.op = request.op;
    entry.line = request.line;
    entry.data_line = request.data_line;
    entry.dir_data = request.dir_data;
    case (request.op)
      MEM_READ_LINE: entry.tag = {TAG_KIND_LINE, fill_line};
      MEM_READ_DIR: entry.tag = {TAG_KIND_DIR, request.home};
      default: entry.tag = '0;
    endcase
    return entry;
  endfunction

  // FILL LINE ALLOCATION
  // At most one line read is pushed a cycle, because the line buffer offers one line.
  mem_request_t request0;
  mem_request_t request1;
  logic         slot0_read_line;
  logic         slot1_read_line;

  assign request0 = cmd[0];
  assign request1 = cmd[1];
  assign slot0_read_line = cmd_push[0] && (request0.op == MEM_READ_LINE);
  assign slot1_read_line = cmd_push[1] && (request1.op == MEM_READ_LINE);
  assign fill_alloc_valid = slot0_read_line || slot1_read_line;
  assign fill_alloc_header = slot0_read_line ? request0.fill : request1.fill;

  // COMMAND QUEUE (E4)
  queued_command_t queue_entry [QUEUE_DEPTH];
  queued_command_t head_command;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_count;
  logic [3:0]      queue_count_next;
  logic            queue_pop;

  assign queue_count_next = queue_count + 4'(cmd_push[0]) + 4'(cmd_push[1]) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      cmd_space <= 4'(QUEUE_DEPTH);
    end else begin
      queue_tail <= queue_tail + 3'(cmd_push[0]) + 3'(cmd_push[1]);
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
      cmd_space <= 4'(QUEUE_DEPTH) - queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push[0]) begin
      queue_entry[queue_tail] <= queue_fields(request0, fill_alloc_line);
    end
    if (cmd_push[1]) begin
      queue_entry[queue_tail + 3'(cmd_push[0])] <= queue_fields(request1, fill_alloc_line);
    end
  end

  // WRITE JOBS
  write_job_t job_entry [JOB_DEPTH];
  write_job_t job_head_entry;
  logic [1:0] job_head;
  logic [1:0] job_tail;
  logic [2:0] job_count;
  logic       job_room;
  logic       job_push;
  logic       job_pop;
  write_job_t new_job;

  assign job_room = (job_count != 3'(JOB_DEPTH));
  assign job_head_entry = job_entry[job_head];

  // ARBITER
  // Fixed priority over the command sources. Source 0 is the command queue, and another
  // source is added as one more request term.
  logic [SOURCES-1:0] source_request;
  queued_command_t    source_command [SOURCES];
  logic [SOURCES-1:0] source_grant;
  queued_command_t    granted;
  logic               command_room;
  logic               issue;

  assign head_command = queue_entry[queue_head];
  assign source_command[0] = head_command;
  assign source_request[0] = (queue_count != 0) && (!is_write(head_command.op) || job_room);

  always_comb begin
    source_grant = '0;
    granted = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_request[source] && (source_grant == '0)) begin
        source_grant[source] = 1'b1;
        granted = source_command[source];
      end
    end
  end

  assign issue = (source_grant != '0) && command_room;
  assign queue_pop = issue && source_grant[0];
  assign job_push = issue && is_write(granted.op);
  assign new_job.is_line = (granted.op == MEM_WRITE_LINE);
  assign new_job.data_line = granted.data_line;
  assign new_job.dir_data = granted.dir_data;

  // EAST COMMAND REGISTER (E5)
  // mem_cmd_ready is registered on entry, so a transfer is seen one cycle late and the output
  // is a two-entry buffer whose head already skips an entry taken in the previous cycle.
  logic [1:0]                command_op [2];
  logic [LINE_ADDR_BITS-1:0] command_addr [2];
  logic [7:0]                command_tag [2];
  logic                      command_head;
  logic                      command_tail;
  logic [1:0]                command_count;
  logic                      command_shown;
  logic                      command_ready_in;
  logic                      command_taken;
  logic                      command_head_now;
  logic [1:0]                command_count_now;

  assign command_taken = command_shown && command_ready_in;
  assign command_head_now = command_head ^ command_taken;
  assign command_count_now = command_count - 2'(command_taken);
  assign command_room = (command_count_now != 2'd2);

  assign mem_cmd_valid = (command_count_now != 0);
  assign mem_cmd_op = command_op[command_head_now];
  assign mem_cmd_addr = command_addr[command_head_now];
  assign mem_cmd_tag = command_tag[command_head_now];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= 1'b0;
      command_tail <= 1'b0;
      command_count <= '0;
      command_shown <= 1'b0;
      command_ready_in <= 1'b0;
      command_op[0] <= MEM_READ_LINE;
      command_op[1] <= MEM_READ_LINE;
    end else begin
      if (issue) begin
        command_tail <= !command_tail;
        command_op[command_tail] <= granted.op;
      end
      command_head <= command_head_now;
      command_count <= command_count_now + 2'(issue);
      command_shown <= mem_cmd_valid;
      command_ready_in <= mem_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command_addr[command_tail] <= granted.line;
      command_tag[command_tail] <= granted.tag;
    end
  end

  // WRITE DATA
  // The data of a write starts only once its command has gone through the port, so data never
  // lead their command. A line write reads its ingress line beat by beat, and the data arrive one
  // cycle after the read is accepted. Room in the output buffer is kept for a read in flight.
  logic [2:0]                 writes_released;
  logic                       write_command_taken;
  logic                       write_go;
  logic                       job_start;
  logic                       read_pending;
  logic                       pending_beat;
  logic [INGRESS_LINE_BITS-1:0] pending_line;
  logic                       line_beat;
  logic                       line_read_take;
  logic                       dir_push;
  logic                       write_push;
  logic [BEAT_BITS-1:0]       write_push_data;
  logic                       write_push_last;

  logic [BEAT_BITS-1:0]       write_data [WRITE_DEPTH];
  logic                       write_last [WRITE_DEPTH];
  logic [1:0]                 write_head;
  logic [1:0]                 write_tail;
  logic [1:0]                 write_count;
  logic                       write_shown;
  logic                       write_ready_in;
  logic                       write_taken;
  logic [1:0]                 write_head_now;
  logic [1:0]                 write_count_now;

  assign write_command_taken = command_taken && is_write(command_op[command_head]);
  assign write_go = (writes_released != 0) || write_command_taken;

  assign line_read_valid = (job_count != 0) && job_head_entry.is_line && (line_beat || write_go)
                           && ((3'(write_count_now) + 3'(read_pending)) < 3'(WRITE_DEPTH));
  assign line_read_line = job_head_entry.data_line;
  assign line_read_beat = line_beat;
  assign line_read_take = line_read_valid && line_read_ready;

  assign dir_push = (job_count != 0) && !job_head_entry.is_line && !read_pending && write_go
                    && (write_count_now != 2'(WRITE_DEPTH));
  assign job_pop = dir_push || (line_read_take && line_beat);
  assign job_start = dir_push || (line_read_take && !line_beat);

  assign write_push = read_pending || dir_push;
  assign write_push_data = read_pending ? line_read_data : {{(BEAT_BITS - ENTRY_BITS){1'b0}}, job_head_entry.dir_data};
  assign write_push_last = read_pending ? pending_beat : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      writes_released <= '0;
      line_beat <= 1'b0;
      read_pending <= 1'b0;
      line_write_done_valid <= 1'b0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 2'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      writes_released <= writes_released + 3'(write_command_taken) - 3'(job_start);
      if (line_read_take) begin
        line_beat <= !line_beat;
      end
      read_pending <= line_read_take;
      line_write_done_valid <= read_pending && pending_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_entry[job_tail] <= new_job;
    end
    if (line_read_take) begin
      pending_beat <= line_beat;
      pending_line <= job_head_entry.data_line;
    end
    line_write_done_line <= pending_line;
  end

  // WRITE DATA REGISTER
  // Built like the command register, with a third entry for the line read in flight.
  assign write_taken = write_shown && write_ready_in;
  assign write_head_now = write_taken ? write_next(write_head) : write_head;
  assign write_count_now = write_count - 2'(write_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_shown <= 1'b0;
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        write_last[entry] <= 1'b0;
      end
    end else begin
      if (write_push) begin
        write_tail <= write_next(write_tail);
        write_last[write_tail] <= write_push_last;
      end
      write_head <= write_head_now;
      write_count <= write_count_now + 2'(write_push);
      write_shown <= mem_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_data[write_tail] <= write_push_data;
    end
  end

  // WRITE PORT SELECT
  // The port shows write_data[write_head_now]. Both outcomes of the registered mem_wr_ready are
  // decoded a cycle ahead into one-hot selects, and each lane of 32 bits has its own copy of them
  // and of the ready register, so that no select net spans more than one lane.
  localparam int WRITE_LANES = 8;
  localparam int LANE_BITS = BEAT_BITS / WRITE_LANES;

  (* keep *) logic [WRITE_LANES-1:0]                  write_lane_ready;
  (* keep *) logic [WRITE_LANES-1:0][WRITE_DEPTH-1:0] write_lane_held;   // entry shown without a transfer
  (* keep *) logic [WRITE_LANES-1:0][WRITE_DEPTH-1:0] write_lane_taken;  // entry shown after one
  logic                                               write_valid_held;
  logic                                               write_valid_taken;
  logic [WRITE_DEPTH-1:0]                             head_select;
  logic [WRITE_DEPTH-1:0]                             next_select;
  logic [1:0]                                         count_next;
  logic [WRITE_DEPTH-1:0]                             lane_select;
  logic [WRITE_DEPTH-1:0]                             last_select;

  assign head_select = WRITE_DEPTH'(1) << write_head_now;
  assign next_select = WRITE_DEPTH'(1) << write_next(write_head_now);
  assign count_next = write_count_now + 2'(write_push);

  // mem_wr_ready loads flops only. These copies go without reset, since a transfer also needs
  // write_shown, which is cleared.
  always_ff @(posedge clk) begin
    write_ready_in <= mem_wr_ready;
    write_lane_ready <= {WRITE_LANES{mem_wr_ready}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lane_held <= {WRITE_LANES{WRITE_DEPTH'(1)}};
      write_lane_taken <= {WRITE_LANES{WRITE_DEPTH'(1)}};
      write_valid_held <= 1'b0;
      write_valid_taken <= 1'b0;
    end else begin
      write_lane_held <= {WRITE_LANES{head_select}};
      write_lane_taken <= {WRITE_LANES{mem_wr_valid ? next_select : head_select}};
      write_valid_held <= (count_next != 0);
      write_valid_taken <= (count_next != 2'(mem_wr_valid));
    end
  end

  // WRITE PORT
  always_comb begin
    mem_wr_data = '0;
    for (int lane = 0; lane < WRITE_LANES; lane++) begin
      lane_select = write_lane_ready[lane] ? write_lane_taken[lane] : write_lane_held[lane];
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        mem_wr_data[lane*LANE_BITS +: LANE_BITS] = mem_wr_data[lane*LANE_BITS +: LANE_BITS]
                                                   | ({LANE_BITS{lane_select[entry]}} & write_data[entry][lane*LANE_BITS +: LANE_BITS]);
      end
    end
  end

  assign last_select = write_lane_ready[0] ? write_lane_taken[0] : write_lane_held[0];

  always_comb begin
    mem_wr_last = 1'b0;
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      mem_wr_last = mem_wr_last | (last_select[entry] && write_last[entry]);
    end
  end

  assign mem_wr_valid = write_lane_ready[0] ? write_valid_taken : write_valid_held;

  // READ DATA (F0)
  // Both consumers take every beat, so mem_rd_ready falls only while the line buffer holds
  // fills back for an ingress beat, and a beat already under way is always taken.
  logic                 read_in_valid;
  logic [BEAT_BITS-1:0] read_in_data;
  logic [7:0]           read_in_tag;
  logic                 read_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_ready <= 1'b0;
      read_in_valid <= 1'b0;
    end else begin
      mem_rd_ready <= sweep_done && !fill_hold;
      read_in_valid <= mem_rd_valid && mem_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rd_valid && mem_rd_ready) begin
      read_in_data <= mem_rd_data;
      read_in_tag <= mem_rd_tag;
      read_in_last <= mem_rd_last;
    end
  end

  assign fill_beat_valid = read_in_valid && (read_in_tag[7:6] == TAG_KIND_LINE);
  assign fill_beat_line = read_in_tag[LINE_INDEX_BITS-1:0];
  assign fill_beat_index = read_in_last;
  assign fill_beat_data = read_in_data;

  assign dir_read_valid = read_in_valid && (read_in_tag[7:6] == TAG_KIND_DIR);
  assign dir_read_home = read_in_tag[HOME_ENTRY_BITS-1:0];
  assign dir_read_data = read_in_data[ENTRY_BITS-1:0];

endmodule
