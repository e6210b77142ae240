// Frame, row and pixel sequencer of the output side.
module spf_outp_seq import spf_pkg::*; (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // FRAME QUEUE
  input  logic        frame_valid,
  input  frame_t      frame,
  output logic        frame_next,

  // RING PROGRESS
  input  logic [11:0] vs_rows_done,
  input  logic [11:0] prev_rows_in,
  output logic [11:0] vs_rows_freed,
  output logic [11:0] prev_needed,
  output logic [11:0] cur_rows_freed,

  // CURRENT WORD READS
  output logic        cur_rd_valid,
  output logic        cur_rd_bank,
  output logic [8:0]  cur_rd_addr,

  // PIXELS INTO THE FIELD PIPELINE
  input  logic        advance,
  input  logic        warp_busy,
  input  logic        row_launched,
  output logic        pixel_valid,
  output logic        pixel_dummy,
  output logic        pixel_load,
  output logic [3:0]  pixel_column,
  output logic [7:0]  pixel_x,
  output logic [8:0]  pixel_y,
  output logic [5:0]  pixel_fy,
  output logic [1:0]  pixel_upper_slot,
  output logic [1:0]  pixel_lower_slot,
  output logic [1:0]  pixel_class_slot,
  output logic        pixel_first_row,
  output logic        pixel_last_row,

  // SETTINGS OF THE FRAME IN PROGRESS
  output logic        bypass,
  output logic [8:0]  last_row,
  output logic [4:0]  prev_base_low
);

  // A row's geometry takes three cycles, ROW, BLOCKS and NEEDS, before the sequencer waits for its data.
  typedef enum logic [2:0] {
    IDLE,
    ROW,
    BLOCKS,
    NEEDS,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        start_q;
  logic        blend_q;
  logic [8:0]  rows_q;
  logic [11:0] block_base_q;      // global block row of block row 0
  logic [1:0]  block_base_mod3_q;
  logic [11:0] prev_base_q;       // global prev row of row 0
  logic [8:0]  y_q;
  logic [7:0]  x_q;
  logic        dummy_pending_q;
  logic [5:0]  fy_q;
  logic [1:0]  upper_slot_q;
  logic [1:0]  lower_slot_q;
  logic [1:0]  class_slot_q;
  logic [11:0] vectors_needed_q;  // vs_rows_done must reach this
  logic [11:0] prev_rows_needed_q;
  logic [11:0] rows_read_q;       // cur rows read completely
  logic        x_last_q;          // x_q is 255

  // RESIDUES
  function automatic logic [1:0] mod3(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] first, input logic [1:0] second);
    logic [2:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // ROW GEOMETRY
  // ROW clamps the row to the span of block centers, BLOCKS finds the upper block row and the weight,
  // and NEEDS forms the global block rows that the row waits for and frees.
  logic [4:0]  blocks;
  logic [4:0]  last_block;
  logic [4:0]  upper_limit;
  logic signed [10:0] uy_raw;
  logic [9:0]  uy_max;
  logic [9:0]  uy;
  logic [4:0]  by0;
  logic [4:0]  by1;
  logic [4:0]  by_needed;
  logic [8:0]  last_input_row;
  logic [8:0]  released_rows;
  logic [1:0]  upper_mod3;
  logic [1:0]  class_mod3;
  logic [9:0]  uy_q;
  logic [8:0]  last_input_row_q;
  logic [8:0]  released_rows_q;
  logic [4:0]  by0_q;

  assign blocks = rows_q[8:4];
  assign last_block = blocks - 5'd1;
  assign upper_limit = (blocks > 5'd1) ? blocks - 5'd2 : 5'd0;

  // Row
  assign uy_raw = $signed({1'b0, y_q, 1'b0}) - 11'sd15;
  assign uy_max = {last_block, 5'd0};
  assign uy = (uy_raw < 0) ? 10'd0 : ((uy_raw[9:0] > uy_max) ? uy_max : uy_raw[9:0]);
  assign last_input_row = (y_q + 9'd8 > rows_q - 9'd1) ? rows_q - 9'd1 : y_q + 9'd8;
  assign released_rows = (y_q > 9'd8) ? y_q - 9'd8 : 9'd0;
  assign class_mod3 = add_mod3(block_base_mod3_q, mod3(y_q[8:4]));

  // Blocks
  assign by0 = (uy_q[9:5] > upper_limit) ? upper_limit : uy_q[9:5];

  // Needs
  assign by1 = (by0_q < last_block) ? by0_q + 5'd1 : by0_q;
  assign by_needed = (fy_q == 6'd0) ? by0_q : by1;
  assign upper_mod3 = add_mod3(block_base_mod3_q, mod3(by0_q));

  // WAIT CONDITIONS
  logic vectors_ready;
  logic prev_ready;
  assign vectors_ready = ($signed(vs_rows_done - vectors_needed_q) >= 0);
  assign prev_ready = start_q || ($signed(prev_rows_in - prev_rows_needed_q) >= 0);

  // FRAME ADVANCE
  logic [1:0]  next_base_mod3;

  assign next_base_mod3 = add_mod3(block_base_mod3_q, mod3(blocks));

  // PIXEL ISSUE
  logic emit;
  logic row_done;
  logic load;
  logic [3:0] load_column;

  assign emit = (state_q == RUN) && advance;
  assign row_done = emit && !dummy_pending_q && x_last_q;
  assign load = dummy_pending_q || (x_q == 8'd0) || ((x_q[3:0] == 4'd8) && (x_q[7:4] != 4'd0) && (x_q[7:4] != 4'd15));
  assign load_column = dummy_pending_q ? 4'd0 : x_q[7:4] + 4'd1;

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      frame_next <= 1'b0;
      dummy_pending_q <= 1'b0;
    end else begin
      frame_next <= 1'b0;
      case (state_q)
        IDLE: begin
          if (frame_valid) begin
            frame_next <= 1'b1;
            state_q <= ROW;
          end
        end
        ROW: begin
          state_q <= BLOCKS;
        end
        BLOCKS: begin
          state_q <= NEEDS;
        end
        NEEDS: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (vectors_ready && prev_ready) begin
            state_q <= RUN;
            dummy_pending_q <= 1'b1;
          end
        end
        RUN: begin
          if (emit) begin
            dummy_pending_q <= 1'b0;
          end
          if (row_done) begin
            if (y_q == rows_q - 9'd1) begin
              state_q <= DRAIN;
            end else begin
              state_q <= ROW;
            end
          end
        end
        default: begin
          if (!warp_busy) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // FRAME AND RING PROGRESS
  // The gate is shut only in WAIT and in RUN, except at a row end and at a row launch of the warp.
  logic frame_end;
  logic progress_clk;

  // DRAIN or the unused code, as in the default branch above
  assign frame_end = (state_q >= DRAIN) && !warp_busy;

  spf_clock_gate u_gate_progress (
    .clk         (clk),
    .enable      (reset || (state_q != WAIT && state_q != RUN) || row_done || row_launched),
    .test_enable (scan_en),
    .gclk        (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (reset) begin
      block_base_q <= '0;
      block_base_mod3_q <= '0;
      prev_base_q <= '0;
      rows_read_q <= '0;
      vs_rows_freed <= '0;
      prev_needed <= '0;
    end else begin
      // Row y frees persisted row y - 9 only once the last pixel of row y - 1 has launched, because the
      // warp can still read that row for it after the sequencer has begun row y. The launch comes
      // several cycles after the row's geometry, so released_rows_q already belongs to row y.
      if (row_launched) begin
        prev_needed <= start_q ? prev_base_q : prev_base_q + 12'(released_rows_q);
      end
      if (state_q == NEEDS) begin
        vs_rows_freed <= block_base_q + 12'(by0_q);
      end
      if (row_done) begin
        rows_read_q <= rows_read_q + 12'd1;
      end
      if (frame_end) begin
        block_base_q <= block_base_q + 12'(blocks);
        block_base_mod3_q <= next_base_mod3;
        prev_base_q <= start_q ? prev_base_q : prev_base_q + 12'(rows_q);
        vs_rows_freed <= block_base_q + 12'(blocks);
        prev_needed <= start_q ? prev_base_q : prev_base_q + 12'(rows_q);
      end
    end
  end

  // FRAME SETTINGS
  always_ff @(posedge progress_clk) begin
    if (state_q == IDLE) begin
      start_q <= frame.start;
      blend_q <= frame.blend_en;
      rows_q <= frame.rows;
      y_q <= '0;
    end
    if (row_done) begin
      y_q <= y_q + 9'd1;
    end
  end

  // The freed count goes to the cur input at the far end of the block, so it leaves from its own flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      cur_rows_freed <= '0;
    end else begin
      cur_rows_freed <= rows_read_q;
    end
  end

  // ROW CONSTANTS
  logic row_clk;
  logic blocks_clk;
  logic needs_clk;

  spf_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (state_q == ROW),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  spf_clock_gate u_gate_blocks (
    .clk         (clk),
    .enable      (state_q == BLOCKS),
    .test_enable (scan_en),
    .gclk        (blocks_clk)
  );

  spf_clock_gate u_gate_needs (
    .clk         (clk),
    .enable      (state_q == NEEDS),
    .test_enable (scan_en),
    .gclk        (needs_clk)
  );

  always_ff @(posedge row_clk) begin
    uy_q <= uy;
    last_input_row_q <= last_input_row;
    released_rows_q <= released_rows;
    class_slot_q <= class_mod3;
  end

  always_ff @(posedge blocks_clk) begin
    by0_q <= by0;
    fy_q <= 6'(uy_q - {by0, 5'd0});
    prev_rows_needed_q <= prev_base_q + 12'(last_input_row_q) + 12'd1;
  end

  always_ff @(posedge needs_clk) begin
    upper_slot_q <= upper_mod3;
    lower_slot_q <= (by1 == by0_q) ? upper_mod3 : ((upper_mod3 == 2'd2) ? 2'd0 : upper_mod3 + 2'd1);
    vectors_needed_q <= block_base_q + 12'(by_needed) + 12'd1;
  end

  // PIXEL POSITION
  always_ff @(posedge clk) begin
    if (emit && !dummy_pending_q) begin
      x_q <= x_q + 8'd1;
      x_last_q <= x_q == 8'd254;
    end
    if (state_q == WAIT) begin
      x_q <= '0;
      x_last_q <= 1'b0;
    end
  end

  // FIELD PIPELINE ENTRY
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      cur_rd_valid <= 1'b0;
    end else begin
      if (advance) begin
        pixel_valid <= emit;
      end
      cur_rd_valid <= emit && !dummy_pending_q && (x_q[2:0] == 3'd0);
    end
  end

  logic pixel_clk;

  spf_clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_dummy <= dummy_pending_q;
    pixel_load <= load;
    pixel_column <= load_column;
    pixel_x <= x_q;
    pixel_y <= y_q;
    pixel_fy <= fy_q;
    pixel_upper_slot <= upper_slot_q;
    pixel_lower_slot <= lower_slot_q;
    pixel_class_slot <= class_slot_q;
    pixel_first_row <= (y_q == 9'd0);
    pixel_last_row <= (y_q == rows_q - 9'd1);
  end

  // The read address loads only with its read, so that synthesis can't merge it with pixel_x, whose
  // loads go to the far side of the output path.
  always_ff @(posedge clk) begin
    if (emit && !dummy_pending_q && (x_q[2:0] == 3'd0)) begin
      cur_rd_bank <= rows_read_q[4];
      cur_rd_addr <= {rows_read_q[3:0], x_q[7:3]};
    end
  end

  assign bypass = start_q || !blend_q;
  assign last_row = rows_q - 9'd1;
  assign prev_base_low = prev_base_q[4:0];

  // CHECKS
  always @(posedge clk) begin
    if (!reset && row_launched) begin
      assert (state_q != ROW) else $error("warp row launch before the next row's release was formed");
    end
  end

endmodule
