`timescale 1ns/1ps

module ring_registers_tb;

  localparam int PHASES = 4;
  localparam int OFFSETS = 40;               // clk cycles from the acknowledge to the fall of rst_n
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESPONSE_LIMIT = 64;        // ring_clk cycles after rst_n rises
  localparam int REPORT_LIMIT = 8;
  localparam realtime RING_STRETCH = 0.3;

  localparam logic [1:0]  COMMAND_READ = 2'd1;
  localparam logic [1:0]  COMMAND_RESPONSE = 2'd3;
  localparam logic [7:0]  ADDRESS_ERROR_COUNT = 8'h04;
  localparam logic [7:0]  ADDRESS_REQUEST_COUNT = 8'h06;
  localparam logic [15:0] REQUEST_COUNT_BEFORE = 16'h00FF;
  localparam logic [15:0] ERROR_COUNT_BEFORE = 16'h0055;

  // CLOCKS
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  realtime ring_stretch = 0.0;

  always #0.625 clk = !clk;

  // A stretched low phase moves the ring edges against the clk edges for the next sweep. Every
  // ring edge stays at least 0.125 ns from a clk edge, so that no sample races an edge.
  initial begin
    #0.15;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_synchronizer core_reset (.clk(clk), .rst_n_in(rst_n), .rst_n_out(core_rst_n));
  reset_synchronizer ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_n_out(ring_core_rst_n));

  // DEVICE UNDER TEST
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        read_request;
  logic [7:0]  read_address;
  logic        read_valid;
  logic [15:0] read_data;
  logic        write_request;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [3:0]  slice_id;
  logic        request_accepted = 1'b0;
  logic [1:0]  unexpected_count [0:1];
  logic [13:0] unexpected_info [0:1];

  ring_node node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  ring_registers registers (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .slice_id          (slice_id),
    .status_ready      (1'b0),
    .status_table_full (1'b0),
    .status_lines_full (1'b0),
    .request_accepted  (request_accepted),
    .unexpected_count  (unexpected_count),
    .unexpected_info   (unexpected_info)
  );

  // SCORE
  integer errors = 0;
  integer trials = 0;
  integer kept_in_reset = 0;       // value from before the reset, response left while the core was in reset
  integer kept_after_reset = 0;    // value from before the reset, response left before the core reset took effect
  integer reset_values = 0;        // reset value, from a snapshot taken after the reset
  integer early_changes = 0;       // snapshot_value changed before the edge that loaded the reply
  integer late_changes = 0;        // and from that edge until the response left
  integer phase = 0;
  integer offset = 0;
  logic [7:0] trial_address = '0;

  task automatic fail(input string message);
    string register_name;
    register_name = "ERROR_COUNT";
    if (trial_address == ADDRESS_REQUEST_COUNT) begin
      register_name = "REQUEST_COUNT";
    end
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH phase %0d offset %0d %s: %s", phase, offset, register_name, message);
    end
  endtask

  function automatic string distance(input realtime difference);
    if (difference < 0.0) begin
      return $sformatf("%0.3f ns before", -difference);
    end
    return $sformatf("%0.3f ns after", difference);
  endfunction

  // SNAPSHOT MONITOR
  // snapshot_value and the acknowledge are core flops, so they are sampled at the falling edge of
  // clk. The window opens at the last rise of the acknowledge, and a change inside it counts once
  // the response has left, if it came no later than the edge that drove flit 1.
  logic        acknowledge_seen = 1'b0;
  logic        acknowledge_before = 1'b0;
  logic [15:0] value_before = '0;
  realtime     acknowledge_time = 0.0;
  logic        changed = 1'b0;
  realtime     change_time = 0.0;
  logic [15:0] change_from = '0;
  logic [15:0] change_to = '0;
  realtime     reset_effect_time = 0.0;    // first clk edge with core_rst_n low in this trial
  logic        reset_effect_seen = 1'b0;

  always @(negedge clk) begin
    if (registers.snapshot_acknowledge === 1'b1 && acknowledge_before !== 1'b1) begin
      acknowledge_seen = 1'b1;
      acknowledge_time = $realtime - 0.625;
      changed = 1'b0;
    end else if (acknowledge_seen && !changed && registers.snapshot_value !== value_before) begin
      changed = 1'b1;
      change_time = $realtime - 0.625;
      change_from = value_before;
      change_to = registers.snapshot_value;
    end
    if (acknowledge_seen && !reset_effect_seen && core_rst_n === 1'b0) begin
      reset_effect_seen = 1'b1;
      reset_effect_time = $realtime - 0.625;
    end
    acknowledge_before = registers.snapshot_acknowledge;
    value_before = registers.snapshot_value;
  end

  // RESPONSE MONITOR
  // Ring outputs are registered, so they are sampled at the falling edge of ring_clk.
  realtime     ring_edge_time = 0.0;
  realtime     load_time = 0.0;           // edge that drove flit 0 and loaded the reply
  realtime     left_time = 0.0;           // edge that drove flit 1
  logic        flit_one_next = 1'b0;
  logic        response_done = 1'b0;
  logic [15:0] response_value = '0;
  logic        stray_flit = 1'b0;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (flit_one_next) begin
        response_value = ring_out_data;
        left_time = ring_edge_time;
        response_done = 1'b1;
        flit_one_next = 1'b0;
      end else if (ring_out_data === {COMMAND_RESPONSE, 6'd0, trial_address} && !response_done) begin
        load_time = ring_edge_time;
        flit_one_next = 1'b1;
      end else begin
        stray_flit = 1'b1;
      end
    end else if (flit_one_next) begin
      stray_flit = 1'b1;
      flit_one_next = 1'b0;
    end
  end

  // TRIAL
  // The counter is brought to a known value, the ring reads it at hop 0, and rst_n falls alone
  // at the given offset after the core raised its acknowledge, for the minimum length.
  task automatic load_counter(input logic [15:0] value);
    for (int count = 0; count < int'(value); count++) begin
      @(negedge clk);
      if (trial_address == ADDRESS_REQUEST_COUNT) begin
        request_accepted = 1'b1;
      end else begin
        unexpected_count[0] = 2'd1;
      end
    end
    @(negedge clk);
    request_accepted = 1'b0;
    unexpected_count[0] = 2'd0;
  endtask

  task automatic run_trial;
    logic [15:0] counter_value;
    realtime     fall_time;
    integer      waited;

    trials = trials + 1;
    counter_value = (trial_address == ADDRESS_REQUEST_COUNT) ? REQUEST_COUNT_BEFORE : ERROR_COUNT_BEFORE;
    load_counter(counter_value);

    // Held read
    acknowledge_seen = 1'b0;
    reset_effect_seen = 1'b0;
    changed = 1'b0;
    response_done = 1'b0;
    stray_flit = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {COMMAND_READ, 6'd0, trial_address};
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    fork
      wait (acknowledge_seen);
      repeat (8 * RESPONSE_LIMIT) @(negedge clk);
    join_any
    disable fork;
    if (!acknowledge_seen) begin
      fail("no snapshot acknowledge");
      return;
    end

    // Core reset alone
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    fall_time = $realtime;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (!response_done && waited < RESPONSE_LIMIT) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end

    // Verdict
    if (!response_done) begin
      fail($sformatf("no response within %0d ring_clk cycles of the rise of rst_n", RESPONSE_LIMIT));
    end else begin
      if (stray_flit) begin
        fail("a flit other than the response left the node");
      end
      if (changed && change_time <= left_time) begin
        if (change_time < load_time) begin
          early_changes = early_changes + 1;
        end else begin
          late_changes = late_changes + 1;
        end
        fail($sformatf("snapshot_value changed from %h to %h %0.3f ns after the acknowledge and %s the ring_clk edge that loaded the reply, rst_n fell %0.3f ns after the acknowledge",
                       change_from, change_to, change_time - acknowledge_time,
                       distance(change_time - load_time), fall_time - acknowledge_time));
      end
      if (response_value !== counter_value && response_value !== 16'h0000) begin
        fail($sformatf("response %h, neither %h from before the reset nor the reset value 0000", response_value, counter_value));
      end else if (response_value === 16'h0000) begin
        reset_values = reset_values + 1;
      end else if (reset_effect_seen && reset_effect_time < left_time) begin
        kept_in_reset = kept_in_reset + 1;
      end else begin
        kept_after_reset = kept_after_reset + 1;
      end
    end

    // Quiet ring and core
    repeat (4) @(negedge ring_clk);
  endtask

  // RUN
  initial begin
    unexpected_count[0] = 2'd0;
    unexpected_count[1] = 2'd0;
    unexpected_info[0] = '0;
    unexpected_info[1] = '0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge ring_clk);

    for (phase = 0; phase < PHASES; phase++) begin
      if (phase != 0) begin
        ring_stretch = RING_STRETCH;
        wait (ring_stretch == 0.0);
      end
      for (offset = 0; offset < OFFSETS; offset++) begin
        trial_address = ADDRESS_REQUEST_COUNT;
        run_trial();
        trial_address = ADDRESS_ERROR_COUNT;
        run_trial();
      end
    end

    $display("COVER held reads %0d, before value with the response leaving in the reset %0d, before value ahead of the reset %0d, reset value %0d",
             trials, kept_in_reset, kept_after_reset, reset_values);

    // A run that misses one of these cases fails, so that a change of the sweep cannot leave a
    // case untested unnoticed.
    if (errors == 0 && (kept_in_reset == 0 || kept_after_reset == 0 || reset_values == 0)) begin
      $display("MISMATCH the run did not reach every case above");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS ring_registers_tb: %0d held reads, snapshot_value held until every response had left", trials);
      $finish;
    end
    $display("FAIL ring_registers_tb: %0d mismatches in %0d held reads, snapshot_value changed in %0d before and in %0d after the reply was loaded",
             errors, trials, early_changes, late_changes);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL ring_registers_tb: the run did not finish");
    $fatal(1);
  end

endmodule
