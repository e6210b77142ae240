// Speckle tracker: block-row schedule, SRAM reads, window, lanes and normalizer.
module spf_correlator import spf_pkg::*; #(
  parameter int LANES = 13
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        frame_valid,
  input  frame_t      frame,
  output logic        frame_next,
  input  logic [11:0] cur_rows_in,
  input  logic [11:0] ref_rows_in,
  output logic [11:0] ref_needed,
  output logic        cur_rd_valid,
  output logic        cur_rd_bank,
  output logic [8:0]  cur_rd_addr,
  output logic        ref_rd_valid,
  output logic [1:0]  ref_rd_bank,
  output logic [8:0]  ref_rd_addr,
  input  logic [63:0] cur0_rdata,
  input  logic [63:0] cur1_rdata,
  input  logic [63:0] ref0_rdata,
  input  logic [63:0] ref1_rdata,
  input  logic [63:0] ref2_rdata,
  output logic        vs_wr_valid,
  output logic [1:0]  vs_wr_slot,
  output logic [3:0]  vs_wr_col,
  output logic [4:0]  vs_wr_dx,
  output logic [4:0]  vs_wr_dy,
  output logic [2:0]  vs_wr_class,
  output logic        vs_wr_last,    // column 15 of the frame's last block row
  output logic [11:0] vs_rows_done,
  input  logic [11:0] vs_rows_freed
);

  localparam int WORDS = (LANES > 17) ? 6 : 4;
  localparam int FIRST_WORD = WORDS / 2 - 1;   // words fetched left of the block
  localparam int GROUPS = 4;                   // broadcast registers, one for each quarter of the lanes

  logic [3:0]  phase_q;
  logic        fetch_q;
  logic        skip_q;
  logic [3:0]  bx_q;
  logic [4:0]  pass_q;
  logic [3:0]  row_q;
  logic [4:0]  block_row_q;
  logic [11:0] cur_first_q;     // global cur row of the block row
  logic [11:0] ref_first_q;     // global ref row of the block row
  logic [1:0]  ref_band_q;      // ref SRAM that holds ref_first_q
  logic [11:0] track_row_q;     // global block row
  logic [1:0]  vs_slot_q;
  logic [11:0] rows_done_q;
  logic        ready_q;
  logic        frame_next_q;
  logic [11:0] ref_needed_q;
  logic        skip_frame;
  logic        last_block_row;
  logic        fetch_last;
  logic        advance;
  logic [11:0] cur_gap;
  logic [11:0] ref_gap;
  logic [11:0] freed_gap;
  logic [5:0]  ref_offset;
  logic [1:0]  ref_bank;
  logic [4:0]  ref_word;
  logic        cur_rd_valid_q;
  logic        cur_rd_bank_q;
  logic [8:0]  cur_rd_addr_q;
  logic        ref_rd_valid_q;
  logic [1:0]  ref_rd_bank_q;
  logic [8:0]  ref_rd_addr_q;
  logic [WORDS-1:0] shadow_load_q;
  logic        tap_load_q;
  logic [8*LANES-1:0] taps;
  logic [63:0] cur_word_q;
  logic [2:0]  pixel_index;
  logic        mrow_valid_q;
  logic        mrow_first_q;
  logic        mrow_last_q;
  logic [7:0]  head_pixel_q;
  logic        head_valid_q;
  logic        head_first_q;
  logic        head_last_q;
  logic [7:0]  group_pixel [GROUPS];
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_gate;
  logic [3:0]  job_bx_q;
  logic [4:0]  job_pass_q;
  logic        job_top_q;
  logic        job_bottom_q;
  logic [1:0]  job_slot_q;
  logic [23:0] lane_cr [LANES];
  logic [15:0] lane_r [LANES];
  logic [23:0] lane_rr [LANES];
  logic [23:0] slot_cr [LANES];
  logic [15:0] slot_r [LANES];
  logic [23:0] slot_rr [LANES];
  logic [15:0] block_c;
  logic [23:0] block_cc;
  logic        norm_busy;
  logic        norm_shift;
  logic        norm_wr_valid;
  logic [4:0]  norm_wr_dx;
  logic [4:0]  norm_wr_dy;
  logic [2:0]  norm_wr_class;

  function automatic logic [1:0] next_band(input logic [1:0] band);
    return (band == 2'd2) ? 2'd0 : band + 2'd1;
  endfunction

  function automatic logic [1:0] previous_band(input logic [1:0] band);
    return (band == 2'd0) ? 2'd2 : band - 2'd1;
  endfunction

  // FRAME AND BLOCK-ROW SCHEDULE
  // A row of fetches takes 16 cycles, so block rows start and end on the edge after phase 15.
  // The phase and the last fetch are decoded a cycle early, since the fetch position changes only
  // after phase 15.
  logic phase_last_q;
  logic fetch_last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_last_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      phase_last_q <= phase_q == 4'd14;
      fetch_last_q <= bx_q == 4'd15 && pass_q == 5'd16 && row_q == 4'd15;
    end
  end

  assign skip_frame = frame.start || !frame.track_en;
  assign last_block_row = block_row_q == frame.rows[8:4] - 5'd1;
  assign fetch_last = fetch_last_q;
  assign advance = phase_last_q && ((fetch_q && fetch_last) || skip_q);

  assign cur_gap = cur_rows_in - cur_first_q;
  assign ref_gap = ref_rows_in - ref_first_q;
  assign freed_gap = track_row_q - vs_rows_freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= frame_valid
              && $signed(cur_gap) >= 12'sd16
              && $signed(freed_gap) < 12'sd3
              && (skip_frame ? rows_done_q == track_row_q
                             : $signed(ref_gap) >= (last_block_row ? 12'sd16 : 12'sd24));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 4'd0;
      fetch_q <= 1'b0;
      skip_q <= 1'b0;
      bx_q <= 4'd0;
      pass_q <= 5'd0;
      row_q <= 4'd0;
    end else begin
      phase_q <= phase_q + 4'd1;
      if (phase_last_q) begin
        if (fetch_q) begin
          row_q <= row_q + 4'd1;
          if (row_q == 4'd15) begin
            pass_q <= (pass_q == 5'd16) ? 5'd0 : pass_q + 5'd1;
            if (pass_q == 5'd16) begin
              bx_q <= bx_q + 4'd1;
            end
          end
          if (fetch_last) begin
            fetch_q <= 1'b0;
          end
        end else if (skip_q) begin
          skip_q <= 1'b0;
        end else if (ready_q) begin
          fetch_q <= !skip_frame;
          skip_q <= skip_frame;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_row_q <= 5'd0;
      cur_first_q <= 12'd0;
      ref_first_q <= 12'd0;
      ref_band_q <= 2'd0;
      track_row_q <= 12'd0;
      vs_slot_q <= 2'd0;
      frame_next_q <= 1'b0;
    end else begin
      frame_next_q <= advance && last_block_row;
      if (advance) begin
        block_row_q <= last_block_row ? 5'd0 : block_row_q + 5'd1;
        cur_first_q <= cur_first_q + 12'd16;
        track_row_q <= track_row_q + 12'd1;
        vs_slot_q <= next_band(vs_slot_q);
        if (!frame.start) begin
          ref_first_q <= ref_first_q + 12'd16;
          ref_band_q <= next_band(ref_band_q);
        end
      end
    end
  end

  // A start frame reads no reference rows and the next frame starts at the same reference base.
  always_ff @(posedge clk) begin
    if (reset) begin
      ref_needed_q <= 12'd0;
    end else begin
      ref_needed_q <= (block_row_q == 5'd0 || frame.start) ? ref_first_q : ref_first_q - 12'd8;
    end
  end

  assign frame_next = frame_next_q;
  assign ref_needed = ref_needed_q;

  // READ REQUESTS
  // The ref words of a row go out in phases 1 to WORDS and the cur words in phases 6 and 14. Their data
  // reach the shadow and the current word register in time for the taps to load at the end of phase 11,
  // when the first pixel of the row reaches the lanes.
  assign ref_offset = 6'(row_q) + 6'(pass_q) - 6'd8;
  assign ref_word = {bx_q, 1'b0} - 5'(FIRST_WORD) + 5'(phase_q);

  always_comb begin
    if (ref_offset[5]) begin
      ref_bank = previous_band(ref_band_q);
    end else if (ref_offset[4]) begin
      ref_bank = next_band(ref_band_q);
    end else begin
      ref_bank = ref_band_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ref_rd_valid_q <= 1'b0;
      cur_rd_valid_q <= 1'b0;
    end else begin
      ref_rd_valid_q <= fetch_q && phase_q < 4'(WORDS);
      cur_rd_valid_q <= fetch_q && phase_q[2:0] == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q && phase_q < 4'(WORDS)) begin
      ref_rd_bank_q <= ref_bank;
      ref_rd_addr_q <= {ref_offset[3:0], ref_word};
    end
    if (fetch_q && phase_q[2:0] == 3'd5) begin
      cur_rd_bank_q <= cur_first_q[4];
      cur_rd_addr_q <= {row_q, bx_q, phase_q[3]};
    end
  end

  assign cur_rd_valid = cur_rd_valid_q;
  assign cur_rd_bank = cur_rd_bank_q;
  assign cur_rd_addr = cur_rd_addr_q;
  assign ref_rd_valid = ref_rd_valid_q;
  assign ref_rd_bank = ref_rd_bank_q;
  assign ref_rd_addr = ref_rd_addr_q;

  // WINDOW
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      shadow_load_q[w] <= phase_q == 4'(4 + w);
    end
    tap_load_q <= phase_q == 4'd10;
  end

  spf_window #(
    .LANES (LANES)
  ) u_window (
    .clk         (clk),
    .bank        (ref_rd_bank_q),
    .ref0_rdata  (ref0_rdata),
    .ref1_rdata  (ref1_rdata),
    .ref2_rdata  (ref2_rdata),
    .shadow_load (shadow_load_q),
    .tap_load    (tap_load_q),
    .taps        (taps)
  );

  // CURRENT PIXEL
  // The cur word arrives in phases 9 and 1 and is held for the eight cycles in which its pixels go out.
  always_ff @(posedge clk) begin
    if (phase_q[2:0] == 3'd1) begin
      cur_word_q <= cur_rd_bank_q ? cur1_rdata : cur0_rdata;
    end
  end

  assign pixel_index = phase_q[2:0] + 3'd6;

  always_ff @(posedge clk) begin
    head_pixel_q <= cur_word_q[8 * pixel_index +: 8];
  end

  // PASS MARKERS
  // The pixel mux works on a fetch row from phase 10 to phase 9 of the next, so the row's flags are
  // taken at the end of phase 9.
  always_ff @(posedge clk) begin
    if (reset) begin
      mrow_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
    end else begin
      if (phase_q == 4'd9) begin
        mrow_valid_q <= fetch_q;
      end
      head_valid_q <= mrow_valid_q;
      head_last_q <= mrow_valid_q && mrow_last_q && phase_q == 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 4'd9) begin
      mrow_first_q <= row_q == 4'd0;
      mrow_last_q <= row_q == 4'd15;
    end
    head_first_q <= mrow_first_q && phase_q == 4'd10;
  end

  // QUARTER REGISTERS
  // The head register sits in the middle of the lanes and each quarter register in the middle of its
  // quarter, so every hop of the broadcast pixel gets a cycle of wire and a short fanout. The quarters
  // hold equal values, so their registers carry keep to stop synthesis from merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_quarter
    logic [7:0] pixel_q;
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic       acc_last_q;
    logic       slot_load_q;
    logic       gate_q;

    (* keep *)
    always_ff @(posedge clk) begin
      pixel_q <= head_pixel_q;
      first_q <= head_first_q;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        last_q <= 1'b0;
        acc_last_q <= 1'b0;
        slot_load_q <= 1'b0;
        gate_q <= 1'b0;
      end else begin
        valid_q <= head_valid_q;
        last_q <= head_last_q;
        acc_last_q <= last_q;
        slot_load_q <= acc_last_q;
        gate_q <= head_valid_q || valid_q || acc_last_q || norm_busy;
      end
    end

    assign group_pixel[g] = pixel_q;
    assign group_first[g] = first_q;
    assign group_load[g] = slot_load_q;
    assign group_gate[g] = gate_q;
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int GROUP = i * GROUPS / LANES;

    logic        gclk;
    logic [23:0] next_cr;
    logic [15:0] next_r;
    logic [23:0] next_rr;

    spf_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_gate[GROUP]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    spf_lane u_lane (
      .clk   (gclk),
      .pixel (group_pixel[GROUP]),
      .tap   (taps[8 * i +: 8]),
      .first (group_first[GROUP]),
      .s_cr  (lane_cr[i]),
      .s_r   (lane_r[i]),
      .s_rr  (lane_rr[i])
    );

    // The last slot shifts in its own sums.
    if (i < LANES - 1) begin : g_next
      assign next_cr = slot_cr[i + 1];
      assign next_r = slot_r[i + 1];
      assign next_rr = slot_rr[i + 1];
    end else begin : g_end
      assign next_cr = slot_cr[i];
      assign next_r = slot_r[i];
      assign next_rr = slot_rr[i];
    end

    spf_norm_slot u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (group_load[GROUP]),
      .shift   (norm_shift),
      .s_cr    (lane_cr[i]),
      .s_r     (lane_r[i]),
      .s_rr    (lane_rr[i]),
      .next_cr (next_cr),
      .next_r  (next_r),
      .next_rr (next_rr),
      .n_cr    (slot_cr[i]),
      .n_r     (slot_r[i]),
      .n_rr    (slot_rr[i])
    );
  end

  // BLOCK SUMS
  spf_block_sums u_block_sums (
    .clk   (clk),
    .pixel (head_pixel_q),
    .first (head_first_q),
    .load  (group_load[0]),
    .s_c   (block_c),
    .s_cc  (block_cc)
  );

  // NORMALIZER
  always_ff @(posedge clk) begin
    if (fetch_q && row_q == 4'd15 && phase_q == 4'd0) begin
      job_bx_q <= bx_q;
      job_pass_q <= pass_q;
      job_top_q <= block_row_q == 5'd0;
      job_bottom_q <= last_block_row;
      job_slot_q <= vs_slot_q;
    end
  end

  spf_normalizer #(
    .LANES (LANES)
  ) u_norm (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .start      (group_load[0]),
    .job_bx     (job_bx_q),
    .job_pass   (job_pass_q),
    .job_top    (job_top_q),
    .job_bottom (job_bottom_q),
    .n_cr       (slot_cr[0]),
    .n_r        (slot_r[0]),
    .n_rr       (slot_rr[0]),
    .s_c        (block_c),
    .s_cc       (block_cc),
    .busy       (norm_busy),
    .shift      (norm_shift),
    .wr_valid   (norm_wr_valid),
    .wr_dx      (norm_wr_dx),
    .wr_dy      (norm_wr_dy),
    .wr_class   (norm_wr_class)
  );

  // VECTOR STORE WRITES
  // Rows of start frames and of frames with tracking off are written while the normalizer has nothing
  // left to write, so the two sources never meet.
  assign vs_wr_valid = norm_wr_valid || skip_q;
  assign vs_wr_slot = skip_q ? vs_slot_q : job_slot_q;
  assign vs_wr_col = skip_q ? phase_q : job_bx_q;
  assign vs_wr_dx = norm_wr_dx;
  assign vs_wr_dy = norm_wr_dy;
  assign vs_wr_class = norm_wr_class;
  assign vs_wr_last = vs_wr_valid && vs_wr_col == 4'd15 && (skip_q ? last_block_row : job_bottom_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_done_q <= 12'd0;
    end else if (vs_wr_valid && vs_wr_col == 4'd15) begin
      rows_done_q <= rows_done_q + 12'd1;
    end
  end

  assign vs_rows_done = rows_done_q;

  // CHECKS
  one_writer: assert property (@(posedge clk) disable iff (reset) !(skip_q && norm_wr_valid));
  pass_range: assert property (@(posedge clk) disable iff (reset) pass_q <= 5'd16);

endmodule
