// Four-state bench: power-up reset, a few transactions, and no unknown control output after reset.
`timescale 1ns/1ps

module four_state_tb;
  import dir_slice_tb_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int MEMORY_INIT_CYCLES = 40;
  localparam int OUTPUT_CREDITS = 15;
  localparam int WATCHDOG_CYCLES = 4000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.625 clk = !clk;
  initial begin
    #3.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // PORTS
  logic         mesh_in_req_valid;
  logic [127:0] mesh_in_req_hdr;
  logic         mesh_in_rsp_valid;
  logic [127:0] mesh_in_rsp_hdr;
  logic         mesh_in_dat_valid;
  logic [127:0] mesh_in_dat_hdr;
  logic [255:0] mesh_in_dat_data;
  logic         mesh_in_dat_last;
  logic         mesh_in_req_credit;
  logic         mesh_in_rsp_credit;
  logic         mesh_in_dat_credit;
  logic         mesh_out_fwd_valid;
  logic [127:0] mesh_out_fwd_hdr;
  logic         mesh_out_rsp_valid;
  logic [127:0] mesh_out_rsp_hdr;
  logic         mesh_out_dat_valid;
  logic [127:0] mesh_out_dat_hdr;
  logic [255:0] mesh_out_dat_data;
  logic         mesh_out_dat_last;
  logic         mesh_out_fwd_credit;
  logic         mesh_out_rsp_credit;
  logic         mesh_out_dat_credit;
  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  logic [1:0]   mem_cmd_op;
  logic [31:0]  mem_cmd_addr;
  logic [7:0]   mem_cmd_tag;
  logic         mem_cmd_spare;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [255:0] mem_wr_data;
  logic         mem_wr_last;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [255:0] mem_rd_data;
  logic [7:0]   mem_rd_tag;
  logic         mem_rd_last;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dir_slice dut (.*);

  // CONTROL OUTPUTS
  // Each output is tested alone: Icarus 13 reports some known concatenations as unknown.
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_controls = 0;
  int unknown_data = 0;
  bit core_checking = 0;
  bit ring_checking = 0;

  task automatic report_unknown(string name, logic [255:0] value);
    if (unknown_controls < 20)
      $display("FOUR STATE: %s unknown (%b) at %0t ps", name, value[15:0], $time);
    unknown_controls++;
  endtask

  task automatic report_field(string name, logic [255:0] value);
    if (unknown_data < 20)
      $display("FOUR STATE: note: %s of a valid output unknown (%h) at %0t ps", name, value, $time);
    unknown_data++;
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(mesh_in_req_credit)) report_unknown("mesh_in_req_credit", mesh_in_req_credit);
      if ($isunknown(mesh_in_rsp_credit)) report_unknown("mesh_in_rsp_credit", mesh_in_rsp_credit);
      if ($isunknown(mesh_in_dat_credit)) report_unknown("mesh_in_dat_credit", mesh_in_dat_credit);
      if ($isunknown(mesh_out_fwd_valid)) report_unknown("mesh_out_fwd_valid", mesh_out_fwd_valid);
      if ($isunknown(mesh_out_rsp_valid)) report_unknown("mesh_out_rsp_valid", mesh_out_rsp_valid);
      if ($isunknown(mesh_out_dat_valid)) report_unknown("mesh_out_dat_valid", mesh_out_dat_valid);
      if ($isunknown(mesh_out_dat_last)) report_unknown("mesh_out_dat_last", mesh_out_dat_last);
      if ($isunknown(mem_cmd_valid)) report_unknown("mem_cmd_valid", mem_cmd_valid);
      if ($isunknown(mem_cmd_spare)) report_unknown("mem_cmd_spare", mem_cmd_spare);
      if ($isunknown(mem_wr_valid)) report_unknown("mem_wr_valid", mem_wr_valid);
      if ($isunknown(mem_wr_last)) report_unknown("mem_wr_last", mem_wr_last);
      if ($isunknown(mem_rd_ready)) report_unknown("mem_rd_ready", mem_rd_ready);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);

      // Fields that a valid output carries are reported apart from the control outputs.
      if (mesh_out_fwd_valid === 1'b1 && $isunknown(mesh_out_fwd_hdr)) report_field("mesh_out_fwd_hdr", mesh_out_fwd_hdr);
      if (mesh_out_rsp_valid === 1'b1 && $isunknown(mesh_out_rsp_hdr)) report_field("mesh_out_rsp_hdr", mesh_out_rsp_hdr);
      if (mesh_out_dat_valid === 1'b1 && $isunknown(mesh_out_dat_hdr)) report_field("mesh_out_dat_hdr", mesh_out_dat_hdr);
      if (mesh_out_dat_valid === 1'b1 && $isunknown(mesh_out_dat_data)) report_field("mesh_out_dat_data", mesh_out_dat_data);
      if (mem_cmd_valid === 1'b1 && $isunknown(mem_cmd_op)) report_field("mem_cmd_op", mem_cmd_op);
      if (mem_cmd_valid === 1'b1 && $isunknown(mem_cmd_addr)) report_field("mem_cmd_addr", mem_cmd_addr);
      if (mem_cmd_valid === 1'b1 && $isunknown(mem_cmd_tag)) report_field("mem_cmd_tag", mem_cmd_tag);
      if (mem_wr_valid === 1'b1 && $isunknown(mem_wr_data)) report_field("mem_wr_data", mem_wr_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report_field("ring_out_data", ring_out_data);
    end
  end

  // MESH STOP
  // The slice's input credits are counted. Output credits are given at the start and returned
  // one a cycle for every message the slice sends.
  int cycle = 0;
  int request_credits = 0;
  int response_credits = 0;
  int data_credits = 0;
  int credits_given = 0;
  int fwd_owed = 0;
  int rsp_owed = 0;
  int dat_owed = 0;
  int fills = 0;
  int writeback_acks = 0;
  int writeback_gos = 0;
  int writeback_home = 0;
  int invalidations = 0;
  int memory_writes = 0;
  logic [4:0] owned_revision;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mesh_in_req_credit === 1'b1) request_credits <= request_credits + 1;
    if (mesh_in_rsp_credit === 1'b1) response_credits <= response_credits + 1;
    if (mesh_in_dat_credit === 1'b1) data_credits <= data_credits + 1;
  end

  always @(posedge clk) begin
    if (mesh_out_fwd_valid === 1'b1) begin
      fwd_owed <= fwd_owed + 1;
      if (header_opcode(mesh_out_fwd_hdr) == FWD_INV) begin
        invalidations <= invalidations + 1;
        acknowledge(mesh_out_fwd_hdr);
      end
    end
    if (mesh_out_rsp_valid === 1'b1) begin
      rsp_owed <= rsp_owed + 1;
      if (header_opcode(mesh_out_rsp_hdr) == OUT_WB_ACK) writeback_acks <= writeback_acks + 1;
      if (header_opcode(mesh_out_rsp_hdr) == OUT_WB_GO) begin
        writeback_gos <= writeback_gos + 1;
        writeback_home <= header_home(mesh_out_rsp_hdr);
      end
    end
    if (mesh_out_dat_valid === 1'b1 && mesh_out_dat_last === 1'b1) begin
      dat_owed <= dat_owed + 1;
      fills <= fills + 1;
      if (header_opcode(mesh_out_dat_hdr) == FILL_OWN) owned_revision <= 5'(header_revision(mesh_out_dat_hdr));
    end
  end

  always @(negedge clk) begin
    mesh_out_fwd_credit <= 1'b0;
    mesh_out_rsp_credit <= 1'b0;
    mesh_out_dat_credit <= 1'b0;
    if (credits_given < OUTPUT_CREDITS && core_checking) begin
      mesh_out_fwd_credit <= 1'b1;
      mesh_out_rsp_credit <= 1'b1;
      mesh_out_dat_credit <= 1'b1;
      credits_given <= credits_given + 1;
    end else begin
      if (fwd_owed > 0) begin
        mesh_out_fwd_credit <= 1'b1;
        fwd_owed <= fwd_owed - 1;
      end
      if (rsp_owed > 0) begin
        mesh_out_rsp_credit <= 1'b1;
        rsp_owed <= rsp_owed - 1;
      end
      if (dat_owed > 0) begin
        mesh_out_dat_credit <= 1'b1;
        dat_owed <= dat_owed - 1;
      end
    end
  end

  // INVALIDATION ACKNOWLEDGEMENTS
  logic [127:0] ack_queue [0:63];
  int ack_head = 0;
  int ack_tail = 0;

  function automatic void acknowledge(logic [127:0] forward);
    ack_queue[ack_tail % 64] = make_header(RSP_INV_ACK, header_dst(forward), 0, header_txn(forward),
                                           header_revision(forward), header_home(forward),
                                           header_line(forward), 4'd0);
    ack_tail++;
  endfunction

  always @(negedge clk) begin
    mesh_in_rsp_valid <= 1'b0;
    mesh_in_rsp_hdr <= {4{$urandom}};
    if (ack_head != ack_tail && response_credits > 0) begin
      mesh_in_rsp_valid <= 1'b1;
      mesh_in_rsp_hdr <= ack_queue[ack_head % 64];
      response_credits <= response_credits - 1;
      ack_head <= ack_head + 1;
    end
  end

  // REQUESTS
  localparam logic [31:0] LINE_A = 32'h0000_1200;
  localparam logic [31:0] LINE_B = 32'h0000_3401;
  localparam logic [31:0] LINE_C = 32'h0000_5602;

  task automatic send_request(int opcode, int agent, int txn, int revision, logic [31:0] line);
    while (request_credits == 0) @(negedge clk);
    @(negedge clk);
    mesh_in_req_valid <= 1'b1;
    mesh_in_req_hdr <= make_header(opcode, agent, 0, txn, revision, 0, line, 4'd0);
    request_credits <= request_credits - 1;
    @(negedge clk);
    mesh_in_req_valid <= 1'b0;
    mesh_in_req_hdr <= {4{$urandom}};
  endtask

  // Writeback data follows the slice's WB_GO and carries the entry that WB_GO named.
  task automatic send_writeback_data(int agent, int txn, int home, logic [31:0] line);
    logic [511:0] data;
    data = line_data(line, 7);
    while (data_credits == 0) @(negedge clk);
    @(negedge clk);
    data_credits <= data_credits - 1;
    for (int beat = 0; beat < 2; beat++) begin
      mesh_in_dat_valid <= 1'b1;
      mesh_in_dat_hdr <= make_header(DAT_WB_DATA, agent, 0, txn, 0, home, line, 4'd0);
      mesh_in_dat_data <= data[256*beat +: 256];
      mesh_in_dat_last <= beat[0];
      @(negedge clk);
    end
    mesh_in_dat_valid <= 1'b0;
    mesh_in_dat_last <= 1'b0;
  endtask

  typedef enum {REQUEST_CREDITS, RESPONSE_CREDITS, DATA_CREDITS, FILLS, WRITEBACK_GOS, WRITEBACK_ACKS, MEMORY_WRITES} event_t;

  function automatic int event_count(event_t which);
    case (which)
      REQUEST_CREDITS: return request_credits;
      RESPONSE_CREDITS: return response_credits;
      DATA_CREDITS: return data_credits;
      FILLS: return fills;
      WRITEBACK_GOS: return writeback_gos;
      WRITEBACK_ACKS: return writeback_acks;
      default: return memory_writes;
    endcase
  endfunction

  task automatic wait_for(event_t which, int target);
    int start;
    start = cycle;
    while (event_count(which) < target) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        $display("FOUR STATE: %s at %0d of %0d after 1000 cycles", which.name(), event_count(which), target);
        $display("FOUR STATE FAIL");
        $finish;
      end
    end
  endtask

  // MEMORY CONTROLLER
  // Commands are taken at once after the initialization time. A directory read returns a zero
  // word (I) and a line read two beats of the line pattern, in command order.
  logic [7:0]   read_tags [0:63];
  logic         read_is_line [0:63];
  logic [31:0]  read_lines [0:63];
  int read_head = 0;
  int read_tail = 0;
  int read_beat = 0;
  int memory_commands = 0;
  int memory_init = 0;

  always @(posedge clk) begin
    if (mem_cmd_valid === 1'b1 && mem_cmd_ready === 1'b1) begin
      memory_commands <= memory_commands + 1;
      if (mem_cmd_op == 2'd0 || mem_cmd_op == 2'd2) begin
        read_tags[read_tail % 64] <= mem_cmd_tag;
        read_is_line[read_tail % 64] <= mem_cmd_op == 2'd0;
        read_lines[read_tail % 64] <= mem_cmd_addr;
        read_tail <= read_tail + 1;
      end
    end
    if (mem_wr_valid === 1'b1 && mem_wr_ready === 1'b1 && mem_wr_last === 1'b1)
      memory_writes <= memory_writes + 1;
  end

  always @(negedge clk) begin
    logic [511:0] data;
    if (!rst_n) begin
      memory_init <= 0;
      mem_cmd_ready <= 1'b0;
      mem_wr_ready <= 1'b0;
      mem_rd_valid <= 1'b0;
      read_beat <= 0;
    end else begin
      if (memory_init < MEMORY_INIT_CYCLES)
        memory_init <= memory_init + 1;
      mem_cmd_ready <= memory_init >= MEMORY_INIT_CYCLES;
      mem_wr_ready <= memory_init >= MEMORY_INIT_CYCLES;
      mem_rd_valid <= 1'b0;
      mem_rd_data <= {8{$urandom}};
      mem_rd_tag <= 8'($urandom);
      mem_rd_last <= 1'($urandom);
      if (mem_rd_valid === 1'b1 && mem_rd_ready !== 1'b1) begin
        mem_rd_valid <= 1'b1;
        mem_rd_data <= mem_rd_data;
        mem_rd_tag <= mem_rd_tag;
        mem_rd_last <= mem_rd_last;
      end else if (read_head != read_tail) begin
        data = line_data(read_lines[read_head % 64], 1);
        mem_rd_valid <= 1'b1;
        mem_rd_tag <= read_tags[read_head % 64];
        if (read_is_line[read_head % 64]) begin
          mem_rd_data <= data[256*read_beat +: 256];
          mem_rd_last <= read_beat == 1;
          if (read_beat == 1) begin
            read_head <= read_head + 1;
            read_beat <= 0;
          end else begin
            read_beat <= 1;
          end
        end else begin
          mem_rd_data <= '0;
          mem_rd_last <= 1'b1;
          read_head <= read_head + 1;
        end
      end
    end
  end

  // RING MASTER
  int ring_returns = 0;
  logic [15:0] ring_flits [0:1];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      ring_flits[ring_returns % 2] <= ring_out_data;
      ring_returns <= ring_returns + 1;
    end

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    int returns;
    int waited;
    returns = ring_returns;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {2'd1, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data <= 16'h0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    waited = 0;
    while (ring_returns < returns + 2) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 20) begin
        $display("FOUR STATE: ring read of 0x%02h did not return", address);
        $display("FOUR STATE FAIL");
        $finish;
      end
    end
    value = ring_flits[1];
  endtask

  // SEQUENCE
  logic [15:0] ring_value;

  initial begin
    mesh_in_req_valid = 1'b0;
    mesh_in_req_hdr = {4{$urandom}};
    mesh_in_rsp_valid = 1'b0;
    mesh_in_dat_valid = 1'b0;
    mesh_in_dat_hdr = {4{$urandom}};
    mesh_in_dat_data = {8{$urandom}};
    mesh_in_dat_last = 1'b0;
    mesh_out_fwd_credit = 1'b0;
    mesh_out_rsp_credit = 1'b0;
    mesh_out_dat_credit = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    scan_en = 1'b0;
    scan_in = 16'($urandom);

    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_checking = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        core_checking = 1;
      end
    join

    // Power-up: the sweep ends and every input credit comes back.
    wait_for(REQUEST_CREDITS, 8);
    wait_for(RESPONSE_CREDITS, 8);
    wait_for(DATA_CREDITS, 8);

    // Reads of three lines, a second sharer, a read for ownership that invalidates it, and the
    // owner's writeback.
    send_request(REQ_RD_SHARED, 1, 1, 0, LINE_A);
    send_request(REQ_RD_SHARED, 2, 1, 0, LINE_B);
    send_request(REQ_RD_SHARED, 3, 1, 0, LINE_C);
    send_request(REQ_RD_SHARED, 4, 1, 0, LINE_A);
    wait_for(FILLS, 4);
    send_request(REQ_RD_OWN, 5, 2, 0, LINE_A);
    wait_for(FILLS, 5);
    send_request(REQ_WRITEBACK, 5, 3, owned_revision, LINE_A);
    wait_for(WRITEBACK_GOS, 1);
    send_writeback_data(5, 3, writeback_home, LINE_A);
    wait_for(WRITEBACK_ACKS, 1);
    wait_for(MEMORY_WRITES, 1);

    // Ring: an ordinary read and a held read.
    ring_read(REG_ID, ring_value);
    if (ring_value !== BLOCK_ID[15:0])
      $display("FOUR STATE: ID reads %h", ring_value);
    ring_read(REG_STATUS, ring_value);

    repeat (200) @(negedge clk);
    $display("FOUR STATE: %0d core samples, %0d ring samples, %0d fills, %0d invalidations, %0d memory commands",
             core_samples, ring_samples, fills, invalidations, memory_commands);
    $display("FOUR STATE: %0d unknown control outputs, %0d unknown fields of valid outputs",
             unknown_controls, unknown_data);
    if (unknown_controls == 0 && invalidations >= 2 && memory_writes >= 1)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    $display("FOUR STATE: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
