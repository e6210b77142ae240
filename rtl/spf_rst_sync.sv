// Two-flop reset synchronizer with retiming stages and a test-mode bypass.
module spf_rst_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset,
  output logic              reset_next   // reset of the next cycle, for the port flops
);

  logic [1:0] sync_q;                    // stage 0 samples the pin

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
  end

  // RETIMING STAGES
  // The domain takes its reset from a third stage, so that the ready and valid flops at the ports can be
  // cleared from the second in the same edge and drive their pins without a gate. The third stage has
  // one copy for each group of units to split the reset fanout, and the copies carry keep to stop
  // synthesis from merging them.
  // Scan shift drives every output from the pin so that the synchronizer flops can sit in a chain.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_q <= ~sync_q[1];
    end

    assign reset[copy] = test_mode ? ~rst_n : reset_q;
  end

  assign reset_next = test_mode ? ~rst_n : ~sync_q[1];

endmodule
