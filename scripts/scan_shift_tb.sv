// Scan shift bench: a flush and a pseudo-random pattern through every chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int HISTORY = 1 << 15;

  // SHIFT CLOCKS
  // Both domains shift at 10 ns. The ring clock is offset, so that no result depends on the two
  // clocks sharing their edges.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 clk = !clk;
  initial begin
    #2.5;
    forever #5.0 ring_clk = !ring_clk;
  end

  // PORTS
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dir_slice dut (
    .clk                 (clk),
    .rst_n               (1'b0),
    .ring_clk            (ring_clk),
    .ring_rst_n          (1'b0),
    .mesh_in_req_valid   (1'b0),
    .mesh_in_req_hdr     (128'd0),
    .mesh_in_rsp_valid   (1'b0),
    .mesh_in_rsp_hdr     (128'd0),
    .mesh_in_dat_valid   (1'b0),
    .mesh_in_dat_hdr     (128'd0),
    .mesh_in_dat_data    (256'd0),
    .mesh_in_dat_last    (1'b0),
    .mesh_in_req_credit  (),
    .mesh_in_rsp_credit  (),
    .mesh_in_dat_credit  (),
    .mesh_out_fwd_valid  (),
    .mesh_out_fwd_hdr    (),
    .mesh_out_rsp_valid  (),
    .mesh_out_rsp_hdr    (),
    .mesh_out_dat_valid  (),
    .mesh_out_dat_hdr    (),
    .mesh_out_dat_data   (),
    .mesh_out_dat_last   (),
    .mesh_out_fwd_credit (1'b0),
    .mesh_out_rsp_credit (1'b0),
    .mesh_out_dat_credit (1'b0),
    .mem_cmd_valid       (),
    .mem_cmd_ready       (1'b0),
    .mem_cmd_op          (),
    .mem_cmd_addr        (),
    .mem_cmd_tag         (),
    .mem_cmd_spare       (),
    .mem_wr_valid        (),
    .mem_wr_ready        (1'b0),
    .mem_wr_data         (),
    .mem_wr_last         (),
    .mem_rd_valid        (1'b0),
    .mem_rd_ready        (),
    .mem_rd_data         (256'd0),
    .mem_rd_tag          (8'd0),
    .mem_rd_last         (1'b0),
    .ring_in_valid       (1'b0),
    .ring_in_data        (16'd0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // SCHEDULE
  // Bits 0 to F-1 are 0 and bits F to 2F-1 are 1, which flushes every chain twice and shows its
  // length as the delay of the rising step. Bits from 2F on are pseudo-random, and each output
  // bit from 2F + length on is compared with the bit that entered length cycles before. The
  // patterns are compared at the database's length when it is given (+chain_length_N), so that a
  // chain whose step never arrives still counts its errors.
  int max_length;
  int flush_bits;
  int done_chains = 0;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1) begin
      $display("SCAN: +max_length=N is missing");
      $finish;
    end
    flush_bits = max_length + 16;
    if (4 * flush_bits > HISTORY) begin
      $display("SCAN: chains of %0d flops exceed the bench's history", max_length);
      $finish;
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire shift_clock = (chain == RING_CHAIN) ? ring_clk : clk;
    bit history [HISTORY];
    int shifts = 0;
    int length = -1;
    bit steady_zero;
    bit steady_one;
    int compared = 0;
    int errors = 0;
    int pattern_length = -1;
    logic [31:0] random_state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);

    initial
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), pattern_length))
        pattern_length = -1;

    always @(posedge shift_clock)
      shifts <= shifts + 1;

    always @(negedge shift_clock) begin
      if (flush_bits > 0 && shifts <= 4 * flush_bits) begin

        // Output of the bits driven so far
        if (shifts == flush_bits)
          steady_zero = scan_out[chain];
        if (shifts > flush_bits && shifts <= 2 * flush_bits && length < 0 && scan_out[chain] != steady_zero)
          length = shifts - flush_bits;
        if (shifts == 2 * flush_bits)
          steady_one = scan_out[chain];
        if (shifts == 2 * flush_bits && pattern_length < 1)
          pattern_length = length;
        if (pattern_length > 0 && shifts >= 2 * flush_bits + pattern_length) begin
          compared++;
          if (scan_out[chain] != (history[shifts - pattern_length] ^ steady_zero)) begin
            if (errors < 4)
              $display("SCAN: chain %0d bit %0d reads %0d", chain, shifts - pattern_length, scan_out[chain]);
            errors++;
          end
        end

        // Input for the next edge
        if (shifts < flush_bits) begin
          history[shifts] = 1'b0;
        end else if (shifts < 2 * flush_bits) begin
          history[shifts] = 1'b1;
        end else begin
          random_state = random_state ^ (random_state << 13);
          random_state = random_state ^ (random_state >> 17);
          random_state = random_state ^ (random_state << 5);
          history[shifts] = random_state[0];
        end
        scan_in[chain] <= history[shifts];

        if (shifts == 4 * flush_bits) begin
          $display("SCAN chain %0d length %0d steady %0d %0d compared %0d errors %0d",
                   chain, length, steady_zero, steady_one, compared, errors);
          done_chains++;
          if (done_chains == CHAINS) begin
            $display("SCAN DONE");
            $finish;
          end
        end
      end
    end
  end

  initial begin
    #1ms;
    $display("SCAN: watchdog");
    $finish;
  end

endmodule
