// Vector store: three block rows of motion vectors and score classes.
module spf_vector_store (
  input  logic       clk,
  input  logic       scan_en,

  // WRITE PORT (TRACKER)
  input  logic       write_valid,
  input  logic [1:0] write_slot,
  input  logic [3:0] write_column,
  input  logic [4:0] write_dx,
  input  logic [4:0] write_dy,
  input  logic [2:0] write_class,
  output logic       write_clk,     // gated, runs on writes only

  // COLUMN READS FOR THE FIELD
  input  logic [1:0] upper_slot,
  input  logic [1:0] lower_slot,
  input  logic [3:0] column,
  output logic [9:0] upper_vector,  // {dy, dx}
  output logic [9:0] lower_vector,

  // CLASS READ
  input  logic [1:0] class_slot,
  input  logic [3:0] class_column,
  output logic [2:0] class_out
);

  logic [9:0] vector_q [3][16];
  logic [2:0] class_q  [3][16];

  // ENTRIES
  spf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    vector_q[write_slot][write_column] <= {write_dy, write_dx};
    class_q[write_slot][write_column] <= write_class;
  end

  // READ PORTS
  assign upper_vector = vector_q[upper_slot][column];
  assign lower_vector = vector_q[lower_slot][column];
  assign class_out = class_q[class_slot][class_column];

endmodule
