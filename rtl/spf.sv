// Speckle-tracking persistence filter, top level.
module spf #(
  parameter int LANES = 13
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // CURRENT FRAME IN (NORTH)
  input  logic [31:0] cur_tdata,
  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic        cur_tlast,
  input  logic        cur_tuser,

  // PREVIOUS DETECTED FRAME IN (SOUTH)
  input  logic [31:0] ref_tdata,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic        ref_tlast,
  input  logic        ref_tuser,

  // PREVIOUS PERSISTED FRAME IN (SOUTH)
  input  logic [31:0] prev_tdata,
  input  logic        prev_tvalid,
  output logic        prev_tready,
  input  logic        prev_tlast,
  input  logic        prev_tuser,

  // PERSISTED FRAME OUT (SOUTH)
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        out_tuser,

  // AXI4-LITE SLAVE (WEST, axil_clk)
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [7:0]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready
);

  import spf_pkg::*;

  // RESETS
  // The clk domain's reset has one retimed copy for each stream input, the SRAM ports, the tracker and the
  // output side, and one that the frame queue, the status and the frame motion share.
  logic [6:0] resets;
  logic [2:0] input_reset;
  logic       bufs_reset;
  logic       corr_reset;
  logic       outp_reset;
  logic       reset;
  logic       reset_next;
  logic       axil_reset;
  logic       axil_reset_next;

  spf_rst_sync #(
    .COPIES (7)
  ) u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (resets),
    .reset_next (reset_next)
  );

  assign bufs_reset  = resets[0];
  assign corr_reset  = resets[1];
  assign outp_reset  = resets[2];
  assign reset       = resets[3];
  assign input_reset = resets[6:4];

  spf_rst_sync u_axil_rst_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .reset      (axil_reset),
    .reset_next (axil_reset_next)
  );

  // Scan chains are inserted by the flow, which reconnects these ports.
  assign scan_out = 8'd0;

  // REGISTERS
  logic         track_en;
  logic         blend_en;
  logic [8:0]   frame_rows;
  logic [511:0] table_flat;
  logic [5:0]   status;
  logic [5:0]   status_clear;
  logic [5:0]   stream_error;
  logic [15:0]  frame_count;
  logic         frame_done;
  logic         status_gclk;
  logic [23:0]  motion;

  spf_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk          (axil_clk),
    .reset        (axil_reset),
    .reset_next   (axil_reset_next),
    .scan_en      (scan_en),
    .awaddr       (csr_awaddr),
    .awvalid      (csr_awvalid),
    .awready      (csr_awready),
    .wdata        (csr_wdata),
    .wstrb        (csr_wstrb),
    .wvalid       (csr_wvalid),
    .wready       (csr_wready),
    .bresp        (csr_bresp),
    .bvalid       (csr_bvalid),
    .bready       (csr_bready),
    .araddr       (csr_araddr),
    .arvalid      (csr_arvalid),
    .arready      (csr_arready),
    .rdata        (csr_rdata),
    .rresp        (csr_rresp),
    .rvalid       (csr_rvalid),
    .rready       (csr_rready),
    .status       (status),
    .frame_count  (frame_count),
    .motion       (motion),
    .status_clear (status_clear),
    .track_en     (track_en),
    .blend_en     (blend_en),
    .frame_rows   (frame_rows),
    .table_flat   (table_flat)
  );

  spf_status u_status (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .error       (stream_error),
    .clear       (status_clear),
    .frame_done  (frame_done),
    .status      (status),
    .frame_count (frame_count),
    .gclk        (status_gclk)
  );

  // FRAME QUEUE
  frame_t settings;
  logic   cur_frame_push;
  frame_t cur_frame;
  logic   frame_full;
  logic   trk_frame_valid;
  frame_t trk_frame;
  logic   trk_frame_next;
  logic   outp_frame_valid;
  frame_t outp_frame;
  logic   outp_frame_next;
  logic   ref_frame_valid;
  frame_t ref_frame;
  logic   ref_frame_next;
  logic   prev_frame_valid;
  frame_t prev_frame;
  logic   prev_frame_next;

  assign settings.start    = 1'b0;
  assign settings.track_en = track_en;
  assign settings.blend_en = blend_en;
  assign settings.rows     = frame_rows;

  spf_frame_queue u_frames (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (cur_frame_push),
    .push_frame       (cur_frame),
    .full             (frame_full),
    .trk_frame_valid  (trk_frame_valid),
    .trk_frame        (trk_frame),
    .trk_frame_next   (trk_frame_next),
    .outp_frame_valid (outp_frame_valid),
    .outp_frame       (outp_frame),
    .outp_frame_next  (outp_frame_next),
    .ref_frame_valid  (ref_frame_valid),
    .ref_frame        (ref_frame),
    .ref_frame_next   (ref_frame_next),
    .prev_frame_valid (prev_frame_valid),
    .prev_frame       (prev_frame),
    .prev_frame_next  (prev_frame_next)
  );

  // BAND BUFFERS
  logic [11:0] cur_rows_in;
  logic [11:0] ref_rows_in;
  logic [11:0] prev_rows_in;
  logic [11:0] cur_rows_freed;
  logic [11:0] ref_needed;
  logic [11:0] prev_needed;
  logic        trk_cur_rd_valid;
  logic        trk_cur_rd_bank;
  logic [8:0]  trk_cur_rd_addr;
  logic        trk_ref_rd_valid;
  logic [1:0]  trk_ref_rd_bank;
  logic [8:0]  trk_ref_rd_addr;
  logic        outp_cur_rd_valid;
  logic        outp_cur_rd_bank;
  logic [8:0]  outp_cur_rd_addr;
  logic [1:0]  outp_prev_rd_valid;
  logic [1:0]  outp_prev_rd_claim;
  logic [8:0]  outp_prev_rd_addr0;
  logic [8:0]  outp_prev_rd_addr1;
  logic [63:0] cur0_rdata;
  logic [63:0] cur1_rdata;
  logic [63:0] ref0_rdata;
  logic [63:0] ref1_rdata;
  logic [63:0] ref2_rdata;
  logic [63:0] prev0_rdata;
  logic [63:0] prev1_rdata;

  spf_bufs u_bufs (
    .clk                (clk),
    .reset              (bufs_reset),
    .input_reset        (input_reset),
    .reset_next         (reset_next),
    .scan_en            (scan_en),
    .cur_tdata          (cur_tdata),
    .cur_tvalid         (cur_tvalid),
    .cur_tready         (cur_tready),
    .cur_tlast          (cur_tlast),
    .cur_tuser          (cur_tuser),
    .ref_tdata          (ref_tdata),
    .ref_tvalid         (ref_tvalid),
    .ref_tready         (ref_tready),
    .ref_tlast          (ref_tlast),
    .ref_tuser          (ref_tuser),
    .prev_tdata         (prev_tdata),
    .prev_tvalid        (prev_tvalid),
    .prev_tready        (prev_tready),
    .prev_tlast         (prev_tlast),
    .prev_tuser         (prev_tuser),
    .settings           (settings),
    .cur_frame_push     (cur_frame_push),
    .cur_frame          (cur_frame),
    .frame_full         (frame_full),
    .ref_frame_valid    (ref_frame_valid),
    .ref_frame          (ref_frame),
    .ref_frame_next     (ref_frame_next),
    .prev_frame_valid   (prev_frame_valid),
    .prev_frame         (prev_frame),
    .prev_frame_next    (prev_frame_next),
    .cur_rows_freed     (cur_rows_freed),
    .ref_needed         (ref_needed),
    .prev_needed        (prev_needed),
    .cur_rows_in        (cur_rows_in),
    .ref_rows_in        (ref_rows_in),
    .prev_rows_in       (prev_rows_in),
    .trk_cur_rd_valid   (trk_cur_rd_valid),
    .trk_cur_rd_bank    (trk_cur_rd_bank),
    .trk_cur_rd_addr    (trk_cur_rd_addr),
    .trk_ref_rd_valid   (trk_ref_rd_valid),
    .trk_ref_rd_bank    (trk_ref_rd_bank),
    .trk_ref_rd_addr    (trk_ref_rd_addr),
    .outp_cur_rd_valid  (outp_cur_rd_valid),
    .outp_cur_rd_bank   (outp_cur_rd_bank),
    .outp_cur_rd_addr   (outp_cur_rd_addr),
    .outp_prev_rd_valid (outp_prev_rd_valid),
    .outp_prev_rd_claim (outp_prev_rd_claim),
    .outp_prev_rd_addr0 (outp_prev_rd_addr0),
    .outp_prev_rd_addr1 (outp_prev_rd_addr1),
    .cur0_rdata         (cur0_rdata),
    .cur1_rdata         (cur1_rdata),
    .ref0_rdata         (ref0_rdata),
    .ref1_rdata         (ref1_rdata),
    .ref2_rdata         (ref2_rdata),
    .prev0_rdata        (prev0_rdata),
    .prev1_rdata        (prev1_rdata),
    .stream_error       (stream_error)
  );

  // TRACKER
  logic        vs_wr_valid;
  logic [1:0]  vs_wr_slot;
  logic [3:0]  vs_wr_col;
  logic [4:0]  vs_wr_dx;
  logic [4:0]  vs_wr_dy;
  logic [2:0]  vs_wr_class;
  logic        vs_wr_last;
  logic        vs_write_clk;
  logic [11:0] vs_rows_done;
  logic [11:0] vs_rows_freed;

  spf_correlator #(
    .LANES (LANES)
  ) u_corr (
    .clk           (clk),
    .reset         (corr_reset),
    .scan_en       (scan_en),
    .frame_valid   (trk_frame_valid),
    .frame         (trk_frame),
    .frame_next    (trk_frame_next),
    .cur_rows_in   (cur_rows_in),
    .ref_rows_in   (ref_rows_in),
    .ref_needed    (ref_needed),
    .cur_rd_valid  (trk_cur_rd_valid),
    .cur_rd_bank   (trk_cur_rd_bank),
    .cur_rd_addr   (trk_cur_rd_addr),
    .ref_rd_valid  (trk_ref_rd_valid),
    .ref_rd_bank   (trk_ref_rd_bank),
    .ref_rd_addr   (trk_ref_rd_addr),
    .cur0_rdata    (cur0_rdata),
    .cur1_rdata    (cur1_rdata),
    .ref0_rdata    (ref0_rdata),
    .ref1_rdata    (ref1_rdata),
    .ref2_rdata    (ref2_rdata),
    .vs_wr_valid   (vs_wr_valid),
    .vs_wr_slot    (vs_wr_slot),
    .vs_wr_col     (vs_wr_col),
    .vs_wr_dx      (vs_wr_dx),
    .vs_wr_dy      (vs_wr_dy),
    .vs_wr_class   (vs_wr_class),
    .vs_wr_last    (vs_wr_last),
    .vs_rows_done  (vs_rows_done),
    .vs_rows_freed (vs_rows_freed)
  );

  // OUTPUT
  spf_output_path u_outp (
    .clk            (clk),
    .reset          (outp_reset),
    .reset_next     (reset_next),
    .scan_en        (scan_en),
    .frame_valid    (outp_frame_valid),
    .frame          (outp_frame),
    .frame_next     (outp_frame_next),
    .prev_rows_in   (prev_rows_in),
    .prev_needed    (prev_needed),
    .cur_rows_freed (cur_rows_freed),
    .frame_done     (frame_done),
    .vs_wr_valid    (vs_wr_valid),
    .vs_wr_slot     (vs_wr_slot),
    .vs_wr_col      (vs_wr_col),
    .vs_wr_dx       (vs_wr_dx),
    .vs_wr_dy       (vs_wr_dy),
    .vs_wr_class    (vs_wr_class),
    .vs_write_clk   (vs_write_clk),
    .vs_rows_done   (vs_rows_done),
    .vs_rows_freed  (vs_rows_freed),
    .cur_rd_valid   (outp_cur_rd_valid),
    .cur_rd_bank    (outp_cur_rd_bank),
    .cur_rd_addr    (outp_cur_rd_addr),
    .prev_rd_valid  (outp_prev_rd_valid),
    .prev_rd_claim  (outp_prev_rd_claim),
    .prev_rd_addr0  (outp_prev_rd_addr0),
    .prev_rd_addr1  (outp_prev_rd_addr1),
    .cur0_rdata     (cur0_rdata),
    .cur1_rdata     (cur1_rdata),
    .prev0_rdata    (prev0_rdata),
    .prev1_rdata    (prev1_rdata),
    .table_flat     (table_flat),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser)
  );

  // FRAME MOTION
  spf_motion u_motion (
    .clk         (clk),
    .write_clk   (vs_write_clk),
    .status_clk  (status_gclk),
    .reset       (reset),
    .write_valid (vs_wr_valid),
    .write_last  (vs_wr_last),
    .write_dx    (vs_wr_dx),
    .write_dy    (vs_wr_dy),
    .frame_done  (frame_done),
    .motion      (motion)
  );

endmodule
