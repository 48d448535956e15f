// Line buffer of 64 two-beat lines, with fill staging and the fill bypass to the west.
module line_buffer
  import dir_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // INGRESS BEATS
  input  logic                       ingress_wr_valid,
  input  logic [INGRESS_LINE_BITS-1:0] ingress_wr_line,
  input  logic                       ingress_wr_beat,
  input  logic [BEAT_BITS-1:0]       ingress_wr_data,
  output logic                       ingress_wr_ready,
  input  logic                       ingress_backlog,

  // FILL LINES
  input  logic                       fill_alloc_valid,
  input  egress_msg_t                fill_alloc_header,
  output logic [LINE_INDEX_BITS-1:0] fill_alloc_line,
  output logic [5:0]                 fill_lines_free,
  output logic                       fill_hold,

  // FILL BEATS
  input  logic                       fill_beat_valid,
  input  logic [LINE_INDEX_BITS-1:0] fill_beat_line,
  input  logic                       fill_beat_index,
  input  logic [BEAT_BITS-1:0]       fill_beat_data,

  // LINE READS FOR MEMORY WRITES
  input  logic                       line_read_valid,
  input  logic [INGRESS_LINE_BITS-1:0] line_read_line,
  input  logic                       line_read_beat,
  output logic                       line_read_ready,
  output logic [BEAT_BITS-1:0]       line_read_data,

  // EGRESS
  output logic                       dat_valid,
  output egress_msg_t                dat_msg,
  output logic [BEAT_BITS-1:0]       dat_data,
  output logic                       dat_last,
  input  logic                       dat_ready,

  output logic                       fill_done_valid,
  output logic [HOME_ENTRY_BITS-1:0] fill_done_home
);

  localparam int FIRST_FILL = INGRESS_LINES;
  localparam int LAST_FILL = LINES - 1;
  localparam int STAGE_DEPTH = FILL_LINES;

  function automatic logic [5:0] stage_next(input logic [5:0] index);
    return (index == 6'(STAGE_DEPTH - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  // Lowest set bit of eight, with a flag for none.
  function automatic logic [3:0] lowest_of_eight(input logic [7:0] bits);
    logic [3:0] result;
    result = 4'b1000;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) result = {1'b0, 3'(index)};
    end
    return result;
  endfunction

  // MACROS
  // Macro k holds bits 64k+63:64k of every beat, at row {line, beat}.
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [BEAT_BITS-1:0] read_data;
  logic                 write_enable;
  logic [6:0]           write_address;
  logic [BEAT_BITS-1:0] write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : macro
    line_sram sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*bank +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*bank +: 64])
    );
  end

  assign line_read_data = read_data;

  // FILL LINE ALLOCATION
  // The offer is a register chosen from the free lines less the one taken now, so a released
  // line is offered a cycle after fill_lines_free counts it. A line read is pushed from a
  // register loaded after the count was seen, so the offer is always in time.
  logic [LAST_FILL:FIRST_FILL] line_free;
  logic [LAST_FILL:FIRST_FILL] line_free_next;
  logic [LAST_FILL:FIRST_FILL] offer_taken;
  logic [LINES-1:0]            free_vector;
  logic [7:0]                  group_any;
  logic [3:0]                  group_pick;
  logic [3:0]                  member_pick;
  logic [7:0]                  group_bits;

  always_comb begin
    offer_taken = '0;
    offer_taken[fill_alloc_line] = fill_alloc_valid;
    free_vector = '0;
    free_vector[LAST_FILL:FIRST_FILL] = line_free & ~offer_taken;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |free_vector[8*group +: 8];
    end
  end

  assign group_pick = lowest_of_eight(group_any);
  assign group_bits = free_vector[8*group_pick[2:0] +: 8];
  assign member_pick = lowest_of_eight(group_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_alloc_line <= 6'(FIRST_FILL);
    end else begin
      fill_alloc_line <= {group_pick[2:0], member_pick[2:0]};
    end
  end

  egress_msg_t fill_header [LAST_FILL:FIRST_FILL];

  always_ff @(posedge clk) begin
    if (fill_alloc_valid) begin
      fill_header[fill_alloc_line] <= fill_alloc_header;
    end
  end

  // F1 REGISTER
  logic                       f1_valid;
  logic [LINE_INDEX_BITS-1:0] f1_line;
  logic                       f1_beat;
  logic [BEAT_BITS-1:0]       f1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= fill_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat_valid) begin
      f1_line <= fill_beat_line;
      f1_beat <= fill_beat_index;
      f1_data <= fill_beat_data;
    end
  end

  // LINE FLAGS
  logic [LAST_FILL:FIRST_FILL] queued;
  logic [LAST_FILL:FIRST_FILL] first_sent;
  logic [LAST_FILL:FIRST_FILL] second_written;

  // F2 REGISTER
  logic                       f2_valid;
  logic [LINE_INDEX_BITS-1:0] f2_line;
  logic                       f2_beat;
  logic [BEAT_BITS-1:0]       f2_data;
  logic                       f2_free;
  logic                       f2_take;

  assign f2_take = f2_valid && dat_ready;
  assign f2_free = !f2_valid || dat_ready;

  // STAGED FILLS
  // Lines whose beats wait in the macros, oldest first. A fill bypasses them only when none waits.
  // The first two lines of the queue are also kept in flops for the read decision.
  logic [LINE_INDEX_BITS-1:0] stage_line [STAGE_DEPTH];
  logic [5:0]                 stage_head;
  logic [5:0]                 stage_tail;
  logic [5:0]                 stage_count;
  logic [LINE_INDEX_BITS-1:0] stage_first;
  logic [LINE_INDEX_BITS-1:0] stage_second;
  logic [LINE_INDEX_BITS-1:0] stage_third;
  logic [5:0]                 head_plus_one;
  logic [5:0]                 head_plus_two;
  logic                       stage_empty;
  logic                       stage_push;
  logic                       stage_pop;
  logic                       bypass;

  assign stage_empty = (stage_count == 0);
  assign bypass = f1_valid && stage_empty && f2_free;
  assign stage_push = f1_valid && !bypass && !queued[f1_line];
  assign head_plus_one = stage_next(stage_head);
  assign head_plus_two = stage_next(head_plus_one);
  assign stage_third = stage_line[head_plus_two];

  // WRITE PORT
  // A fill beat that bypasses to F2 is never read back, so only a staged beat is written.
  // Staged beats win the port, and the ingress queue asks for the memory read hold.
  logic fill_write;

  assign fill_write = f1_valid && !bypass;
  assign ingress_wr_ready = !fill_write;
  assign fill_hold = ingress_backlog;
  assign write_enable = fill_write || ingress_wr_valid;
  assign write_address = fill_write ? {f1_line, f1_beat} : {2'b00, ingress_wr_line, ingress_wr_beat};
  assign write_data = fill_write ? f1_data : ingress_wr_data;

  // STAGED READS
  // A read whose data finds the F2 register busy is dropped and issued again later, since
  // the beat stays in its line until it is sent. The three possible next reads are prepared
  // from flops, and the F2 state picks one at the end.
  logic                       read_valid;
  logic                       read_beat;
  logic                       read_accept;
  logic [LAST_FILL:FIRST_FILL] next_beat_ready;
  logic                       first_ready;
  logic                       second_ready;
  logic                       next_valid;
  logic [LINE_INDEX_BITS-1:0] next_line;
  logic                       next_beat;
  logic                       next_ready;
  logic                       fill_read_want;
  logic                       fill_read_grant;
  logic                       fill_priority;
  logic                       line_take;

  assign read_accept = read_valid && f2_free;
  assign stage_pop = read_accept && read_beat;
  assign next_beat_ready = ~first_sent | second_written;
  assign first_ready = next_beat_ready[stage_first];
  assign second_ready = next_beat_ready[stage_second];

  always_comb begin
    if (read_accept && !read_beat) begin
      next_valid = 1'b1;
      next_line = stage_first;
      next_beat = 1'b1;
      next_ready = second_written[stage_first];
    end else if (read_accept) begin
      next_valid = (stage_count > 6'd1);
      next_line = stage_second;
      next_beat = first_sent[stage_second];
      next_ready = second_ready;
    end else begin
      next_valid = !stage_empty;
      next_line = stage_first;
      next_beat = first_sent[stage_first];
      next_ready = first_ready;
    end
  end

  assign fill_read_want = next_valid && next_ready && f2_free;

  // READ PORT
  // Line reads go first unless a staged fill lost the port in the previous cycle, so the two
  // alternate when both wait. line_read_ready depends on flops only.
  assign line_read_ready = !fill_priority;
  assign line_take = line_read_valid && line_read_ready;
  assign fill_read_grant = fill_read_want && !line_take;
  assign read_enable = line_take || fill_read_grant;
  assign read_address = line_take ? {2'b00, line_read_line, line_read_beat} : {next_line, next_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fill_priority <= 1'b0;
    end else begin
      read_valid <= fill_read_grant;
      fill_priority <= fill_read_want && line_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read_grant) begin
      read_beat <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (stage_push) begin
        stage_tail <= stage_next(stage_tail);
      end
      if (stage_pop) begin
        stage_head <= head_plus_one;
      end
      stage_count <= stage_count + 6'(stage_push) - 6'(stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_line[stage_tail] <= f1_line;
    end
  end

  // A line pushed this cycle lands in the head flops when its slot is the new first or second.
  always_ff @(posedge clk) begin
    if (stage_pop) begin
      stage_first <= (stage_push && (stage_tail == head_plus_one)) ? f1_line : stage_second;
      stage_second <= (stage_push && (stage_tail == head_plus_two)) ? f1_line : stage_third;
    end else begin
      if (stage_push && (stage_tail == stage_head)) begin
        stage_first <= f1_line;
      end
      if (stage_push && (stage_tail == head_plus_one)) begin
        stage_second <= f1_line;
      end
    end
  end

  // SELECT (F2)
  logic                       f2_load;
  logic [LINE_INDEX_BITS-1:0] load_line;
  logic                       load_beat;

  assign f2_load = bypass || read_accept;
  assign load_line = bypass ? f1_line : stage_first;
  assign load_beat = bypass ? f1_beat : read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f2_load || (f2_valid && !dat_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (f2_load) begin
      f2_line <= load_line;
      f2_beat <= load_beat;
      f2_data <= bypass ? f1_data : read_data;
    end
  end

  assign dat_valid = f2_valid;
  // The header is read once, from the line in F2, and stays put until the line is freed.
  assign dat_msg = fill_header[f2_line];
  assign dat_data = f2_data;
  assign dat_last = f2_beat;

  // LINE STATE
  logic fill_done;

  assign fill_done = f2_take && f2_beat;

  always_comb begin
    line_free_next = line_free;
    if (fill_alloc_valid) begin
      line_free_next[fill_alloc_line] = 1'b0;
    end
    if (fill_done) begin
      line_free_next[f2_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free <= '1;
      queued <= '0;
      first_sent <= '0;
      second_written <= '0;
      fill_lines_free <= 6'(FILL_LINES);
    end else begin
      line_free <= line_free_next;
      if (stage_push) begin
        queued[f1_line] <= 1'b1;
      end
      if (stage_pop) begin
        queued[stage_first] <= 1'b0;
      end
      if (f1_valid && f1_beat) begin
        second_written[f1_line] <= 1'b1;
      end
      if (f2_load && !load_beat) begin
        first_sent[load_line] <= 1'b1;
      end
      if (fill_done) begin
        first_sent[f2_line] <= 1'b0;
        second_written[f2_line] <= 1'b0;
      end
      fill_lines_free <= fill_lines_free + 6'(fill_done) - 6'(fill_alloc_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_home <= dat_msg.home;
  end

endmodule
