// Bilinear sample of the persisted frame and blend with the current pixel.
module spf_blend (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // LAUNCHED PIXEL
  input  logic         launch,
  input  logic [7:0]   upper_left,
  input  logic [7:0]   upper_right,
  input  logic [7:0]   lower_left,
  input  logic [7:0]   lower_right,
  input  logic [1:0]   ax,
  input  logic [1:0]   ay,
  input  logic [2:0]   block_class,
  input  logic [2:0]   pixel_x,
  input  logic         row_start,
  input  logic         row_end,
  input  logic         first_row,
  input  logic         last_row,
  input  logic         bypass,
  input  logic         queue_active_next,

  // CURRENT WORDS
  input  logic         cur_rd_valid,
  input  logic         cur_rd_bank,
  input  logic [63:0]  cur0_rdata,
  input  logic [63:0]  cur1_rdata,

  // COEFFICIENT TABLE (axil_clk flops, timed as synchronous)
  input  logic [511:0] table_flat,

  // BEAT TO THE OUTPUT
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic         beat_last,
  output logic         beat_user,
  output logic         beat_frame_end
);

  // CLOCK GATE
  logic gate_enable_q;
  logic gclk;
  logic s3_valid_q;
  logic s4_valid_q;
  logic s5_valid_q;
  logic [2:0] cur_pending_q;
  logic [2:0] cur_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= queue_active_next || launch || s3_valid_q || s4_valid_q || cur_pending_q[1];
    end
  end

  spf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CURRENT WORD RETURN
  // Words arrive in rdata three cycles after the request, in request order, and wait in a three-word
  // FIFO until the eighth pixel of the word launches.
  logic [63:0] cur_word_q [3];
  logic [1:0]  cur_write_q;
  logic [1:0]  cur_read_q;
  logic [1:0]  cur_count_q;
  logic        cur_pop;
  logic        cur_push;
  logic [63:0] cur_word;

  assign cur_push = cur_pending_q[2];
  assign cur_pop = launch && (pixel_x == 3'd7);
  assign cur_word = cur_word_q[cur_read_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_pending_q <= '0;
      cur_write_q <= '0;
      cur_read_q <= '0;
      cur_count_q <= '0;
    end else begin
      cur_pending_q <= {cur_pending_q[1:0], cur_rd_valid};
      if (cur_push) begin
        cur_write_q <= (cur_write_q == 2'd2) ? 2'd0 : cur_write_q + 2'd1;
      end
      if (cur_pop) begin
        cur_read_q <= (cur_read_q == 2'd2) ? 2'd0 : cur_read_q + 2'd1;
      end
      cur_count_q <= cur_count_q + 2'(cur_push) - 2'(cur_pop);
    end
  end

  always_ff @(posedge clk) begin
    cur_bank_q <= {cur_bank_q[1:0], cur_rd_bank};
  end

  always_ff @(posedge gclk) begin
    if (cur_push) begin
      cur_word_q[cur_write_q] <= cur_bank_q[2] ? cur1_rdata : cur0_rdata;
    end
  end

  // S2: HORIZONTAL INTERPOLATION AND TABLE INDEX
  logic [7:0] current;
  logic [5:0] table_index;
  logic [9:0] upper_h;
  logic [9:0] lower_h;
  logic [2:0] left_weight;

  assign current = cur_word[8 * pixel_x +: 8];
  assign table_index = {block_class, current[7:5]};
  assign left_weight = 3'd4 - {1'b0, ax};
  assign upper_h = left_weight * upper_left + {1'b0, ax} * upper_right;
  assign lower_h = left_weight * lower_left + {1'b0, ax} * lower_right;

  logic [9:0] upper_h_q;
  logic [9:0] lower_h_q;
  logic [1:0] ay_q;
  logic [5:0] table_index3_q;
  logic       bypass3_q;
  logic [7:0] current3_q;

  always_ff @(posedge gclk) begin
    upper_h_q <= upper_h;
    lower_h_q <= lower_h;
    ay_q <= ay;
    table_index3_q <= table_index;
    bypass3_q <= bypass;
    current3_q <= current;
  end

  // S3: VERTICAL INTERPOLATION AND COEFFICIENT
  logic [2:0]  upper_weight;
  logic [7:0]  sample;

  assign upper_weight = 3'd4 - {1'b0, ay_q};
  assign sample = 8'((upper_weight * upper_h_q + {1'b0, ay_q} * lower_h_q + 14'd8) >> 4);

  logic [7:0]  sample4_q;
  logic [7:0]  alpha4_q;
  logic [7:0]  current4_q;

  always_ff @(posedge gclk) begin
    sample4_q <= sample;
    alpha4_q <= bypass3_q ? 8'd0 : table_flat[8 * table_index3_q +: 8];
    current4_q <= current3_q;
  end

  // S4: PRODUCTS
  logic [15:0] sample_product5_q;
  logic [15:0] current_product5_q;
  logic [7:0]  current5_q;

  always_ff @(posedge gclk) begin
    sample_product5_q <= alpha4_q * sample4_q;
    current_product5_q <= alpha4_q * current4_q;
    current5_q <= current4_q;
  end

  // S5: BLEND
  // c + ((a (s - c) + 128) >> 8) is a convex mix for a <= 255, so it never leaves 0..255 and needs no
  // saturation.
  logic [7:0]  result;

  assign result = 8'(({1'b0, sample_product5_q} - {1'b0, current_product5_q} + {1'b0, current5_q, 8'd0} + 17'd128) >> 8);

  // PIXEL FLAGS
  logic [1:0] lane_q [3:5];
  logic       row_start_q [3:5];
  logic       row_end_q [3:5];
  logic       first_q [3:5];
  logic       last_q [3:5];

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= launch;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    lane_q[3] <= pixel_x[1:0];
    row_start_q[3] <= row_start;
    row_end_q[3] <= row_end;
    first_q[3] <= first_row;
    last_q[3] <= last_row;
    for (int stage = 4; stage <= 5; stage++) begin
      lane_q[stage] <= lane_q[stage - 1];
      row_start_q[stage] <= row_start_q[stage - 1];
      row_end_q[stage] <= row_end_q[stage - 1];
      first_q[stage] <= first_q[stage - 1];
      last_q[stage] <= last_q[stage - 1];
    end
  end

  // BEAT ASSEMBLY
  logic [7:0] pixel_q [3];

  always_ff @(posedge gclk) begin
    if (s5_valid_q && (lane_q[5] != 2'd3)) begin
      pixel_q[lane_q[5]] <= result;
    end
  end

  assign beat_valid = s5_valid_q && (lane_q[5] == 2'd3);
  assign beat_data = {result, pixel_q[2], pixel_q[1], pixel_q[0]};
  assign beat_last = row_end_q[5];
  assign beat_user = first_q[5] && row_start_q[5];
  assign beat_frame_end = last_q[5] && row_end_q[5];

  // FIFO CHECKS
  always @(posedge clk) begin
    if (!reset && cur_push) begin
      assert (cur_count_q != 2'd3 || cur_pop) else $error("current word FIFO overflow");
    end
    if (!reset && cur_pop) begin
      assert (cur_count_q != 2'd0) else $error("current word FIFO underflow");
    end
  end

endmodule
