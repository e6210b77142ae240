// Reference window: band mux, shadow of the next reference row and the tap shift register.
module spf_window #(
  parameter  int LANES = 13,
  localparam int TAPS = 16 + LANES - 1,
  localparam int WORDS = (LANES > 17) ? 6 : 4
) (
  input  logic                  clk,
  input  logic [1:0]            bank,         // ref SRAM of the word now in rdata
  input  logic [63:0]           ref0_rdata,
  input  logic [63:0]           ref1_rdata,
  input  logic [63:0]           ref2_rdata,
  input  logic [WORDS-1:0]      shadow_load,  // one-hot shadow word
  input  logic                  tap_load,
  output logic [8*LANES-1:0]    taps
);

  localparam int L = (LANES - 1) / 2;
  localparam int FIRST = 4 * WORDS - 8 - L;     // (-L) mod 8

  logic [63:0] ref_word_q;
  logic [63:0] shadow_q [WORDS];
  logic [7:0]  tap_q [TAPS];

  // BAND MUX
  always_ff @(posedge clk) begin
    case (bank)
      2'd0:    ref_word_q <= ref0_rdata;
      2'd1:    ref_word_q <= ref1_rdata;
      default: ref_word_q <= ref2_rdata;
    endcase
  end

  // SHADOW
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (shadow_load[w]) begin
        shadow_q[w] <= ref_word_q;
      end
    end
  end

  // TAPS
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int PIXEL = FIRST + k;

    if (k < TAPS - 1) begin : g_shift
      always_ff @(posedge clk) begin
        tap_q[k] <= tap_load ? shadow_q[PIXEL / 8][8 * (PIXEL % 8) +: 8] : tap_q[k + 1];
      end
    end else begin : g_end
      always_ff @(posedge clk) begin
        if (tap_load) begin
          tap_q[k] <= shadow_q[PIXEL / 8][8 * (PIXEL % 8) +: 8];
        end
      end
    end

    if (k < LANES) begin : g_lane_tap
      assign taps[8 * k +: 8] = tap_q[k];
    end
  end

endmodule
