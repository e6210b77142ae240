// Correlator lane for one lateral offset.
module spf_lane (
  input  logic        clk,
  input  logic [7:0]  pixel,
  input  logic [7:0]  tap,
  input  logic        first,   // pixel and tap are the first of a pass
  output logic [23:0] s_cr,
  output logic [15:0] s_r,
  output logic [23:0] s_rr
);

  logic [15:0] product_cr_q;
  logic [15:0] product_rr_q;
  logic [7:0]  ref_q;
  logic        first_q;
  logic [23:0] s_cr_q;
  logic [15:0] s_r_q;
  logic [23:0] s_rr_q;

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_cr_q <= 16'(pixel) * 16'(tap);
    product_rr_q <= 16'(tap) * 16'(tap);
    ref_q <= tap;
    first_q <= first;
  end

  // PASS SUMS
  always_ff @(posedge clk) begin
    s_cr_q <= first_q ? 24'(product_cr_q) : s_cr_q + 24'(product_cr_q);
    s_r_q <= first_q ? 16'(ref_q) : s_r_q + 16'(ref_q);
    s_rr_q <= first_q ? 24'(product_rr_q) : s_rr_q + 24'(product_rr_q);
  end

  assign s_cr = s_cr_q;
  assign s_r = s_r_q;
  assign s_rr = s_rr_q;

endmodule
