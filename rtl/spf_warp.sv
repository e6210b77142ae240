// Warp: field interpolation, sample positions and the prev read queue.
module spf_warp (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // PIXELS FROM THE SEQUENCER
  input  logic        pixel_valid,
  input  logic        pixel_dummy,
  input  logic        pixel_load,
  input  logic [7:0]  pixel_x,
  input  logic [8:0]  pixel_y,
  input  logic [5:0]  pixel_fy,
  input  logic        pixel_first_row,
  input  logic        pixel_last_row,
  output logic        advance,
  output logic        busy,

  // VECTOR STORE DATA
  input  logic [9:0]  upper_vector,
  input  logic [9:0]  lower_vector,
  input  logic [2:0]  block_class,

  // FRAME SETTINGS
  input  logic        bypass,
  input  logic [8:0]  last_row,
  input  logic [4:0]  prev_base_low,

  // OUTPUT CREDITS
  input  logic        credit_one,
  input  logic        credit_two,

  // PREV READS
  output logic [1:0]  prev_rd_valid,
  output logic [1:0]  prev_rd_claim,
  output logic [8:0]  prev_rd_addr0,
  output logic [8:0]  prev_rd_addr1,
  input  logic [63:0] prev0_rdata,
  input  logic [63:0] prev1_rdata,

  // LAUNCHED PIXEL
  output logic        launch,
  output logic        launch_beat,
  output logic [7:0]  launch_upper_left,
  output logic [7:0]  launch_upper_right,
  output logic [7:0]  launch_lower_left,
  output logic [7:0]  launch_lower_right,
  output logic [1:0]  launch_ax,
  output logic [1:0]  launch_ay,
  output logic [2:0]  launch_class,
  output logic [2:0]  launch_x,
  output logic        launch_row_start,
  output logic        launch_row_end,
  output logic        launch_first_row,
  output logic        launch_last_row,
  output logic        row_launched,
  output logic        queue_active_next
);

  logic       sample_valid;
  logic [2:0] sample_x;
  logic       sample_row_start;
  logic       sample_row_end;
  logic       sample_first_row;
  logic       sample_last_row;
  logic [2:0] sample_class;
  logic [1:0] sample_ax;
  logic [1:0] sample_ay;
  logic       sample_swap;
  logic       sample_dup;
  logic [1:0] sample_need;
  logic [3:0] sample_row0;
  logic [3:0] sample_row1;
  logic [4:0] sample_word_a;
  logic [4:0] sample_word_b;
  logic [2:0] sample_byte_a;
  logic [2:0] sample_byte_b;
  logic       room;
  logic       field_busy;
  logic       queue_busy;

  // The field pipeline moves as a whole and holds only while its last sample can't enter the queue.
  assign advance = room || !sample_valid;
  assign busy = pixel_valid || field_busy || queue_busy;

  spf_warp_field u_field (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .pixel_valid      (pixel_valid),
    .pixel_dummy      (pixel_dummy),
    .pixel_load       (pixel_load),
    .pixel_x          (pixel_x),
    .pixel_y          (pixel_y),
    .pixel_fy         (pixel_fy),
    .pixel_first_row  (pixel_first_row),
    .pixel_last_row   (pixel_last_row),
    .upper_vector     (upper_vector),
    .lower_vector     (lower_vector),
    .block_class      (block_class),
    .bypass           (bypass),
    .last_row         (last_row),
    .prev_base_low    (prev_base_low),
    .busy             (field_busy),
    .sample_valid     (sample_valid),
    .sample_x         (sample_x),
    .sample_row_start (sample_row_start),
    .sample_row_end   (sample_row_end),
    .sample_first_row (sample_first_row),
    .sample_last_row  (sample_last_row),
    .sample_class     (sample_class),
    .sample_ax        (sample_ax),
    .sample_ay        (sample_ay),
    .sample_swap      (sample_swap),
    .sample_dup       (sample_dup),
    .sample_need      (sample_need),
    .sample_row0      (sample_row0),
    .sample_row1      (sample_row1),
    .sample_word_a    (sample_word_a),
    .sample_word_b    (sample_word_b),
    .sample_byte_a    (sample_byte_a),
    .sample_byte_b    (sample_byte_b)
  );

  spf_warp_queue u_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .sample_x           (sample_x),
    .sample_row_start   (sample_row_start),
    .sample_row_end     (sample_row_end),
    .sample_first_row   (sample_first_row),
    .sample_last_row    (sample_last_row),
    .sample_class       (sample_class),
    .sample_ax          (sample_ax),
    .sample_ay          (sample_ay),
    .sample_swap        (sample_swap),
    .sample_dup         (sample_dup),
    .sample_need        (sample_need),
    .sample_row0        (sample_row0),
    .sample_row1        (sample_row1),
    .sample_word_a      (sample_word_a),
    .sample_word_b      (sample_word_b),
    .sample_byte_a      (sample_byte_a),
    .sample_byte_b      (sample_byte_b),
    .room               (room),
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
    .busy               (queue_busy),
    .active_next        (queue_active_next)
  );

endmodule
