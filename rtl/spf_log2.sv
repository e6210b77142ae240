// Base-2 logarithm with five fraction bits, in two register stages.
module spf_log2 (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [9:0]  lg
);

  logic [4:0]  position;
  logic [4:0]  position_q;
  logic [4:0]  mantissa_q;
  logic [4:0]  fraction;
  logic [9:0]  lg_q;

  // LEADING ONE
  // A zero value gives position 0 and mantissa 0, so lg(0) = 0 falls out of the same path.
  always_comb begin
    position = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    position_q <= position;
    mantissa_q <= 5'((value << (5'd31 - position)) >> 26);
  end

  // FRACTION TABLE
  always_comb begin
    case (mantissa_q)
      5'd0:  fraction = 5'd0;
      5'd1:  fraction = 5'd1;
      5'd2:  fraction = 5'd3;
      5'd3:  fraction = 5'd4;
      5'd4:  fraction = 5'd5;
      5'd5:  fraction = 5'd7;
      5'd6:  fraction = 5'd8;
      5'd7:  fraction = 5'd9;
      5'd8:  fraction = 5'd10;
      5'd9:  fraction = 5'd11;
      5'd10: fraction = 5'd13;
      5'd11: fraction = 5'd14;
      5'd12: fraction = 5'd15;
      5'd13: fraction = 5'd16;
      5'd14: fraction = 5'd17;
      5'd15: fraction = 5'd18;
      5'd16: fraction = 5'd19;
      5'd17: fraction = 5'd20;
      5'd18: fraction = 5'd21;
      5'd19: fraction = 5'd22;
      5'd20: fraction = 5'd22;
      5'd21: fraction = 5'd23;
      5'd22: fraction = 5'd24;
      5'd23: fraction = 5'd25;
      5'd24: fraction = 5'd26;
      5'd25: fraction = 5'd27;
      5'd26: fraction = 5'd27;
      5'd27: fraction = 5'd28;
      5'd28: fraction = 5'd29;
      5'd29: fraction = 5'd30;
      5'd30: fraction = 5'd31;
      default: fraction = 5'd31;
    endcase
  end

  always_ff @(posedge clk) begin
    lg_q <= {position_q, fraction};
  end

  assign lg = lg_q;

endmodule
