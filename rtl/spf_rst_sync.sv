// Two-flop reset synchronizer with a test-mode bypass.
module spf_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] sync_q;                    // stage 0 samples the pin

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
  end

  // Scan shift drives the reset from the pin so that the synchronizer flops can sit in a chain.
  assign reset = test_mode ? ~rst_n : ~sync_q[1];

endmodule
