// Register ring hop with flit registers at both ports and access to the slice's ring registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // REGISTER ACCESS
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_valid,      // same cycle as read_request, or later for a core snapshot
  input  logic [15:0] read_data,
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  typedef enum logic [1:0] {
    PASS,                              // flits pass with hop handling
    WAIT,                              // read held until the core snapshot returns
    REPLY                              // read data goes out as flit 1
  } node_state_t;

  // INPUT REGISTERS
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_valid ? ring_in_data : '0;
    end
  end

  // FLIT DECODE
  logic       expect_data;             // next valid flit is flit 1 of a packet
  logic       first_flit;
  logic       second_flit;
  logic [1:0] command;
  logic [5:0] hop_count;
  logic [7:0] address;
  logic       here;

  assign first_flit = in_valid && !expect_data;
  assign second_flit = in_valid && expect_data;
  assign command = in_data[15:14];
  assign hop_count = in_data[13:8];
  assign address = in_data[7:0];
  assign here = (command == COMMAND_READ || command == COMMAND_WRITE) && hop_count == 6'd0;

  node_state_t state;
  logic        write_here;             // flit 1 of this packet is written locally
  logic [7:0]  access_address;
  logic [15:0] reply_data;

  assign read_request = state == PASS && first_flit && here && command == COMMAND_READ;
  assign read_address = address;

  assign write_request = state == PASS && second_flit && write_here;
  assign write_address = access_address;
  assign write_data = in_data;

  // HOP LOGIC AND OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      state <= PASS;
      write_here <= 1'b0;
      access_address <= '0;
      reply_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      expect_data <= first_flit;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;

      case (state)
        PASS: begin
          if (first_flit) begin
            access_address <= address;
            write_here <= here && command == COMMAND_WRITE;
            if (read_request) begin
              if (read_valid) begin
                ring_out_valid <= 1'b1;
                ring_out_data <= {COMMAND_RESPONSE, 6'd0, address};
                reply_data <= read_data;
                state <= REPLY;
              end else begin
                state <= WAIT;
              end
            end else if (here) begin
              // A write carried out goes on as a response, so that later nodes do not repeat it.
              ring_out_valid <= 1'b1;
              ring_out_data <= {COMMAND_RESPONSE, 6'd0, address};
            end else begin
              ring_out_valid <= 1'b1;
              ring_out_data <= in_data;
              if (command == COMMAND_READ || command == COMMAND_WRITE)
                ring_out_data[13:8] <= hop_count - 6'd1;
            end
          end else if (second_flit) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= in_data;
          end
        end

        // Flits that arrive while a read is held are dropped, because the ring master
        // sends the next packet only after this one has come back.
        WAIT: begin
          if (read_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {COMMAND_RESPONSE, 6'd0, access_address};
            reply_data <= read_data;
            state <= REPLY;
          end
        end

        REPLY: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= reply_data;
          state <= PASS;
        end

        default: state <= PASS;
      endcase
    end
  end

endmodule
