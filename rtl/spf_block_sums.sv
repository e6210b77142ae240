// Current block sums S_c and S_cc for the normalizer.
module spf_block_sums (
  input  logic        clk,
  input  logic [7:0]  pixel,
  input  logic        first,   // the pixel is the first of a pass
  input  logic        load,    // end of a pass: hand the sums to the normalizer
  output logic [15:0] s_c,
  output logic [23:0] s_cc
);

  logic [7:0]  pixel_q;
  logic [15:0] square_q;
  logic        first_q;
  logic [15:0] sum_c_q;
  logic [23:0] sum_cc_q;
  logic [15:0] s_c_q;
  logic [23:0] s_cc_q;

  // SQUARE
  always_ff @(posedge clk) begin
    pixel_q <= pixel;
    square_q <= 16'(pixel) * 16'(pixel);
    first_q <= first;
  end

  // PASS SUMS
  // Every pass of a block sees the same current pixels, so the sums are formed in each pass and the copy
  // taken at any pass end is the block's.
  always_ff @(posedge clk) begin
    sum_c_q <= (first_q ? 16'd0 : sum_c_q) + 16'(pixel_q);
    sum_cc_q <= (first_q ? 24'd0 : sum_cc_q) + 24'(square_q);
  end

  // NORMALIZER COPY
  always_ff @(posedge clk) begin
    if (load) begin
      s_c_q <= sum_c_q;
      s_cc_q <= sum_cc_q;
    end
  end

  assign s_c = s_c_q;
  assign s_cc = s_cc_q;

endmodule
