// Four-entry queue of frame descriptors with one writer and four readers.
module spf_frame_queue import spf_pkg::*; (
  input  logic   clk,
  input  logic   reset,
  input  logic   push,
  input  frame_t push_frame,
  output logic   full,
  output logic   trk_frame_valid,
  output frame_t trk_frame,
  input  logic   trk_frame_next,
  output logic   outp_frame_valid,
  output frame_t outp_frame,
  input  logic   outp_frame_next,
  output logic   ref_frame_valid,
  output frame_t ref_frame,
  input  logic   ref_frame_next,
  output logic   prev_frame_valid,
  output frame_t prev_frame,
  input  logic   prev_frame_next
);

  localparam int READERS = 4;

  frame_t     entry_q [4];
  logic [2:0] write_q;
  logic [2:0] read_q [READERS];
  logic [READERS-1:0] next;
  logic [READERS-1:0] reader_full;
  logic [READERS-1:0] reader_valid;

  assign next = {prev_frame_next, ref_frame_next, outp_frame_next, trk_frame_next};

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q[1:0]] <= push_frame;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 3'd0;
    end else if (push) begin
      write_q <= write_q + 3'd1;
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    always_ff @(posedge clk) begin
      if (reset) begin
        read_q[r] <= 3'd0;
      end else if (next[r] && reader_valid[r]) begin
        read_q[r] <= read_q[r] + 3'd1;
      end
    end

    assign reader_valid[r] = read_q[r] != write_q;
    assign reader_full[r]  = (read_q[r][2] != write_q[2]) && (read_q[r][1:0] == write_q[1:0]);
  end

  assign full = |reader_full;

  // READ PORTS
  assign trk_frame_valid  = reader_valid[0];
  assign trk_frame        = entry_q[read_q[0][1:0]];
  assign outp_frame_valid = reader_valid[1];
  assign outp_frame       = entry_q[read_q[1][1:0]];
  assign ref_frame_valid  = reader_valid[2];
  assign ref_frame        = entry_q[read_q[2][1:0]];
  assign prev_frame_valid = reader_valid[3];
  assign prev_frame       = entry_q[read_q[3][1:0]];

endmodule
