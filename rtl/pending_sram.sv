// Payload and link memory of the pending request table.
module pending_sram #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask
);

  if (ENTRIES <= 32) begin : macro_32x46
    logic [45:0] word_out;

    fakeregfile_32x46 macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address[4:0]),
      .rdata_out (word_out),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address[4:0]),
      .wdata_in  (46'(write_data)),
      .wmask_in  (46'(write_mask))
    );

    assign read_data = word_out[WIDTH-1:0];
  end else begin : macro_64x64
    logic [63:0] word_out;

    fakeregfile_64x64 macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (word_out),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (64'(write_data)),
      .wmask_in  (64'(write_mask))
    );

    assign read_data = word_out[WIDTH-1:0];
  end

endmodule
