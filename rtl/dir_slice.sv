// Home directory slice: ports, reset synchronizers and the unit instances.
module dir_slice
  import dir_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // MESH INGRESS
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

  // MESH EGRESS
  output logic                      mesh_out_fwd_valid,
  output logic [HDR_BITS-1:0]       mesh_out_fwd_hdr,
  output logic                      mesh_out_rsp_valid,
  output logic [HDR_BITS-1:0]       mesh_out_rsp_hdr,
  output logic                      mesh_out_dat_valid,
  output logic [HDR_BITS-1:0]       mesh_out_dat_hdr,
  output logic [BEAT_BITS-1:0]      mesh_out_dat_data,
  output logic                      mesh_out_dat_last,
  input  logic                      mesh_out_fwd_credit,
  input  logic                      mesh_out_rsp_credit,
  input  logic                      mesh_out_dat_credit,

  // MEMORY PORT
  output logic                      mem_cmd_valid,
  input  logic                      mem_cmd_ready,
  output logic [1:0]                mem_cmd_op,
  output logic [LINE_ADDR_BITS-1:0] mem_cmd_addr,
  output logic [7:0]                mem_cmd_tag,
  output logic                      mem_cmd_spare,
  output logic                      mem_wr_valid,
  input  logic                      mem_wr_ready,
  output logic [BEAT_BITS-1:0]      mem_wr_data,
  output logic                      mem_wr_last,
  input  logic                      mem_rd_valid,
  output logic                      mem_rd_ready,
  input  logic [BEAT_BITS-1:0]      mem_rd_data,
  input  logic [7:0]                mem_rd_tag,
  input  logic                      mem_rd_last,

  // REGISTER RING
  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data,

  // SCAN
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_synchronizer core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;
  assign mem_cmd_spare = 1'b0;

  // UNIT SIGNALS
  logic                       sweep_done;
  logic [3:0]                 slice_id;

  logic                       req_valid;
  ingress_request_t           req;
  logic                       req_ready;
  logic                       wb_valid;
  ingress_request_t           wb;
  logic                       wb_ready;
  logic                       rsp_valid;
  ingress_response_t          rsp;
  logic                       dg_valid;
  logic                       dg_writeback;
  logic [HOME_ENTRY_BITS-1:0] dg_home;
  logic [AGENT_BITS-1:0]      dg_src;
  logic [INGRESS_LINE_BITS-1:0] dg_line;
  logic [3:0]                 dg_waiting;

  logic                       ingress_wr_valid;
  logic [INGRESS_LINE_BITS-1:0] ingress_wr_line;
  logic                       ingress_wr_beat;
  logic [BEAT_BITS-1:0]       ingress_wr_data;
  logic                       ingress_wr_ready;
  logic                       ingress_backlog;
  logic                       line_write_done_valid;
  logic [INGRESS_LINE_BITS-1:0] line_write_done_line;
  logic                       line_drop_valid;
  logic [INGRESS_LINE_BITS-1:0] line_drop_line;

  logic                       way_read_valid;
  logic [SET_BITS-1:0]        way_read_set;
  logic                       way_read_ready;
  logic                       lookup_valid;
  logic [HOME_ENTRY_BITS-1:0] lookup_entry;
  logic [LINE_ADDR_BITS-1:0]  lookup_line;
  logic [WAYS-1:0]            lookup_reserved;
  logic                       result_valid;
  logic [HOME_ENTRY_BITS-1:0] result_entry;
  logic                       result_hit;
  logic [2:0]                 result_way;
  dir_entry_t                 result_word;
  ingress_request_t           fresh_request;

  logic                       accept_room;
  logic                       sched_valid;
  logic [HOME_ENTRY_BITS-1:0] sched_entry;
  logic                       sched_complete;
  ingress_request_t           sched_request;
  dir_info_t                  sched_info;
  logic [2:0]                 sched_way;
  logic                       sched_grant;
  logic [INGRESS_LINE_BITS-1:0] sched_dg_line;
  logic                       sched_taken;
  logic                       pass_valid;
  logic [HOME_ENTRY_BITS-1:0] pass_entry;
  logic                       pass_retire;
  logic                       pass_wait_dir;
  logic [8:0]                 pass_ack_count;
  logic                       pass_wait_fwd_ack;
  logic                       pass_wait_dg;
  logic                       pass_wait_fill;
  logic                       pass_grant;
  dir_info_t                  pass_info;
  logic                       pass_unexpected;
  logic [13:0]                pass_unexpected_info;
  logic                       dg_drop_valid;
  logic [INGRESS_LINE_BITS-1:0] dg_drop_line;

  logic                       update_valid;
  logic [SET_BITS-1:0]        update_set;
  logic [2:0]                 update_way;
  dir_entry_t                 update_word;

  logic                       fwd_push;
  egress_msg_t                fwd_msg;
  logic                       rsp_push;
  egress_msg_t                rsp_msg;
  logic [3:0]                 fwd_space;
  logic [3:0]                 rsp_space;
  logic                       dat_valid;
  egress_msg_t                dat_msg;
  logic [BEAT_BITS-1:0]       dat_data;
  logic                       dat_last;
  logic                       dat_ready;

  logic [1:0]                 cmd_push;
  mem_request_t               cmd [0:1];
  logic [3:0]                 cmd_space;
  logic [5:0]                 fill_lines_free;
  logic                       fill_alloc_valid;
  egress_msg_t                fill_alloc_header;
  logic [LINE_INDEX_BITS-1:0] fill_alloc_line;
  logic                       fill_hold;
  logic                       fill_beat_valid;
  logic [LINE_INDEX_BITS-1:0] fill_beat_line;
  logic                       fill_beat_index;
  logic [BEAT_BITS-1:0]       fill_beat_data;
  logic                       line_read_valid;
  logic [INGRESS_LINE_BITS-1:0] line_read_line;
  logic                       line_read_beat;
  logic                       line_read_ready;
  logic [BEAT_BITS-1:0]       line_read_data;
  logic                       fill_done_valid;
  logic [HOME_ENTRY_BITS-1:0] fill_done_home;
  logic                       dir_read_valid;
  logic [HOME_ENTRY_BITS-1:0] dir_read_home;
  logic [ENTRY_BITS-1:0]      dir_read_data;

  logic [1:0]                 unexpected_count [0:1];
  logic [13:0]                unexpected_info [0:1];
  logic                       request_accepted;
  logic                       table_full;

  logic                       ring_read_request;
  logic [7:0]                 ring_read_address;
  logic                       ring_read_valid;
  logic [15:0]                ring_read_data;
  logic                       ring_write_request;
  logic [7:0]                 ring_write_address;
  logic [15:0]                ring_write_data;

  // MESH INGRESS
  mesh_ingress ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .mesh_in_req_valid     (mesh_in_req_valid),
    .mesh_in_req_hdr       (mesh_in_req_hdr),
    .mesh_in_rsp_valid     (mesh_in_rsp_valid),
    .mesh_in_rsp_hdr       (mesh_in_rsp_hdr),
    .mesh_in_dat_valid     (mesh_in_dat_valid),
    .mesh_in_dat_hdr       (mesh_in_dat_hdr),
    .mesh_in_dat_data      (mesh_in_dat_data),
    .mesh_in_dat_last      (mesh_in_dat_last),
    .mesh_in_req_credit    (mesh_in_req_credit),
    .mesh_in_rsp_credit    (mesh_in_rsp_credit),
    .mesh_in_dat_credit    (mesh_in_dat_credit),
    .req_valid             (req_valid),
    .req                   (req),
    .req_ready             (req_ready),
    .wb_valid              (wb_valid),
    .wb                    (wb),
    .wb_ready              (wb_ready),
    .rsp_valid             (rsp_valid),
    .rsp                   (rsp),
    .dg_valid              (dg_valid),
    .dg_writeback          (dg_writeback),
    .dg_home               (dg_home),
    .dg_src                (dg_src),
    .dg_line               (dg_line),
    .dg_waiting            (dg_waiting),
    .sweep_done            (sweep_done),
    .ingress_wr_valid      (ingress_wr_valid),
    .ingress_wr_line       (ingress_wr_line),
    .ingress_wr_beat       (ingress_wr_beat),
    .ingress_wr_data       (ingress_wr_data),
    .ingress_wr_ready      (ingress_wr_ready),
    .ingress_backlog       (ingress_backlog),
    .line_write_done_valid (line_write_done_valid),
    .line_write_done_line  (line_write_done_line),
    .line_drop_valid       (line_drop_valid),
    .line_drop_line        (line_drop_line),
    .unexpected_count      (unexpected_count[0]),
    .unexpected_info       (unexpected_info[0])
  );

  // PENDING REQUEST TABLE
  pending_table #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) table_unit (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .req_valid            (req_valid),
    .req                  (req),
    .req_ready            (req_ready),
    .wb_valid             (wb_valid),
    .wb                   (wb),
    .wb_ready             (wb_ready),
    .rsp_valid            (rsp_valid),
    .rsp                  (rsp),
    .dg_valid             (dg_valid),
    .dg_writeback         (dg_writeback),
    .dg_home              (dg_home),
    .dg_src               (dg_src),
    .dg_line              (dg_line),
    .sweep_done           (sweep_done),
    .way_read_valid       (way_read_valid),
    .way_read_set         (way_read_set),
    .way_read_ready       (way_read_ready),
    .lookup_valid         (lookup_valid),
    .lookup_entry         (lookup_entry),
    .lookup_line          (lookup_line),
    .lookup_reserved      (lookup_reserved),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_way           (result_way),
    .fresh_request        (fresh_request),
    .accept_room          (accept_room),
    .sched_valid          (sched_valid),
    .sched_entry          (sched_entry),
    .sched_complete       (sched_complete),
    .sched_request        (sched_request),
    .sched_info           (sched_info),
    .sched_way            (sched_way),
    .sched_grant          (sched_grant),
    .sched_dg_line        (sched_dg_line),
    .sched_taken          (sched_taken),
    .pass_valid           (pass_valid),
    .pass_entry           (pass_entry),
    .pass_retire          (pass_retire),
    .pass_wait_dir        (pass_wait_dir),
    .pass_ack_count       (pass_ack_count),
    .pass_wait_fwd_ack    (pass_wait_fwd_ack),
    .pass_wait_dg         (pass_wait_dg),
    .pass_wait_fill       (pass_wait_fill),
    .pass_grant           (pass_grant),
    .pass_info            (pass_info),
    .pass_unexpected      (pass_unexpected),
    .pass_unexpected_info (pass_unexpected_info),
    .dg_drop_valid        (dg_drop_valid),
    .dg_drop_line         (dg_drop_line),
    .dg_waiting           (dg_waiting),
    .dir_read_valid       (dir_read_valid),
    .dir_read_home        (dir_read_home),
    .dir_read_data        (dir_read_data),
    .fill_done_valid      (fill_done_valid),
    .fill_done_home       (fill_done_home),
    .unexpected_count     (unexpected_count[1]),
    .unexpected_info      (unexpected_info[1]),
    .request_accepted     (request_accepted),
    .table_full           (table_full)
  );

  // DIRECTORY CACHE
  directory_cache directory (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sweep_done      (sweep_done),
    .way_read_valid  (way_read_valid),
    .way_read_set    (way_read_set),
    .way_read_ready  (way_read_ready),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .lookup_line     (lookup_line),
    .lookup_reserved (lookup_reserved),
    .result_valid    (result_valid),
    .result_entry    (result_entry),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_word     (result_word),
    .update_valid    (update_valid),
    .update_set      (update_set),
    .update_way      (update_way),
    .update_word     (update_word)
  );

  // PROTOCOL ENGINE
  protocol_engine protocol (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_word          (result_word),
    .fresh_request        (fresh_request),
    .sched_valid          (sched_valid),
    .sched_entry          (sched_entry),
    .sched_complete       (sched_complete),
    .sched_request        (sched_request),
    .sched_info           (sched_info),
    .sched_way            (sched_way),
    .sched_grant          (sched_grant),
    .sched_dg_line        (sched_dg_line),
    .sched_taken          (sched_taken),
    .lookup_valid         (lookup_valid),
    .accept_room          (accept_room),
    .pass_valid           (pass_valid),
    .pass_entry           (pass_entry),
    .pass_retire          (pass_retire),
    .pass_wait_dir        (pass_wait_dir),
    .pass_ack_count       (pass_ack_count),
    .pass_wait_fwd_ack    (pass_wait_fwd_ack),
    .pass_wait_dg         (pass_wait_dg),
    .pass_wait_fill       (pass_wait_fill),
    .pass_grant           (pass_grant),
    .pass_info            (pass_info),
    .pass_unexpected      (pass_unexpected),
    .pass_unexpected_info (pass_unexpected_info),
    .update_valid         (update_valid),
    .update_set           (update_set),
    .update_way           (update_way),
    .update_word          (update_word),
    .fwd_push             (fwd_push),
    .fwd_msg              (fwd_msg),
    .rsp_push             (rsp_push),
    .rsp_msg              (rsp_msg),
    .fwd_space            (fwd_space),
    .rsp_space            (rsp_space),
    .cmd_push             (cmd_push),
    .cmd                  (cmd),
    .cmd_space            (cmd_space),
    .fill_lines_free      (fill_lines_free),
    .dg_drop_valid        (dg_drop_valid),
    .dg_drop_line         (dg_drop_line),
    .line_drop_valid      (line_drop_valid),
    .line_drop_line       (line_drop_line)
  );

  // MESH EGRESS
  mesh_egress egress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .slice_id            (slice_id),
    .fwd_push            (fwd_push),
    .fwd_msg             (fwd_msg),
    .rsp_push            (rsp_push),
    .rsp_msg             (rsp_msg),
    .fwd_space           (fwd_space),
    .rsp_space           (rsp_space),
    .dat_valid           (dat_valid),
    .dat_msg             (dat_msg),
    .dat_data            (dat_data),
    .dat_last            (dat_last),
    .dat_ready           (dat_ready),
    .mesh_out_fwd_valid  (mesh_out_fwd_valid),
    .mesh_out_fwd_hdr    (mesh_out_fwd_hdr),
    .mesh_out_rsp_valid  (mesh_out_rsp_valid),
    .mesh_out_rsp_hdr    (mesh_out_rsp_hdr),
    .mesh_out_dat_valid  (mesh_out_dat_valid),
    .mesh_out_dat_hdr    (mesh_out_dat_hdr),
    .mesh_out_dat_data   (mesh_out_dat_data),
    .mesh_out_dat_last   (mesh_out_dat_last),
    .mesh_out_fwd_credit (mesh_out_fwd_credit),
    .mesh_out_rsp_credit (mesh_out_rsp_credit),
    .mesh_out_dat_credit (mesh_out_dat_credit)
  );

  // LINE BUFFER
  line_buffer lines (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ingress_wr_valid  (ingress_wr_valid),
    .ingress_wr_line   (ingress_wr_line),
    .ingress_wr_beat   (ingress_wr_beat),
    .ingress_wr_data   (ingress_wr_data),
    .ingress_wr_ready  (ingress_wr_ready),
    .ingress_backlog   (ingress_backlog),
    .fill_alloc_valid  (fill_alloc_valid),
    .fill_alloc_header (fill_alloc_header),
    .fill_alloc_line   (fill_alloc_line),
    .fill_lines_free   (fill_lines_free),
    .fill_hold         (fill_hold),
    .fill_beat_valid   (fill_beat_valid),
    .fill_beat_line    (fill_beat_line),
    .fill_beat_index   (fill_beat_index),
    .fill_beat_data    (fill_beat_data),
    .line_read_valid   (line_read_valid),
    .line_read_line    (line_read_line),
    .line_read_beat    (line_read_beat),
    .line_read_ready   (line_read_ready),
    .line_read_data    (line_read_data),
    .dat_valid         (dat_valid),
    .dat_msg           (dat_msg),
    .dat_data          (dat_data),
    .dat_last          (dat_last),
    .dat_ready         (dat_ready),
    .fill_done_valid   (fill_done_valid),
    .fill_done_home    (fill_done_home)
  );

  // MEMORY PORT
  memory_port memory (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .sweep_done            (sweep_done),
    .cmd_push              (cmd_push),
    .cmd                   (cmd),
    .cmd_space             (cmd_space),
    .fill_alloc_valid      (fill_alloc_valid),
    .fill_alloc_header     (fill_alloc_header),
    .fill_alloc_line       (fill_alloc_line),
    .fill_hold             (fill_hold),
    .fill_beat_valid       (fill_beat_valid),
    .fill_beat_line        (fill_beat_line),
    .fill_beat_index       (fill_beat_index),
    .fill_beat_data        (fill_beat_data),
    .line_read_valid       (line_read_valid),
    .line_read_line        (line_read_line),
    .line_read_beat        (line_read_beat),
    .line_read_ready       (line_read_ready),
    .line_read_data        (line_read_data),
    .line_write_done_valid (line_write_done_valid),
    .line_write_done_line  (line_write_done_line),
    .dir_read_valid        (dir_read_valid),
    .dir_read_home         (dir_read_home),
    .dir_read_data         (dir_read_data),
    .mem_cmd_valid         (mem_cmd_valid),
    .mem_cmd_ready         (mem_cmd_ready),
    .mem_cmd_op            (mem_cmd_op),
    .mem_cmd_addr          (mem_cmd_addr),
    .mem_cmd_tag           (mem_cmd_tag),
    .mem_wr_valid          (mem_wr_valid),
    .mem_wr_ready          (mem_wr_ready),
    .mem_wr_data           (mem_wr_data),
    .mem_wr_last           (mem_wr_last),
    .mem_rd_valid          (mem_rd_valid),
    .mem_rd_ready          (mem_rd_ready),
    .mem_rd_data           (mem_rd_data),
    .mem_rd_tag            (mem_rd_tag),
    .mem_rd_last           (mem_rd_last)
  );

  // REGISTER RING
  ring_node node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_request   (ring_read_request),
    .read_address   (ring_read_address),
    .read_valid     (ring_read_valid),
    .read_data      (ring_read_data),
    .write_request  (ring_write_request),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data)
  );

  ring_registers registers (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .read_request      (ring_read_request),
    .read_address      (ring_read_address),
    .read_valid        (ring_read_valid),
    .read_data         (ring_read_data),
    .write_request     (ring_write_request),
    .write_address     (ring_write_address),
    .write_data        (ring_write_data),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .slice_id          (slice_id),
    .status_ready      (sweep_done),
    .status_table_full (table_full),
    .status_lines_full (fill_lines_free == '0),
    .request_accepted  (request_accepted),
    .unexpected_count  (unexpected_count),
    .unexpected_info   (unexpected_info)
  );

endmodule
