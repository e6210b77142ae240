// AXI4-Lite register slave with the blend table.
module spf_csr #(
  parameter int LANES = 13
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,
  input  logic [7:0]   awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [7:0]   araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,
  input  logic [5:0]   status,
  input  logic [15:0]  frame_count,
  input  logic [23:0]  motion,      // {sum of |dy|, sum of |dx|}
  output logic [5:0]   status_clear,
  output logic         track_en,
  output logic         blend_en,
  output logic [8:0]   frame_rows,
  output logic [511:0] table_flat
);

  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] FRAME_ROWS  = 6'h01;
  localparam logic [5:0] STATUS      = 6'h02;
  localparam logic [5:0] FRAME_COUNT = 6'h03;
  localparam logic [5:0] CONFIG      = 6'h04;
  localparam logic [5:0] MOTION      = 6'h05;
  localparam logic [7:0] REVISION    = 8'd1;

  // WRITE HANDSHAKE
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [7:2]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_fire;
  logic        w_fire;
  logic        aw_have;
  logic        w_have;
  logic        write;
  logic        aw_held_d;
  logic        w_held_d;
  logic        bvalid_d;
  logic [7:2]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign awready   = awready_q;
  assign wready    = wready_q;
  assign bvalid    = bvalid_q;
  assign aw_fire   = awvalid & awready;
  assign w_fire    = wvalid & wready;
  assign aw_have   = aw_fire | aw_held_q;
  assign w_have    = w_fire | w_held_q;
  assign write     = aw_have & w_have;
  assign aw_held_d = aw_have & ~write;
  assign w_held_d  = w_have & ~write;
  assign bvalid_d  = write | (bvalid_q & ~bready);

  // The ready and valid flops drive their pins directly. They clear at the edge at which the reset
  // begins, and the readies rise at the edge at which it ends, so an access is taken in the first
  // cycle after.
  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= ~reset_next;
      wready_q  <= ~reset_next;
      bvalid_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      awready_q <= ~reset_next & ~aw_held_d & ~bvalid_d;
      wready_q  <= ~reset_next & ~w_held_d & ~bvalid_d;
      bvalid_q  <= ~reset_next & bvalid_d;
      aw_held_q <= aw_held_d;
      w_held_q  <= w_held_d;
    end
  end

  // WRITE CLOCK GATE
  // Opens for every load of the address, data, control and clear registers. A write always comes with
  // one of the two handshakes, because the held flags are never set together. The clear register falls
  // back to zero in the cycle after a write, so the gate stays open while it holds a bit.
  logic [5:0] clear_q;
  logic       write_enable;
  logic       write_gclk;

  assign write_enable = reset | aw_fire | w_fire | (|clear_q);

  spf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (aw_fire) begin
      aw_addr_q <= awaddr[7:2];
    end
  end

  always_ff @(posedge write_gclk) begin
    if (w_fire) begin
      w_data_q <= wdata;
      w_strb_q <= wstrb;
    end
  end

  assign write_addr = aw_held_q ? aw_addr_q : awaddr[7:2];
  assign write_data = w_held_q ? w_data_q : wdata;
  assign write_strb = w_held_q ? w_strb_q : wstrb;

  assign bresp = 2'b00;

  // CONTROL REGISTERS
  logic       track_en_q;
  logic       blend_en_q;
  logic [8:0] frame_rows_q;
  logic [8:0] rows_multiple;
  logic [8:0] rows_written;

  // A written height keeps its multiple of 16 and is clamped to 16..384.
  assign rows_multiple = {write_data[8:4], 4'd0};
  assign rows_written  = (rows_multiple == 9'd0)   ? 9'd16  :
                         (rows_multiple > 9'd384)  ? 9'd384 : rows_multiple;

  always_ff @(posedge write_gclk) begin
    if (reset) begin
      track_en_q   <= 1'b1;
      blend_en_q   <= 1'b1;
      frame_rows_q <= 9'd384;
    end else if (write && write_addr[7:2] == CTRL) begin
      track_en_q <= write_data[0];
      blend_en_q <= write_data[1];
    end else if (write && write_addr[7:2] == FRAME_ROWS) begin
      frame_rows_q <= rows_written;
    end
  end

  always_ff @(posedge write_gclk) begin
    if (reset) begin
      clear_q <= 6'd0;
    end else if (write && write_addr[7:2] == STATUS) begin
      clear_q <= write_data[5:0];
    end else begin
      clear_q <= 6'd0;
    end
  end

  // The clk domain starts frames from these while this slave is in reset, so they show the reset values at once.
  assign track_en     = reset | track_en_q;
  assign blend_en     = reset | blend_en_q;
  assign frame_rows   = reset ? 9'd384 : frame_rows_q;
  assign status_clear = clear_q;

  // TABLE
  logic [7:0] table_q [64];              // not reset
  logic       table_enable;
  logic       table_gclk;

  assign table_enable = write && write_addr[7:6] == 2'b01;

  spf_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gclk        (table_gclk)
  );

  for (genvar word = 0; word < 16; word++) begin : g_table_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_table_byte
      always_ff @(posedge table_gclk) begin
        if (write_addr[5:2] == word && write_strb[lane]) begin
          table_q[4 * word + lane] <= write_data[8 * lane +: 8];
        end
      end

      assign table_flat[8 * (4 * word + lane) +: 8] = table_q[4 * word + lane];
    end
  end

  // READ
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic [31:0] table_word;
  logic [3:0]  read_word;
  logic [5:0]  read_index;
  logic        ar_fire;
  logic        rvalid_d;
  logic        read_gclk;

  assign arready  = arready_q;
  assign rvalid   = rvalid_q;
  assign ar_fire  = arvalid & arready;
  assign rvalid_d = ar_fire | (rvalid_q & ~rready);

  assign read_index = araddr[7:2];
  assign read_word  = araddr[5:2];
  assign table_word = {table_q[{read_word, 2'd3}], table_q[{read_word, 2'd2}],
                       table_q[{read_word, 2'd1}], table_q[{read_word, 2'd0}]};

  always_comb begin
    case (read_index)
      CTRL:        read_value = {30'd0, blend_en_q, track_en_q};
      FRAME_ROWS:  read_value = {23'd0, frame_rows_q};
      STATUS:      read_value = {26'd0, status};
      FRAME_COUNT: read_value = {16'd0, frame_count};
      CONFIG:      read_value = {16'd0, REVISION, 3'd0, 5'(LANES)};
      MOTION:      read_value = {4'd0, motion[23:12], 4'd0, motion[11:0]};
      default:     read_value = (read_index[5:4] == 2'b01) ? table_word : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arready_q <= ~reset_next;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~reset_next & ~rvalid_d;
      rvalid_q  <= ~reset_next & rvalid_d;
    end
  end

  spf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rdata_q <= read_value;
  end

  assign rdata = rdata_q;
  assign rresp = 2'b00;

endmodule
