// Sticky stream error flags and the output frame counter.
module spf_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [5:0]  error,               // one pulse per error event
  input  logic [5:0]  clear,               // one axil_clk cycle per write-one-to-clear
  input  logic        frame_done,
  output logic [5:0]  status,
  output logic [15:0] frame_count,
  output logic        gclk                 // gated clock of the flags and the counter
);

  logic [5:0]  sticky_q;
  logic [5:0]  clear_q;
  logic [5:0]  clear_edge;
  logic [15:0] count_q;
  logic        gate_enable;

  // CLOCK GATE
  assign gate_enable = reset | frame_done | (|error) | (|clear);

  spf_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CLEAR PULSE
  // The clear lasts two clk cycles, so only its first cycle is applied and an error in the second is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 6'd0;
    end else begin
      clear_q <= clear;
    end
  end

  assign clear_edge = clear & ~clear_q;

  // STICKY FLAGS
  // An error in the cycle of a clear wins, so that no event is lost.
  always_ff @(posedge gclk) begin
    if (reset) begin
      sticky_q <= 6'd0;
    end else begin
      sticky_q <= (sticky_q & ~clear_edge) | error;
    end
  end

  // FRAME COUNTER
  always_ff @(posedge gclk) begin
    if (reset) begin
      count_q <= 16'd0;
    end else if (frame_done) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign status      = reset ? 6'd0 : sticky_q;
  assign frame_count = reset ? 16'd0 : count_q;

endmodule
