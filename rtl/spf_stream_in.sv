// AXI4-Stream row input that packs beats into SRAM words at their ring position.
module spf_stream_in import spf_pkg::*; #(
  parameter int GROUP = GROUP_CUR
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tlast,
  input  logic        s_tuser,
  input  logic        frame_valid,         // cur: queue has room, ref and prev: queue entry present
  input  frame_t      frame,               // cur: register settings, ref and prev: queue entry
  output logic        frame_next,          // cur: push, ref and prev: entry taken or skipped
  output frame_t      frame_open,          // descriptor of the frame being opened
  input  logic [11:0] rows_needed,
  output logic [11:0] rows_in,
  output logic        wr_valid,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_ack,
  output logic        row_length_error,
  output logic        frame_start_error
);

  localparam logic signed [ROW_BITS-1:0] SLOTS = (GROUP == GROUP_REF) ? 48 : 32;

  // PORT
  logic accept;
  logic keep;                              // accepted beat goes on to the buffer
  logic pop;

  assign accept = s_tvalid & s_tready;

  // FRAME POSITION AT THE PORT
  // The frame counters run at the port, so that a frame's first beat is taken only together with
  // its descriptor. Ring positions only need the beat and the global row, which the write side keeps.
  logic       discard_q;                   // dropping beats until the first tuser after reset
  logic [5:0] port_beat_q;
  logic [8:0] port_row_q;
  logic [8:0] port_rows_q;                 // H of the frame at the port
  logic       discard_d;
  logic [5:0] port_beat_d;
  logic [8:0] port_row_d;
  logic       at_start;
  logic       frame_end;
  logic       open;
  logic       frame_ready;
  frame_t     descriptor;

  assign at_start  = (port_beat_q == 6'd0) && (port_row_q == 9'd0);
  assign frame_end = (port_beat_q == 6'd63) && (port_row_q == port_rows_q - 9'd1);
  assign keep      = accept & (~discard_q | s_tuser);
  assign open      = keep & at_start;

  always_comb begin
    discard_d   = discard_q;
    port_beat_d = port_beat_q;
    port_row_d  = port_row_q;
    if (keep) begin
      discard_d   = 1'b0;
      port_beat_d = port_beat_q + 6'd1;
      if (frame_end) begin
        port_row_d = 9'd0;
      end else if (port_beat_q == 6'd63) begin
        port_row_d = port_row_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q   <= 1'b1;
      port_beat_q <= 6'd0;
      port_row_q  <= 9'd0;
      port_rows_q <= 9'd16;
    end else begin
      discard_q   <= discard_d;
      port_beat_q <= port_beat_d;
      port_row_q  <= port_row_d;
      if (open) begin
        port_rows_q <= descriptor.rows;
      end
    end
  end

  // DESCRIPTOR
  if (GROUP == GROUP_CUR) begin : g_descriptor
    logic       first_q;                   // no frame since reset
    logic [8:0] last_rows_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        first_q     <= 1'b1;
        last_rows_q <= 9'd0;
      end else if (open) begin
        first_q     <= 1'b0;
        last_rows_q <= frame.rows;
      end
    end

    assign descriptor.start    = first_q | (frame.rows != last_rows_q);
    assign descriptor.track_en = frame.track_en;
    assign descriptor.blend_en = frame.blend_en;
    assign descriptor.rows     = frame.rows;
    assign frame_ready         = frame_valid;
    assign frame_next          = open;
  end else begin : g_descriptor
    assign descriptor  = frame;
    assign frame_ready = frame_valid & ~frame.start;
    assign frame_next  = open | (frame_valid & frame.start);
  end

  assign frame_open = descriptor;

  // STREAM ERRORS
  logic row_length_q;
  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_length_q  <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      row_length_q  <= keep & (s_tlast != (port_beat_q == 6'd63));
      frame_start_q <= keep & (s_tuser != at_start);
    end
  end

  assign row_length_error  = row_length_q;
  assign frame_start_error = frame_start_q;

  // EDGE BUFFER
  logic [31:0] data_q [2];
  logic [1:0]  count_q;
  logic [1:0]  count_d;
  logic        ready_q;
  logic        first_d;                  // next port beat opens a frame
  logic        head_valid;
  logic [31:0] head;

  assign head       = data_q[0];
  assign head_valid = count_q != 2'd0;
  assign count_d    = count_q + {1'b0, keep} - {1'b0, pop};
  assign first_d    = keep ? ~discard_q & frame_end : discard_q | at_start;

  // The ready is set up a cycle ahead for the next port beat, with the port's valid only as a late
  // select. A frame's first beat also needs a descriptor, which no beat accepted in this cycle can
  // take, so frame_ready is safe to use here. Only the cur input has one at hand when a reset ends,
  // so only its ready rises at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 2'd0;
      ready_q <= GROUP == GROUP_CUR;
    end else begin
      count_q <= count_d;
      ready_q <= (count_d != 2'd2) & (~first_d | frame_ready);
    end
  end

  assign s_tready = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (pop && count_q == 2'd2) begin
      data_q[0] <= data_q[1];
    end else if (keep && (pop || count_q == 2'd0)) begin
      data_q[0] <= s_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (keep && count_q == 2'd1 && !pop) begin
      data_q[1] <= s_tdata;
    end
  end

  // RING POSITION
  logic [5:0]          beat_q;
  logic [ROW_BITS-1:0] global_q;
  logic [1:0]          band_q;             // band count mod 3, ref only
  logic                row_end;
  logic                word_free;
  logic                slot_ok;

  assign row_end   = beat_q == 6'd63;
  assign word_free = ~beat_q[0] | ~wr_valid | wr_ack;
  assign pop       = head_valid & slot_ok & word_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q   <= 6'd0;
      global_q <= '0;
      band_q   <= 2'd0;
    end else if (pop) begin
      beat_q <= beat_q + 6'd1;
      if (row_end) begin
        global_q <= global_q + 1'b1;
        if (global_q[3:0] == 4'd15) begin
          band_q <= (band_q == 2'd2) ? 2'd0 : band_q + 2'd1;
        end
      end
    end
  end

  // SLOT RULE
  // Both outcomes are precomputed a cycle early to keep the subtraction off the write path.
  // The stale rows_needed can only hold a beat back, never let one through too early.
  logic slot_same_q;
  logic slot_ahead_q;
  logic advanced_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_same_q  <= 1'b0;
      slot_ahead_q <= 1'b0;
      advanced_q   <= 1'b0;
    end else begin
      slot_same_q  <= $signed(global_q - rows_needed) < SLOTS;
      slot_ahead_q <= $signed(global_q + 1'b1 - rows_needed) < SLOTS;
      advanced_q   <= pop & row_end;
    end
  end

  assign slot_ok = advanced_q ? slot_ahead_q : slot_same_q;

  // WORD ASSEMBLY
  logic [31:0] low_q;
  logic        wr_valid_q;
  logic        wr_last_q;                  // last word of a row
  logic [1:0]  wr_bank_q;
  logic [8:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [1:0]  bank;
  logic [8:0]  address;

  if (GROUP == GROUP_CUR) begin : g_ring
    assign bank    = {1'b0, global_q[4]};
    assign address = {global_q[3:0], beat_q[5:1]};
  end else if (GROUP == GROUP_PREV) begin : g_ring
    assign bank    = {1'b0, global_q[0]};
    assign address = {global_q[4:1], beat_q[5:1]};
  end else begin : g_ring
    assign bank    = band_q;
    assign address = {global_q[3:0], beat_q[5:1]};
  end

  always_ff @(posedge clk) begin
    if (pop && !beat_q[0]) begin
      low_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid_q <= 1'b0;
    end else if (pop && beat_q[0]) begin
      wr_valid_q <= 1'b1;
    end else if (wr_ack) begin
      wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && beat_q[0]) begin
      wr_last_q <= row_end;
      wr_bank_q <= bank;
      wr_addr_q <= address;
      wr_data_q <= {head, low_q};
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_bank  = wr_bank_q;
  assign wr_addr  = wr_addr_q;
  assign wr_data  = wr_data_q;

  // ROWS WRITTEN
  logic [ROW_BITS-1:0] rows_in_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_in_q <= '0;
    end else if (wr_ack && wr_last_q) begin
      rows_in_q <= rows_in_q + 1'b1;
    end
  end

  assign rows_in = rows_in_q;

endmodule
