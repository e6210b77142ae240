// Frame motion sums from the vector writes, queued to the output's frame end.
module spf_motion (
  input  logic        clk,
  input  logic        write_clk,      // vector store's gated write clock
  input  logic        status_clk,     // status unit's gated clock
  input  logic        reset,
  input  logic        write_valid,
  input  logic        write_last,     // last vector of a frame
  input  logic [4:0]  write_dx,
  input  logic [4:0]  write_dy,
  input  logic        frame_done,
  output logic [23:0] motion          // {sum of |dy|, sum of |dx|}
);

  logic [11:0] acc_dx_q;
  logic [11:0] acc_dy_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [23:0] entry_q [4];           // not reset
  logic [23:0] motion_q;
  logic [4:0]  dx_magnitude;
  logic [4:0]  dy_magnitude;
  logic [11:0] sum_dx;
  logic [11:0] sum_dy;

  // SUMS WITH THIS VECTOR
  assign dx_magnitude = write_dx[4] ? -write_dx : write_dx;
  assign dy_magnitude = write_dy[4] ? -write_dy : write_dy;
  assign sum_dx = acc_dx_q + 12'(dx_magnitude);
  assign sum_dy = acc_dy_q + 12'(dy_magnitude);

  // ACCUMULATOR AND WRITE POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_dx_q <= 12'd0;
      acc_dy_q <= 12'd0;
      write_pointer_q <= 2'd0;
    end else if (write_valid) begin
      acc_dx_q <= write_last ? 12'd0 : sum_dx;
      acc_dy_q <= write_last ? 12'd0 : sum_dy;
      if (write_last) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
    end
  end

  // QUEUE
  always_ff @(posedge write_clk) begin
    if (write_last) begin
      entry_q[write_pointer_q] <= {sum_dy, sum_dx};
    end
  end

  // MOTION AND READ POINTER
  always_ff @(posedge status_clk) begin
    if (reset) begin
      motion_q <= 24'd0;
      read_pointer_q <= 2'd0;
    end else if (frame_done) begin
      motion_q <= entry_q[read_pointer_q];
      read_pointer_q <= read_pointer_q + 2'd1;
    end
  end

  assign motion = reset ? 24'd0 : motion_q;

endmodule
