// Current block sums S_c and S_cc for the normalizer.
module spf_block_sums (
  input  logic        clk,
  input  logic [7:0]  pixel,   // head register, a cycle ahead of the quarter registers
  input  logic        first,   // the pixel is the first of a pass
  input  logic        load,    // end of a pass: hand the sums to the normalizer
  output logic [15:0] s_c,
  output logic [23:0] s_cc
);

  logic [7:0]  pixel_in_q;
  logic        first_in_q;
  logic [7:0]  pixel_q;
  logic [15:0] square_q;
  logic        first_q;
  logic [15:0] sum_c_q;
  logic [23:0] sum_cc_q;
  logic [15:0] s_c_q;
  logic [23:0] s_cc_q;

  // INPUT REGISTER
  // The sums take their own copy of the broadcast pixel, in step with the quarter registers, so that the
  // square starts from a local flop. The copy carries keep to stop synthesis from merging it with them.
  (* keep *)
  always_ff @(posedge clk) begin
    pixel_in_q <= pixel;
    first_in_q <= first;
  end

  // SQUARE
  always_ff @(posedge clk) begin
    pixel_q <= pixel_in_q;
    square_q <= 16'(pixel_in_q) * 16'(pixel_in_q);
    first_q <= first_in_q;
  end

  // PASS SUMS
  // Every pass of a block sees the same current pixels, so the sums are formed in each pass and the copy
  // taken at any pass end is the block's.
  always_ff @(posedge clk) begin
    sum_c_q <= first_q ? 16'(pixel_q) : sum_c_q + 16'(pixel_q);
    sum_cc_q <= first_q ? 24'(square_q) : sum_cc_q + 24'(square_q);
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
