// Ring registers and their handshake crossings to the core clock domain.
module ring_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // NODE ACCESS
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,

  // CORE SIDE
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [3:0]  slice_id,
  input  logic        status_ready,
  input  logic        status_table_full,
  input  logic        status_lines_full,
  input  logic        request_accepted,
  input  logic [1:0]  unexpected_count [0:1],
  input  logic [13:0] unexpected_info [0:1]
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SLICE_ID = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_ERROR_LOG = 8'h05;
  localparam logic [7:0] ADDRESS_REQUEST_COUNT = 8'h06;
  localparam logic [15:0] BLOCK_ID = 16'hD105;

  localparam logic [1:0] SELECT_STATUS = 2'd0;
  localparam logic [1:0] SELECT_ERROR_COUNT = 2'd1;
  localparam logic [1:0] SELECT_ERROR_LOG = 2'd2;
  localparam logic [1:0] SELECT_REQUEST_COUNT = 2'd3;

  // Every crossing is a four-phase handshake. The request is a level that is cleared by
  // its own domain's reset, and the acknowledge follows the synchronized request, so a
  // reset of either side returns the pair to zero with no spurious transfer. Data that
  // crosses has no reset. config_value and snapshot_select change only while their request
  // is low, and snapshot_value only as its acknowledge rises, so each is stable whenever
  // the other side samples it.

  // RING SIDE CROSSING STATE
  logic        snapshot_request;
  logic        snapshot_pending;
  logic [1:0]  snapshot_select;
  logic        config_request;
  logic        config_pending;
  logic [3:0]  config_value;
  logic        clear_request;
  logic        clear_pending;

  // CORE SIDE CROSSING STATE
  logic        snapshot_acknowledge;
  logic [15:0] snapshot_value;
  logic        config_acknowledge;
  logic        configured;             // slice_id has been loaded since the core reset
  logic        clear_acknowledge;

  // SYNCHRONIZERS
  logic snapshot_request_core;
  logic config_request_core;
  logic clear_request_core;
  logic snapshot_acknowledge_ring;
  logic config_acknowledge_ring;
  logic configured_ring;
  logic clear_acknowledge_ring;

  synchronizer snapshot_request_sync (.clk(clk), .d(snapshot_request), .q(snapshot_request_core));
  synchronizer config_request_sync (.clk(clk), .d(config_request), .q(config_request_core));
  synchronizer clear_request_sync (.clk(clk), .d(clear_request), .q(clear_request_core));
  synchronizer snapshot_acknowledge_sync (.clk(ring_clk), .d(snapshot_acknowledge), .q(snapshot_acknowledge_ring));
  synchronizer config_acknowledge_sync (.clk(ring_clk), .d(config_acknowledge), .q(config_acknowledge_ring));
  synchronizer configured_sync (.clk(ring_clk), .d(configured), .q(configured_ring));
  synchronizer clear_acknowledge_sync (.clk(ring_clk), .d(clear_acknowledge), .q(clear_acknowledge_ring));

  // RING REGISTERS
  logic [3:0]  slice_id_register;
  logic [15:0] scratch;
  logic        status_read;
  logic        slice_id_write;
  logic        error_count_write;

  assign status_read = read_request && read_address >= ADDRESS_STATUS && read_address <= ADDRESS_REQUEST_COUNT;
  assign slice_id_write = write_request && write_address == ADDRESS_SLICE_ID;
  assign error_count_write = write_request && write_address == ADDRESS_ERROR_COUNT;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      slice_id_register <= '0;
      scratch <= '0;
    end else begin
      if (slice_id_write)
        slice_id_register <= write_data[3:0];
      if (write_request && write_address == ADDRESS_SCRATCH)
        scratch <= write_data;
    end
  end

  // READ
  logic        snapshot_done;
  logic [15:0] local_value;

  assign snapshot_done = snapshot_request && snapshot_acknowledge_ring;

  always_comb begin
    case (read_address)
      ADDRESS_ID: local_value = BLOCK_ID;
      ADDRESS_SLICE_ID: local_value = {12'd0, slice_id_register};
      ADDRESS_SCRATCH: local_value = scratch;
      default: local_value = '0;
    endcase
  end

  assign read_valid = (read_request && !status_read) || snapshot_done;
  assign read_data = snapshot_done ? snapshot_value : local_value;

  // SNAPSHOT REQUEST
  logic snapshot_start;

  assign snapshot_start = !snapshot_request && !snapshot_acknowledge_ring && (snapshot_pending || status_read);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (snapshot_start)
        snapshot_request <= 1'b1;
      else if (snapshot_done)
        snapshot_request <= 1'b0;
      snapshot_pending <= (snapshot_pending || status_read) && !snapshot_start;
    end
  end

  // The node has no read outstanding when it asks, so the previous request is already low.
  always_ff @(posedge ring_clk) begin
    if (status_read) begin
      case (read_address)
        ADDRESS_ERROR_COUNT: snapshot_select <= SELECT_ERROR_COUNT;
        ADDRESS_ERROR_LOG: snapshot_select <= SELECT_ERROR_LOG;
        ADDRESS_REQUEST_COUNT: snapshot_select <= SELECT_REQUEST_COUNT;
        default: snapshot_select <= SELECT_STATUS;
      endcase
    end
  end

  // CONFIGURATION REQUEST
  // SLICE_ID is sent again whenever the core reports that it lost its copy in a core reset.
  logic config_start;

  assign config_start = !config_request && !config_acknowledge_ring && (config_pending || slice_id_write || !configured_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      if (config_start)
        config_request <= 1'b1;
      else if (config_acknowledge_ring)
        config_request <= 1'b0;
      config_pending <= (config_pending || slice_id_write) && !config_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start)
      config_value <= slice_id_write ? write_data[3:0] : slice_id_register;
  end

  // CLEAR REQUEST
  logic clear_start;

  assign clear_start = !clear_request && !clear_acknowledge_ring && (clear_pending || error_count_write);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (clear_start)
        clear_request <= 1'b1;
      else if (clear_acknowledge_ring)
        clear_request <= 1'b0;
      clear_pending <= (clear_pending || error_count_write) && !clear_start;
    end
  end

  // CORE COUNTERS
  logic [15:0] error_count;
  logic [13:0] error_log;
  logic [15:0] request_count;
  logic        clear_take;
  logic [2:0]  error_increment;
  logic [16:0] error_sum;

  assign clear_take = clear_request_core && !clear_acknowledge;
  assign error_increment = 3'(unexpected_count[0]) + 3'(unexpected_count[1]);
  assign error_sum = {1'b0, clear_take ? 16'd0 : error_count} + {14'd0, error_increment};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_count <= '0;
      error_log <= '0;
      request_count <= '0;
      clear_acknowledge <= 1'b0;
    end else begin
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      // ERROR_LOG keeps one report of the cycle, the one from mesh_ingress when both report.
      if (unexpected_count[0] != 2'd0)
        error_log <= unexpected_info[0];
      else if (unexpected_count[1] != 2'd0)
        error_log <= unexpected_info[1];
      if (request_accepted)
        request_count <= request_count + 16'd1;
      clear_acknowledge <= clear_request_core;
    end
  end

  // CORE SNAPSHOT
  // A core reset clears the acknowledge while the ring side may still be reading the value,
  // so no snapshot is taken during it.
  logic snapshot_take;

  assign snapshot_take = core_rst_n && snapshot_request_core && !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= snapshot_request_core;
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      case (snapshot_select)
        SELECT_STATUS: snapshot_value <= {13'd0, status_lines_full, status_table_full, status_ready};
        SELECT_ERROR_COUNT: snapshot_value <= error_count;
        SELECT_ERROR_LOG: snapshot_value <= {2'd0, error_log};
        SELECT_REQUEST_COUNT: snapshot_value <= request_count;
        default: snapshot_value <= '0;
      endcase
    end
  end

  // CORE CONFIGURATION
  logic config_take;

  assign config_take = config_request_core && !config_acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_id <= '0;
      configured <= 1'b0;
      config_acknowledge <= 1'b0;
    end else begin
      if (config_take) begin
        slice_id <= config_value;
        configured <= 1'b1;
      end
      config_acknowledge <= config_request_core;
    end
  end

endmodule
