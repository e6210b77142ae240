// Speckle-tracking persistence filter, top level.
module spf #(
  parameter int LANES = 17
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

endmodule
