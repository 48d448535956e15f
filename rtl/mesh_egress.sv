// West output registers with the forward and response queues and the output credit counters.
module mesh_egress
  import dir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slice_id,

  // PROTOCOL ENGINE
  input  logic                 fwd_push,
  input  egress_msg_t          fwd_msg,
  input  logic                 rsp_push,
  input  egress_msg_t          rsp_msg,
  output logic [3:0]           fwd_space,
  output logic [3:0]           rsp_space,

  // LINE BUFFER
  input  logic                 dat_valid,
  input  egress_msg_t          dat_msg,
  input  logic [BEAT_BITS-1:0] dat_data,
  input  logic                 dat_last,
  output logic                 dat_ready,

  // WEST PORTS
  output logic                 mesh_out_fwd_valid,
  output logic [HDR_BITS-1:0]  mesh_out_fwd_hdr,
  output logic                 mesh_out_rsp_valid,
  output logic [HDR_BITS-1:0]  mesh_out_rsp_hdr,
  output logic                 mesh_out_dat_valid,
  output logic [HDR_BITS-1:0]  mesh_out_dat_hdr,
  output logic [BEAT_BITS-1:0] mesh_out_dat_data,
  output logic                 mesh_out_dat_last,
  input  logic                 mesh_out_fwd_credit,
  input  logic                 mesh_out_rsp_credit,
  input  logic                 mesh_out_dat_credit
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CHANNELS = 2;

  function automatic logic [HDR_BITS-1:0] header(input egress_msg_t e, input logic [3:0] slice);
    msg_t m;
    m.opcode = e.opcode;
    m.src = e.src;
    m.dst = e.dst;
    m.txn = e.txn;
    m.revision = e.revision;
    m.home = e.home;
    m.pa = line_pa(e.line, slice);
    return hdr_pack(m);
  endfunction

  // CREDIT INPUT REGISTERS
  logic fwd_credit_in;
  logic rsp_credit_in;
  logic dat_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_credit_in <= 1'b0;
      rsp_credit_in <= 1'b0;
      dat_credit_in <= 1'b0;
    end else begin
      fwd_credit_in <= mesh_out_fwd_credit;
      rsp_credit_in <= mesh_out_rsp_credit;
      dat_credit_in <= mesh_out_dat_credit;
    end
  end

  // FORWARD AND RESPONSE CHANNELS
  // Channel 0 carries forwards and channel 1 responses. An empty queue is bypassed when a
  // credit is available.
  logic              push [CHANNELS];
  egress_msg_t       push_msg [CHANNELS];
  logic              credit_in [CHANNELS];
  logic              send [CHANNELS];
  logic [HDR_BITS-1:0] send_hdr [CHANNELS];
  logic [3:0]        space [CHANNELS];

  assign push[0] = fwd_push;
  assign push[1] = rsp_push;
  assign push_msg[0] = fwd_msg;
  assign push_msg[1] = rsp_msg;
  assign credit_in[0] = fwd_credit_in;
  assign credit_in[1] = rsp_credit_in;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : queue
    egress_msg_t entry [QUEUE_DEPTH];
    egress_msg_t head_msg;
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [3:0]  credits;
    logic        empty;
    logic        store;
    logic        pop;
    logic [3:0]  free_slots;
    logic [HDR_BITS-1:0] out_hdr;

    assign empty = (count == 0);
    assign send[channel] = (credits != 0) && (!empty || push[channel]);
    assign store = push[channel] && !(empty && (credits != 0));
    assign pop = send[channel] && !empty;
    assign head_msg = empty ? push_msg[channel] : entry[head];
    assign count_next = count + 3'(store) - 3'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        credits <= '0;
        free_slots <= 4'(QUEUE_DEPTH);
      end else begin
        if (store) begin
          tail <= tail + 2'd1;
        end
        if (pop) begin
          head <= head + 2'd1;
        end
        count <= count_next;
        credits <= credits + 4'(credit_in[channel]) - 4'(send[channel]);
        free_slots <= 4'(QUEUE_DEPTH) - 4'(count_next);
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        entry[tail] <= push_msg[channel];
      end
      if (send[channel]) begin
        out_hdr <= header(head_msg, slice_id);
      end
    end

    assign space[channel] = free_slots;
    assign send_hdr[channel] = out_hdr;
  end

  assign fwd_space = space[0];
  assign rsp_space = space[1];

  // FORWARD AND RESPONSE OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_out_fwd_valid <= 1'b0;
      mesh_out_rsp_valid <= 1'b0;
    end else begin
      mesh_out_fwd_valid <= send[0];
      mesh_out_rsp_valid <= send[1];
    end
  end

  assign mesh_out_fwd_hdr = send_hdr[0];
  assign mesh_out_rsp_hdr = send_hdr[1];

  // DATA OUTPUT REGISTER (F3)
  // A fill takes one credit at its first beat, and its second beat follows without one.
  logic       dat_open;
  logic [3:0] dat_credits;
  logic       dat_send;

  assign dat_ready = dat_open || (dat_credits != 0);
  assign dat_send = dat_valid && dat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_out_dat_valid <= 1'b0;
      mesh_out_dat_last <= 1'b0;
      dat_open <= 1'b0;
      dat_credits <= '0;
    end else begin
      mesh_out_dat_valid <= dat_send;
      if (dat_send) begin
        mesh_out_dat_last <= dat_last;
        dat_open <= !dat_last;
      end
      dat_credits <= dat_credits + 4'(dat_credit_in) - 4'(dat_send && !dat_open);
    end
  end

  // Fills carry home only inside the slice, for fill_done. Both beats of a fill carry the slice
  // number of its first beat, since the ring may write SLICE_ID between them.
  egress_msg_t fill_msg;
  logic [3:0]  fill_slice;
  logic [3:0]  open_slice;

  always_comb begin
    fill_msg = dat_msg;
    fill_msg.home = '0;
  end

  assign fill_slice = dat_open ? open_slice : slice_id;

  always_ff @(posedge clk) begin
    if (dat_send) begin
      mesh_out_dat_hdr <= header(fill_msg, fill_slice);
      mesh_out_dat_data <= dat_data;
      open_slice <= fill_slice;
    end
  end

endmodule
