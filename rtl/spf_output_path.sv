// Output side: vector store, warp, blend and the persisted-frame stream.
module spf_output_path import spf_pkg::*; (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,

  // FRAME QUEUE
  input  logic         frame_valid,
  input  frame_t       frame,
  output logic         frame_next,

  // RING PROGRESS
  input  logic [11:0]  prev_rows_in,
  output logic [11:0]  prev_needed,
  output logic [11:0]  cur_rows_freed,
  output logic         frame_done,

  // VECTOR STORE WRITES
  input  logic         vs_wr_valid,
  input  logic [1:0]   vs_wr_slot,
  input  logic [3:0]   vs_wr_col,
  input  logic [4:0]   vs_wr_dx,
  input  logic [4:0]   vs_wr_dy,
  input  logic [2:0]   vs_wr_class,
  output logic         vs_write_clk,
  input  logic [11:0]  vs_rows_done,
  output logic [11:0]  vs_rows_freed,

  // SRAM READS
  output logic         cur_rd_valid,
  output logic         cur_rd_bank,
  output logic [8:0]   cur_rd_addr,
  output logic [1:0]   prev_rd_valid,
  output logic [1:0]   prev_rd_claim,
  output logic [8:0]   prev_rd_addr0,
  output logic [8:0]   prev_rd_addr1,
  input  logic [63:0]  cur0_rdata,
  input  logic [63:0]  cur1_rdata,
  input  logic [63:0]  prev0_rdata,
  input  logic [63:0]  prev1_rdata,

  // COEFFICIENT TABLE
  input  logic [511:0] table_flat,

  // PERSISTED FRAME OUT
  output logic [31:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic         out_tuser
);

  // SEQUENCER TO WARP
  logic       advance;
  logic       warp_busy;
  logic       row_launched;
  logic       pixel_valid;
  logic       pixel_dummy;
  logic       pixel_load;
  logic [3:0] pixel_column;
  logic [7:0] pixel_x;
  logic [8:0] pixel_y;
  logic [5:0] pixel_fy;
  logic [1:0] pixel_upper_slot;
  logic [1:0] pixel_lower_slot;
  logic [1:0] pixel_class_slot;
  logic       pixel_first_row;
  logic       pixel_last_row;
  logic       bypass;
  logic [8:0] last_row;
  logic [4:0] prev_base_low;

  // VECTOR STORE TO WARP
  logic [9:0] upper_vector;
  logic [9:0] lower_vector;
  logic [2:0] block_class;

  // WARP TO BLEND
  logic       launch;
  logic       launch_beat;
  logic [7:0] launch_upper_left;
  logic [7:0] launch_upper_right;
  logic [7:0] launch_lower_left;
  logic [7:0] launch_lower_right;
  logic [1:0] launch_ax;
  logic [1:0] launch_ay;
  logic [2:0] launch_class;
  logic [2:0] launch_x;
  logic       launch_row_start;
  logic       launch_row_end;
  logic       launch_first_row;
  logic       launch_last_row;
  logic       queue_active_next;

  // BLEND TO OUTPUT
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        beat_frame_end;
  logic        credit_one;
  logic        credit_two;

  spf_outp_seq u_seq (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame_valid      (frame_valid),
    .frame            (frame),
    .frame_next       (frame_next),
    .vs_rows_done     (vs_rows_done),
    .prev_rows_in     (prev_rows_in),
    .vs_rows_freed    (vs_rows_freed),
    .prev_needed      (prev_needed),
    .cur_rows_freed   (cur_rows_freed),
    .cur_rd_valid     (cur_rd_valid),
    .cur_rd_bank      (cur_rd_bank),
    .cur_rd_addr      (cur_rd_addr),
    .advance          (advance),
    .warp_busy        (warp_busy),
    .row_launched     (row_launched),
    .pixel_valid      (pixel_valid),
    .pixel_dummy      (pixel_dummy),
    .pixel_load       (pixel_load),
    .pixel_column     (pixel_column),
    .pixel_x          (pixel_x),
    .pixel_y          (pixel_y),
    .pixel_fy         (pixel_fy),
    .pixel_upper_slot (pixel_upper_slot),
    .pixel_lower_slot (pixel_lower_slot),
    .pixel_class_slot (pixel_class_slot),
    .pixel_first_row  (pixel_first_row),
    .pixel_last_row   (pixel_last_row),
    .bypass           (bypass),
    .last_row         (last_row),
    .prev_base_low    (prev_base_low)
  );

  spf_vector_store u_vectors (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (vs_wr_valid),
    .write_slot   (vs_wr_slot),
    .write_column (vs_wr_col),
    .write_dx     (vs_wr_dx),
    .write_dy     (vs_wr_dy),
    .write_class  (vs_wr_class),
    .write_clk    (vs_write_clk),
    .upper_slot   (pixel_upper_slot),
    .lower_slot   (pixel_lower_slot),
    .column       (pixel_column),
    .upper_vector (upper_vector),
    .lower_vector (lower_vector),
    .class_slot   (pixel_class_slot),
    .class_column (pixel_x[7:4]),
    .class_out    (block_class)
  );

  spf_warp u_warp (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_valid),
    .pixel_dummy        (pixel_dummy),
    .pixel_load         (pixel_load),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .pixel_fy           (pixel_fy),
    .pixel_first_row    (pixel_first_row),
    .pixel_last_row     (pixel_last_row),
    .advance            (advance),
    .busy               (warp_busy),
    .upper_vector       (upper_vector),
    .lower_vector       (lower_vector),
    .block_class        (block_class),
    .bypass             (bypass),
    .last_row           (last_row),
    .prev_base_low      (prev_base_low),
    .credit_one         (credit_one),
    .credit_two         (credit_two),
    .prev_rd_valid      (prev_rd_valid),
    .prev_rd_claim      (prev_rd_claim),
    .prev_rd_addr0      (prev_rd_addr0),
    .prev_rd_addr1      (prev_rd_addr1),
    .prev0_rdata        (prev0_rdata),
    .prev1_rdata        (prev1_rdata),
    .launch             (launch),
    .launch_beat        (launch_beat),
    .launch_upper_left  (launch_upper_left),
    .launch_upper_right (launch_upper_right),
    .launch_lower_left  (launch_lower_left),
    .launch_lower_right (launch_lower_right),
    .launch_ax          (launch_ax),
    .launch_ay          (launch_ay),
    .launch_class       (launch_class),
    .launch_x           (launch_x),
    .launch_row_start   (launch_row_start),
    .launch_row_end     (launch_row_end),
    .launch_first_row   (launch_first_row),
    .launch_last_row    (launch_last_row),
    .row_launched       (row_launched),
    .queue_active_next  (queue_active_next)
  );

  spf_blend u_blend (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .launch            (launch),
    .upper_left        (launch_upper_left),
    .upper_right       (launch_upper_right),
    .lower_left        (launch_lower_left),
    .lower_right       (launch_lower_right),
    .ax                (launch_ax),
    .ay                (launch_ay),
    .block_class       (launch_class),
    .pixel_x           (launch_x),
    .row_start         (launch_row_start),
    .row_end           (launch_row_end),
    .first_row         (launch_first_row),
    .last_row          (launch_last_row),
    .bypass            (bypass),
    .queue_active_next (queue_active_next),
    .cur_rd_valid      (cur_rd_valid),
    .cur_rd_bank       (cur_rd_bank),
    .cur0_rdata        (cur0_rdata),
    .cur1_rdata        (cur1_rdata),
    .table_flat        (table_flat),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_user         (beat_user),
    .beat_frame_end    (beat_frame_end)
  );

  spf_out u_out (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reset_next     (reset_next),
    .launch_beat    (launch_beat),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .beat_frame_end (beat_frame_end),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .frame_done     (frame_done)
  );

endmodule
