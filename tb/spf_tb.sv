`timescale 1ns/1ps

module spf_tb;

  localparam int  DEPTH = 1 << 17;        // beats per stream
  localparam int  MAX_FRAMES = 256;
  localparam int  LANES = 13;
  localparam real DRIVE_NS = 0.2;         // bench pins change this long after the edge
  localparam int  REPORT_LIMIT = 8;
  localparam int  ROW_CYCLES = 267;       // output row of the worst field, row start included
  localparam int  CUT_BEAT = 26 * 64 + 17; // ref beat of the last ref frame at which reset_clk cuts a session
  localparam int  LAG_FRAME = 5;          // reflag: first cur frame offered while ref lags
  localparam int  BLOCK_LIMIT = 4500;     // cycles a block, the specification's throughput
  localparam int  SWEEP_BEAT = 48;        // first beat of a row at which a swept stall starts
  localparam int  SWEEP_CYCLES = 7;       // shortest swept stall

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_TABLE = 8'h40;

  // RUN SETTINGS
  string  test_name;
  string  case_name;
  int     seed;
  real    period_ns;
  int     idle_percent;
  int     stall_percent;
  logic   stall_sweep;                  // one out_ stall a row, walked over the row end
  int     sweep_session;                // session that runs with swept stalls alone
  int     gap_cycles;
  logic   print_figure;
  longint watchdog_cycles;
  longint session_cycles;

  // CLOCKS AND RESETS
  logic   clk;
  logic   axil_clk;
  logic   rst_n;
  logic   axil_rst_n;
  longint cycle;
  longint axil_cycle;

  // DUT PORTS
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] cur_tdata;
  logic        cur_tvalid;
  logic        cur_tready;
  logic        cur_tlast;
  logic        cur_tuser;
  logic [31:0] ref_tdata;
  logic        ref_tvalid;
  logic        ref_tready;
  logic        ref_tlast;
  logic        ref_tuser;
  logic [31:0] prev_tdata;
  logic        prev_tvalid;
  logic        prev_tready;
  logic        prev_tlast;
  logic        prev_tuser;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tready;
  logic        out_tlast;
  logic        out_tuser;
  logic [7:0]  csr_awaddr;
  logic        csr_awvalid;
  logic        csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [7:0]  csr_araddr;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        csr_rready;

  // CASE
  logic [35:0] out_beats [DEPTH];
  logic [15:0] field_words [DEPTH];
  logic [8:0]  table_entries [64];
  logic [11:0] frame_words [MAX_FRAMES];
  logic [32:0] count_words [5];
  logic [8:0]  status_words [1];
  int          out_count;
  int          frame_total;
  int          field_total;
  int          frame_rows [MAX_FRAMES];
  logic [8:0]  frame_value [MAX_FRAMES];
  logic [1:0]  frame_ctrl [MAX_FRAMES];
  logic        frame_is_start [MAX_FRAMES];
  int          cur_frame_base [MAX_FRAMES + 1];
  int          out_frame_base [MAX_FRAMES + 1];
  int          ref_frame_base [MAX_FRAMES + 1];
  int          prev_frame_base [MAX_FRAMES + 1];
  int          side_frame_owner [MAX_FRAMES];
  int          side_before [MAX_FRAMES];  // side frames that pair with earlier frames
  int          side_frames;
  string       session_cases [$];
  int          session;
  logic [5:0]  expected_status;
  logic        entry_used [64];

  // BENCH STATE
  int          errors;
  int          mismatches;
  logic        checking;
  logic        finished;
  logic        source_restart;
  logic        sink_restart;
  int          released_frames;
  int          cur_limit;
  int          ref_limit;
  int          cur_source_limit;
  int          ref_source_limit;
  int          cur_hold_at;               // the cur source stops before this beat while it is held
  logic        ref_held;                  // the ref source sends nothing
  logic        ref_lagging;
  int          prev_limit;
  int          prev_source_limit;
  logic        prev_paced;
  int          hook_frame;
  logic        abort_armed;
  int          abort_at;                  // ref beat at which rst_n is asserted
  logic        abort;
  logic [1:0]  shadow_ctrl;
  int          shadow_rows;
  logic [7:0]  table_now [64];
  logic        expect_b;
  logic        expect_r;

  // SOURCE STATE
  int          cur_position;
  int          ref_position;
  int          prev_position;
  int          cur_count;
  int          ref_count;
  int          prev_count;

  // SINK STATE
  int          out_index;
  int          out_frames_done;
  int          tuser_count;
  longint      tuser_last;
  longint      tuser_previous;
  int          tuser_frame;
  logic        out_stalled;
  logic [33:0] out_held;
  logic [31:0] sink_random;
  int          stall_left;
  int          stalled_cycles;            // cycles with out_tvalid high and out_tready low
  longint      row_start_cycle;           // first beat of the row before
  int          row_stalled;               // stalled cycles since then
  int          row_period_max;
  logic [3:0]  rst_samples;
  logic [3:0]  axil_rst_samples;
  logic        clk_quiet;
  logic        clk_settling;
  logic        axil_quiet;
  logic        axil_settling;

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // DESIGN UNDER TEST
  spf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_clk     (axil_clk),
    .axil_rst_n   (axil_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cur_tdata    (cur_tdata),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tlast    (cur_tlast),
    .cur_tuser    (cur_tuser),
    .ref_tdata    (ref_tdata),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .ref_tlast    (ref_tlast),
    .ref_tuser    (ref_tuser),
    .prev_tdata   (prev_tdata),
    .prev_tvalid  (prev_tvalid),
    .prev_tready  (prev_tready),
    .prev_tlast   (prev_tlast),
    .prev_tuser   (prev_tuser),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready)
  );

  // STREAM SOURCES
  assign cur_limit = released_frames < frame_total ? cur_frame_base[released_frames] : DEPTH;
  assign cur_source_limit = cur_limit < cur_hold_at ? cur_limit : cur_hold_at;
  assign ref_source_limit = ref_held ? 0 : ref_limit;

  spf_tb_source #(.DEPTH(DEPTH), .SALT(32'h6a09_e667)) u_cur_source (
    .clk          (clk),
    .restart      (source_restart),
    .limit        (cur_source_limit),
    .idle_percent (idle_percent),
    .seed         (seed),
    .tdata        (cur_tdata),
    .tvalid       (cur_tvalid),
    .tready       (cur_tready),
    .tlast        (cur_tlast),
    .tuser        (cur_tuser),
    .position     (cur_position),
    .beat_count   (cur_count)
  );

  spf_tb_source #(.DEPTH(DEPTH), .SALT(32'hbb67_ae85)) u_ref_source (
    .clk          (clk),
    .restart      (source_restart),
    .limit        (ref_source_limit),
    .idle_percent (idle_percent),
    .seed         (seed),
    .tdata        (ref_tdata),
    .tvalid       (ref_tvalid),
    .tready       (ref_tready),
    .tlast        (ref_tlast),
    .tuser        (ref_tuser),
    .position     (ref_position),
    .beat_count   (ref_count)
  );

  spf_tb_source #(.DEPTH(DEPTH), .SALT(32'h3c6e_f372)) u_prev_source (
    .clk          (clk),
    .restart      (source_restart),
    .limit        (prev_source_limit),
    .idle_percent (idle_percent),
    .seed         (seed),
    .tdata        (prev_tdata),
    .tvalid       (prev_tvalid),
    .tready       (prev_tready),
    .tlast        (prev_tlast),
    .tuser        (prev_tuser),
    .position     (prev_position),
    .beat_count   (prev_count)
  );

  // PACED PREV STREAM
  // The prevlag case comes from a DMA that sends persisted row y + 8 only once output row y - 1 has
  // been taken, the latest that the output allows, so the output must wait for each row.
  function automatic int paced_limit(input int index);
    int frame;
    int rows;
    if (index >= out_count)
      return DEPTH;
    frame = frame_of(index);
    if (frame_is_start[frame])
      return prev_frame_base[side_before[frame]];
    rows = (index - out_frame_base[frame]) / 64 + 9;
    if (rows > frame_rows[frame])
      rows = frame_rows[frame];
    return prev_frame_base[side_before[frame]] + rows * 64;
  endfunction

  always @(posedge clk) begin
    if (prev_paced && !sink_restart && paced_limit(out_index) < prev_limit)
      prev_source_limit <= paced_limit(out_index);
    else
      prev_source_limit <= prev_limit;
  end

  // ERROR REPORTING
  function automatic void note_error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // A failed run also exits with a non-zero code
  task automatic stop_failed();
    finished = 1'b1;
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endtask

  function automatic int frame_of(input int index);
    int frame;
    frame = 0;
    while (frame + 1 < frame_total && out_frame_base[frame + 1] <= index)
      frame++;
    return frame;
  endfunction

  function automatic int effective_rows(input logic [8:0] value);
    int rows;
    rows = int'(value & 9'h1F0);
    if (rows < 16)
      rows = 16;
    if (rows > 384)
      rows = 384;
    return rows;
  endfunction

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // RESET WINDOWS
  // A port is judged in reset at an edge when the pin was sampled low three and two edges
  // before it. That skips the edge at which the synchronized reset first clears the flops.
  // With test_mode high the synchronizer is bypassed, so the pin at the edge before counts.
  assign clk_quiet = test_mode ? !rst_samples[0] : !rst_samples[2] && !rst_samples[1];
  assign clk_settling = !rst_n || rst_samples != 4'hF;
  assign axil_quiet = !axil_rst_samples[2] && !axil_rst_samples[1];
  assign axil_settling = !axil_rst_n || axil_rst_samples != 4'hF;
  assign abort = abort_armed && ref_position >= abort_at;

  // OUTPUT SINK AND CLK PORT CHECKS
  function automatic void check_beat(input int index, input logic [33:0] beat);
    int frame;
    int offset;
    logic [33:0] expected;
    frame = frame_of(index);
    offset = index - out_frame_base[frame];
    if (index >= out_count) begin
      note_error($sformatf("out_ beat %0d beyond the %0d expected", index, out_count));
      return;
    end
    expected = out_beats[index][33:0];
    if (beat[33] != (offset == 0) || beat[32] != (offset % 64 == 63))
      note_error($sformatf("out_ markers tuser %b tlast %b at frame %0d row %0d beat %0d",
                           beat[33], beat[32], frame, offset / 64, offset % 64));
    if (beat != expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH frame %0d row %0d beat %0d (out beat %0d, cycle %0d): got tuser %b tlast %b tdata %08h, expected tuser %b tlast %b tdata %08h",
                 frame, offset / 64, offset % 64, index, cycle, beat[33], beat[32], beat[31:0],
                 expected[33], expected[32], expected[31:0]);
    end
  endfunction

  // Row 0 and row 8 of every band but the last wait for a block row to be tracked, so the row before
  // them is not timed.
  function automatic logic row_timed(input int next_index);
    int frame;
    int row;
    frame = frame_of(next_index);
    row = (next_index - out_frame_base[frame]) / 64;
    if (stall_percent != 0 || idle_percent != 0 || prev_paced)
      return 1'b0;
    return row != 0 && !(row % 16 == 8 && row + 8 < frame_rows[frame]);
  endfunction

  initial begin
    rst_samples = 4'hF;
    axil_rst_samples = 4'hF;
    out_tready = 1'b1;
    stall_left = 0;
  end

  always @(posedge clk) begin
    rst_samples <= {rst_samples[2:0], rst_n};
    if (clk_quiet && (cur_tready || ref_tready || prev_tready || out_tvalid))
      note_error($sformatf("clk domain in reset but tready cur %b ref %b prev %b, out_tvalid %b",
                           cur_tready, ref_tready, prev_tready, out_tvalid));
    if (sink_restart) begin
      out_index <= 0;
      out_frames_done <= 0;
      tuser_count <= 0;
      out_stalled <= 1'b0;
      stall_left <= 0;
      stalled_cycles <= 0;
      row_stalled <= 0;
      row_period_max <= 0;
      sink_random <= seed ^ 32'h510e_527f | 32'h1;
    end else if (checking) begin
      if (out_stalled && !clk_settling) begin
        if (!out_tvalid)
          note_error("out_tvalid fell before out_tready");
        else if ({out_tuser, out_tlast, out_tdata} != out_held)
          note_error("out_ payload changed while stalled");
      end
      if (out_tvalid && out_tready && !clk_quiet) begin
        check_beat(out_index, {out_tuser, out_tlast, out_tdata});

        // Row time
        // A row is timed from its first beat to the first beat of the next row, which takes in one row
        // start. The worst field sets the figure, so it holds for every row, except in runs with idle
        // inputs, a paced prev stream or random output stalls. A swept stall only stops beats from
        // starting, so its stalled cycles are taken off the row time.
        if (out_index % 64 == 0) begin
          row_start_cycle <= cycle;
          row_stalled <= 0;
          if (row_timed(out_index)) begin
            if (cycle - row_start_cycle - longint'(row_stalled) > longint'(ROW_CYCLES))
              note_error($sformatf("out_ row before beat %0d took %0d cycles with %0d stalled, first beat to first beat, more than %0d",
                                   out_index, cycle - row_start_cycle, row_stalled, ROW_CYCLES));
            if (int'(cycle - row_start_cycle) - row_stalled > row_period_max)
              row_period_max <= int'(cycle - row_start_cycle) - row_stalled;
          end
        end

        if (out_tuser) begin
          tuser_count <= tuser_count + 1;
          tuser_previous <= tuser_last;
          tuser_last <= cycle;
          tuser_frame <= frame_of(out_index);
        end
        if (out_frames_done < frame_total && out_index + 1 == out_frame_base[out_frames_done + 1]) begin
          out_frames_done <= out_frames_done + 1;
          $display("out frame %0d complete at cycle %0d", out_frames_done, cycle);
        end
        out_index <= out_index + 1;
      end
      out_stalled <= out_tvalid && !out_tready && !clk_settling;
      if (out_tvalid && !out_tready) begin
        stalled_cycles <= stalled_cycles + 1;
        row_stalled <= row_stalled + 1;
      end
      out_held <= {out_tuser, out_tlast, out_tdata};
      sink_random <= shuffle(sink_random);

      // Stalls come in bursts of up to 48 cycles, long enough to fill the output buffer
      if (stall_left > 0)
        stall_left <= stall_left - 1;
      else if (int'(sink_random % 100) < stall_percent)
        stall_left <= 1 + int'(sink_random[31:16] % 48);

      // Swept stalls
      // Row r stalls for 7 + r mod 2 cycles from its beat 48 + (r / 2) mod 16. Some of these hold the
      // last beat of a row until the next row's first pixels reach the warp queue, so that they enter it
      // while that beat launches.
      if (stall_sweep && out_tvalid && out_tready && !clk_quiet
          && out_index % 64 == SWEEP_BEAT + (out_index / 128) % 16)
        stall_left <= SWEEP_CYCLES + (out_index / 64) % 2;
    end
    out_tready <= stall_left == 0;
  end

  // AXI4-LITE PORT CHECKS
  always @(posedge axil_clk) begin
    axil_rst_samples <= {axil_rst_samples[2:0], axil_rst_n};
    if (axil_quiet && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
      note_error($sformatf("axil_clk domain in reset but awready %b wready %b arready %b bvalid %b rvalid %b",
                           csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
    if (checking) begin
      if (!axil_settling && csr_bvalid && !expect_b)
        note_error("csr_bvalid without an outstanding write");
      if (!axil_settling && csr_rvalid && !expect_r)
        note_error("csr_rvalid without an outstanding read");
    end
  end

  // INPUT RATE
  // The first paired frame of a session finds the ref and prev rings empty. Nothing reads the ref
  // SRAMs before tracking starts, which needs ref rows up to 23, and nothing reads the prev SRAMs
  // before the frame's output starts. So ref_ takes its first 24 rows and prev_ its first 32 at one
  // beat a cycle, from the beat after the first.
  function automatic int rate_beats(input int ring_rows);
    int rows;
    rows = side_frames > 0 ? frame_rows[side_frame_owner[0]] : 0;
    return 64 * (rows < ring_rows ? rows : ring_rows);
  endfunction

  always @(posedge clk) begin
    if (checking && !sink_restart && !clk_settling && idle_percent == 0 && gap_cycles == 0 && !ref_lagging
        && !prev_paced) begin
      if (ref_tvalid && !ref_tready && ref_position > ref_frame_base[0]
          && ref_position < ref_frame_base[0] + rate_beats(24))
        note_error($sformatf("ref_ held beat %0d of its first frame", ref_position - ref_frame_base[0]));
      if (prev_tvalid && !prev_tready && prev_position > prev_frame_base[0]
          && prev_position < prev_frame_base[0] + rate_beats(32))
        note_error($sformatf("prev_ held beat %0d of its first frame", prev_position - prev_frame_base[0]));
    end
  end

  // PREV SLOT RULE
  // Prev row g may be written once the output has reached row g - 32 + 9, counted from the session's
  // first paired frame. The design frees the slot a row later, because the row before is still in the
  // warp, so a held beat is an error only once the output has begun row g - 32 + 12. The prev source
  // runs ahead of the output in these runs, so this checks that the output frees prev rows in time.
  localparam int PREV_SLOT_ROWS = 12;

  function automatic int side_frame_of(input int position);
    int side;
    side = 0;
    while (side + 1 < side_frames && prev_frame_base[side + 1] <= position)
      side++;
    return side;
  endfunction

  always @(posedge clk) begin
    int frame;
    int out_row;
    int held_row;
    if (checking && !sink_restart && !clk_settling && idle_percent == 0 && gap_cycles == 0 && !ref_lagging
        && !prev_paced && expected_status == 0 && out_index < out_count && side_frames > 0
        && prev_tvalid && !prev_tready && prev_position >= prev_frame_base[0]
        && prev_position < prev_frame_base[side_frames]) begin
      frame = frame_of(out_index);
      held_row = (prev_position - prev_frame_base[0]) / 64;
      out_row = (prev_frame_base[side_before[frame]] - prev_frame_base[0]) / 64
                + (out_index - out_frame_base[frame]) / 64;
      if (!frame_is_start[frame] && cur_position > cur_frame_base[side_frame_owner[side_frame_of(prev_position)]]
          && out_row >= held_row - 32 + PREV_SLOT_ROWS)
        note_error($sformatf("prev_ held row %0d of the session with the output at its row %0d", held_row, out_row));
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (!finished && cycle >= watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d: out beats %0d of %0d, frames %0d of %0d, cur %0d of %0d, ref %0d of %0d, prev %0d of %0d",
               cycle, out_index, out_count, out_frames_done, frame_total, cur_position, cur_count,
               ref_position, ref_count, prev_position, prev_count);
      stop_failed();
    end
  end

  // AXI4-LITE MASTER
  task automatic csr_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, output longint done_edge);
    longint aw_edge;
    longint w_edge;
    fork
      begin
        repeat (aw_delay) @(posedge axil_clk);
        #(DRIVE_NS);
        csr_awaddr = address;
        csr_awvalid = 1'b1;
        do @(posedge axil_clk); while (!csr_awready);
        aw_edge = axil_cycle;
        #(DRIVE_NS);
        csr_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) @(posedge axil_clk);
        #(DRIVE_NS);
        csr_wdata = data;
        csr_wstrb = strobe;
        csr_wvalid = 1'b1;
        do @(posedge axil_clk); while (!csr_wready);
        w_edge = axil_cycle;
        #(DRIVE_NS);
        csr_wvalid = 1'b0;
      end
    join
    done_edge = aw_edge > w_edge ? aw_edge : w_edge;
    expect_b = 1'b1;
    csr_bready = 1'b1;
    do @(posedge axil_clk); while (!csr_bvalid);
    if (csr_bresp != 2'b00)
      note_error($sformatf("BRESP %0d for a write to %02h", csr_bresp, address));
    #(DRIVE_NS);
    csr_bready = 1'b0;
    expect_b = 1'b0;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    longint done_edge;
    csr_write_timed(address, data, 4'hF, 0, 0, done_edge);
  endtask

  task automatic csr_read_timed(input logic [7:0] address, output logic [31:0] data, output longint ar_edge);
    #(DRIVE_NS);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    do @(posedge axil_clk); while (!csr_arready);
    ar_edge = axil_cycle;
    #(DRIVE_NS);
    csr_arvalid = 1'b0;
    expect_r = 1'b1;
    do @(posedge axil_clk); while (!csr_rvalid);
    data = csr_rdata;
    if (csr_rresp != 2'b00)
      note_error($sformatf("RRESP %0d for a read of %02h", csr_rresp, address));
    #(DRIVE_NS);
    csr_rready = 1'b0;
    expect_r = 1'b0;
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    longint ar_edge;
    csr_read_timed(address, data, ar_edge);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      note_error($sformatf("%s: read %02h gave %08h, expected %08h", label, address, data, expected));
  endtask

  // Leaves the read data waiting (rready low), so that a reset finds the read in progress.
  task automatic csr_read_address_only(input logic [7:0] address);
    #(DRIVE_NS);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do @(posedge axil_clk); while (!csr_arready);
    #(DRIVE_NS);
    csr_arvalid = 1'b0;
    expect_r = 1'b1;
  endtask

  // Leaves the write data unsent, so that a reset finds the write in progress.
  task automatic csr_write_address_only(input logic [7:0] address);
    #(DRIVE_NS);
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    do @(posedge axil_clk); while (!csr_awready);
    #(DRIVE_NS);
    csr_awvalid = 1'b0;
  endtask

  function automatic logic [31:0] table_word(input int word);
    return {table_now[4 * word + 3], table_now[4 * word + 2], table_now[4 * word + 1], table_now[4 * word]};
  endfunction

  task automatic check_table(input string label);
    for (int word = 0; word < 16; word++)
      csr_expect(ADDR_TABLE + 8'(4 * word), table_word(word), label);
  endtask

  task automatic check_registers(input string label);
    logic [31:0] data;
    int done_before;
    csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, label);
    csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), label);
    csr_read(ADDR_STATUS, data);
    if ((data & ~32'(expected_status)) != 0)
      note_error($sformatf("%s: STATUS %08h has bits outside the expected %02h", label, data, expected_status));
    done_before = out_frames_done;
    csr_read(ADDR_FRAME_COUNT, data);
    if (data > 32'(out_frames_done) || data + 1 < 32'(done_before))
      note_error($sformatf("%s: FRAME_COUNT %0d with %0d frames received", label, data, out_frames_done));
    csr_expect(ADDR_CONFIG, 32'(LANES), label);
    check_table(label);
  endtask

  // CASE LOADING
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    int rows;
    int field_base;
    int cur_first;
    int ref_first;
    int prev_first;

    case_name = name;
    prev_paced = name == "prevlag";
    directory = {"tests/cases/", name, "/"};
    foreach (out_beats[i])
      out_beats[i] = 36'h8_0000_0000;
    foreach (field_words[i])
      field_words[i] = 16'h8000;
    foreach (table_entries[i])
      table_entries[i] = 9'h100;
    foreach (frame_words[i])
      frame_words[i] = 12'h800;
    foreach (count_words[i])
      count_words[i] = 33'h1_0000_0000;
    status_words[0] = 9'h100;
    foreach (entry_used[i])
      entry_used[i] = 1'b0;

    if (!file_exists({directory, "out.hex"}) || !file_exists({directory, "cur.hex"}) ||
        !file_exists({directory, "ref.hex"}) || !file_exists({directory, "prev.hex"}) ||
        !file_exists({directory, "table.hex"}) || !file_exists({directory, "frames.hex"}) ||
        !file_exists({directory, "counts.hex"}) || !file_exists({directory, "status.hex"})) begin
      $display("ERROR case %s: a file of the case is missing in %s", name, directory);
      stop_failed();
    end

    u_cur_source.load({directory, "cur.hex"});
    u_ref_source.load({directory, "ref.hex"});
    u_prev_source.load({directory, "prev.hex"});
    $readmemh({directory, "out.hex"}, out_beats);
    $readmemh({directory, "table.hex"}, table_entries);
    $readmemh({directory, "frames.hex"}, frame_words);
    $readmemh({directory, "counts.hex"}, count_words);
    $readmemh({directory, "status.hex"}, status_words);
    if (file_exists({directory, "field.hex"}))
      $readmemh({directory, "field.hex"}, field_words);

    out_count = 0;
    while (out_count < DEPTH && !out_beats[out_count][35])
      out_count++;
    frame_total = 0;
    while (frame_total < MAX_FRAMES && !frame_words[frame_total][11])
      frame_total++;
    field_total = 0;
    while (field_total < DEPTH && !field_words[field_total][15])
      field_total++;
    for (int i = 0; i < 64; i++)
      if (table_entries[i][8])
        note_error($sformatf("table.hex of %s has no entry %0d", name, i));
    for (int i = 0; i < 5; i++)
      if (count_words[i][32])
        note_error($sformatf("counts.hex of %s has fewer than 5 lines", name));
    if (status_words[0][8])
      note_error($sformatf("status.hex of %s is empty", name));
    expected_status = status_words[0][5:0];

    // Each input skips beats up to its first tuser and then counts whole frames
    cur_first = 0;
    while (cur_first < cur_count && !u_cur_source.beats[cur_first][33])
      cur_first++;
    ref_first = 0;
    while (ref_first < ref_count && !u_ref_source.beats[ref_first][33])
      ref_first++;
    prev_first = 0;
    while (prev_first < prev_count && !u_prev_source.beats[prev_first][33])
      prev_first++;

    // Frames, their beats and the ref and prev frames that pair with them
    cur_frame_base[0] = cur_first;
    out_frame_base[0] = 0;
    ref_frame_base[0] = ref_first;
    prev_frame_base[0] = prev_first;
    side_frames = 0;
    session_cycles = 100000;
    for (int frame = 0; frame < frame_total; frame++) begin
      side_before[frame] = side_frames;
      frame_value[frame] = frame_words[frame][8:0];
      frame_ctrl[frame] = frame_words[frame][10:9];
      rows = effective_rows(frame_value[frame]);
      frame_rows[frame] = rows;
      frame_is_start[frame] = frame == 0 || rows != frame_rows[frame - 1];
      cur_frame_base[frame + 1] = cur_frame_base[frame] + rows * 64;
      out_frame_base[frame + 1] = out_frame_base[frame] + rows * 64;
      if (!frame_is_start[frame]) begin
        side_frame_owner[side_frames] = frame;
        ref_frame_base[side_frames + 1] = ref_frame_base[side_frames] + rows * 64;
        prev_frame_base[side_frames + 1] = prev_frame_base[side_frames] + rows * 64;
        side_frames++;
      end

      // The cycle limit allows twice the tracking budget of every frame
      session_cycles += frame_is_start[frame] || !frame_ctrl[frame][0] ? rows * 256 : rows * 9000;
    end
    if (idle_percent > 0 || stall_percent > 0)
      session_cycles *= 2;
    session_cycles += longint'(gap_cycles) * frame_total;
    void'($value$plusargs("watchdog=%d", session_cycles));
    watchdog_cycles = cycle + session_cycles;

    // Streams of the reflag DMA, released by release_lagging_streams
    ref_lagging = name == "reflag";
    ref_held = ref_lagging;
    cur_hold_at = ref_lagging ? cur_frame_base[LAG_FRAME] - 1 : DEPTH;
    if (ref_lagging && (frame_total <= LAG_FRAME || side_before[LAG_FRAME] != 3))
      note_error($sformatf("case %s does not leave ref four frames behind at frame %0d", name, LAG_FRAME));

    if (frame_total == 0)
      note_error($sformatf("frames.hex of %s holds no frame", name));
    if (out_count != out_frame_base[frame_total])
      note_error($sformatf("out.hex of %s holds %0d beats, frames.hex implies %0d", name, out_count,
                           out_frame_base[frame_total]));
    if (count_words[0][31:0] != 32'(cur_count) || count_words[1][31:0] != 32'(ref_count) ||
        count_words[2][31:0] != 32'(prev_count) || count_words[3][31:0] != 32'(out_count) ||
        count_words[4][31:0] != 32'(frame_total))
      note_error($sformatf("counts.hex of %s (%0d %0d %0d %0d %0d) disagrees with its files (%0d %0d %0d %0d %0d)",
                           name, count_words[0][31:0], count_words[1][31:0], count_words[2][31:0],
                           count_words[3][31:0], count_words[4][31:0],
                           cur_count, ref_count, prev_count, out_count, frame_total));

    // Table entries that a blended frame reads
    if (field_total == out_frame_base[frame_total] / 64) begin
      field_base = 0;
      for (int frame = 0; frame < frame_total; frame++) begin
        if (!frame_is_start[frame] && frame_ctrl[frame][1]) begin
          for (int beat = 0; beat < frame_rows[frame] * 64; beat++) begin
            int block;
            logic [2:0] score_class;
            logic [31:0] data;
            block = (beat / 1024) * 16 + (beat % 64) / 4;
            score_class = field_words[field_base + block][12:10];
            data = u_cur_source.beats[cur_frame_base[frame] + beat][31:0];
            for (int pixel = 0; pixel < 4; pixel++)
              entry_used[8 * score_class + data[8 * pixel + 5 +: 3]] = 1'b1;
          end
        end
        field_base += frame_rows[frame];
      end
    end else if (test_name == "csr") begin
      note_error($sformatf("field.hex of %s holds %0d blocks, frames.hex implies %0d", name, field_total,
                           out_frame_base[frame_total] / 64));
    end
    $display("case %s: %0d frames, %0d out beats, cycle limit %0d", name, frame_total, out_count, watchdog_cycles);
  endtask

  task automatic write_table(input logic every_word);
    logic [31:0] word_value;
    for (int word = 0; word < 16; word++) begin
      word_value = {table_entries[4 * word + 3][7:0], table_entries[4 * word + 2][7:0],
                    table_entries[4 * word + 1][7:0], table_entries[4 * word][7:0]};
      if (every_word || word_value != table_word(word)) begin
        csr_write(ADDR_TABLE + 8'(4 * word), word_value);
        for (int lane = 0; lane < 4; lane++)
          table_now[4 * word + lane] = word_value[8 * lane +: 8];
      end
    end
  endtask

  function automatic int side_limit_for(input int released, input logic is_ref);
    int frame;
    if (gap_cycles == 0)
      return DEPTH;
    frame = 0;
    while (frame < side_frames && side_frame_owner[frame] < released)
      frame++;
    if (frame >= side_frames)
      return DEPTH;
    return is_ref ? ref_frame_base[frame] : prev_frame_base[frame];
  endfunction

  // FRAME SEQUENCE
  task automatic release_frames(input int count);
    #(DRIVE_NS);
    released_frames = count;
    ref_limit = side_limit_for(count, 1'b1);
    prev_limit = side_limit_for(count, 1'b0);
  endtask
  task automatic apply_settings(input int frame);
    int rows;
    rows = effective_rows(frame_value[frame]);
    if (rows != shadow_rows || frame_ctrl[frame] != shadow_ctrl) begin
      wait (cur_position >= cur_frame_base[frame] || abort);
      if (abort)
        return;
      if (rows != shadow_rows) begin
        csr_write(ADDR_FRAME_ROWS, 32'(frame_value[frame]));
        shadow_rows = rows;
      end
      if (frame_ctrl[frame] != shadow_ctrl) begin
        csr_write(ADDR_CTRL, 32'(frame_ctrl[frame]));
        shadow_ctrl = frame_ctrl[frame];
      end
    end
    release_frames(frame + 1);
  endtask

  task automatic hold_gap(input int frame);
    wait (out_frames_done >= frame || abort);
    if (abort)
      return;
    repeat (gap_cycles) @(posedge clk);
    if (out_index != out_frame_base[frame])
      note_error($sformatf("%0d output beats appeared during the gap before frame %0d", out_index - out_frame_base[frame], frame));
  endtask

  task automatic run_hook(input int frame);
    if (test_name == "csr")
      csr_checks(frame);
    else if (test_name == "reset_axil")
      axil_reset_checks(frame);
  endtask

  task automatic run_frames(input int first);
    for (int frame = first; frame < frame_total; frame++) begin
      if (frame > 0) begin
        wait (cur_position > cur_frame_base[frame - 1] || abort);
        if (abort)
          return;
      end
      if (gap_cycles > 0 && frame > 0)
        hold_gap(frame);
      if (abort)
        return;
      if (frame == hook_frame + 1)
        run_hook(hook_frame);
      apply_settings(frame);
      if (abort)
        return;
    end
    if (hook_frame == frame_total - 1) begin
      wait (cur_position > cur_frame_base[hook_frame] || abort);
      if (!abort)
        run_hook(hook_frame);
    end
  endtask

  // CSR RUN
  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                              input string label);
    csr_write(address, data);
    csr_expect(address, expected, label);
  endtask

  task automatic collide(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int aw_delay, input int w_delay, input int ar_delay,
                         input logic [31:0] old_value, input logic [31:0] new_value, input string label);
    longint write_edge;
    longint read_edge;
    logic [31:0] data_read;
    fork
      csr_write_timed(address, data, strobe, aw_delay, w_delay, write_edge);
      begin
        repeat (ar_delay) @(posedge axil_clk);
        csr_read_timed(address, data_read, read_edge);
      end
    join
    if (read_edge <= write_edge && data_read !== old_value)
      note_error($sformatf("%s: read at edge %0d, write at %0d, got %08h, expected the old %08h",
                           label, read_edge, write_edge, data_read, old_value));
    if (read_edge > write_edge && data_read !== new_value)
      note_error($sformatf("%s: read at edge %0d, write at %0d, got %08h, expected the new %08h",
                           label, read_edge, write_edge, data_read, new_value));
    $display("%s: read at edge %0d, write complete at %0d", label, read_edge, write_edge);
    csr_expect(address, new_value, label);
  endtask

  task automatic csr_checks(input int frame);
    logic [7:0] unmapped [8] = '{8'h14, 8'h18, 8'h20, 8'h3C, 8'h80, 8'h84, 8'hC0, 8'hFC};
    logic [31:0] random_state;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [3:0] strobe;
    longint write_edge;
    int next;
    int collision_word;

    $display("csr checks during frame %0d from cycle %0d", frame, cycle);
    random_state = seed ^ 32'h9b05_688c | 32'h1;
    next = frame + 1 < frame_total ? frame + 1 : frame;
    check_registers("register sweep");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], i % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    check_registers("after unmapped writes");

    // Read-only registers ignore writes
    csr_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    csr_write(ADDR_CONFIG, 32'h0);
    csr_write(ADDR_STATUS, 32'h0);
    check_registers("after writes to read-only registers");

    // FRAME_ROWS and CTRL written during a frame
    write_expect(ADDR_FRAME_ROWS, 32'h0, 32'd16, "FRAME_ROWS of 0");
    write_expect(ADDR_FRAME_ROWS, 32'h1FF, 32'd384, "FRAME_ROWS of 511");
    write_expect(ADDR_FRAME_ROWS, 32'h25, 32'h20, "FRAME_ROWS of 37");
    write_expect(ADDR_FRAME_ROWS, 32'h190, 32'd384, "FRAME_ROWS of 400");
    write_expect(ADDR_FRAME_ROWS, 32'h17F, 32'h170, "FRAME_ROWS of 383");
    write_expect(ADDR_FRAME_ROWS, 32'hFFFF_FE30, 32'h30, "FRAME_ROWS with high bits");
    shadow_rows = 48;
    write_expect(ADDR_CTRL, 32'h0, 32'h0, "CTRL of 0");
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL of all ones");
    write_expect(ADDR_CTRL, 32'h2, 32'h2, "CTRL of 2");
    shadow_ctrl = 2'b10;

    // Collisions on one address
    collide(ADDR_FRAME_ROWS, 32'h40, 4'hF, 0, 0, 0, 32'd48, 32'd64, "FRAME_ROWS write and read together");
    collide(ADDR_FRAME_ROWS, 32'h50, 4'hF, 0, 3, 0, 32'd64, 32'd80, "FRAME_ROWS AW before W");
    collide(ADDR_CTRL, 32'h1, 4'hF, 3, 0, 0, 32'h2, 32'h1, "CTRL W before AW");
    collide(ADDR_CTRL, 32'h3, 4'hF, 2, 0, 1, 32'h1, 32'h3, "CTRL read between W and AW");
    collide(ADDR_FRAME_ROWS, 32'h60, 4'hF, 0, 0, 2, 32'd80, 32'd96, "FRAME_ROWS read after write");
    shadow_rows = 96;
    shadow_ctrl = 2'b11;

    // Table entries that no frame of the case reads
    collision_word = -1;
    for (int word = 0; word < 16; word++) begin
      strobe = '0;
      for (int lane = 0; lane < 4; lane++)
        strobe[lane] = !entry_used[4 * word + lane];
      if (strobe != 0) begin
        random_state = shuffle(random_state);
        old_word = table_word(word);
        new_word = old_word;
        for (int lane = 0; lane < 4; lane++)
          if (strobe[lane]) begin
            new_word[8 * lane +: 8] = random_state[8 * lane +: 8];
            table_now[4 * word + lane] = random_state[8 * lane +: 8];
          end
        if (collision_word < 0) begin
          collision_word = word;
          collide(ADDR_TABLE + 8'(4 * word), random_state, strobe, 0, 0, 0, old_word, new_word,
                  "TABLE write and read together");
        end else begin
          csr_write_timed(ADDR_TABLE + 8'(4 * word), random_state, strobe, word % 3, (word + 1) % 3, write_edge);
          csr_expect(ADDR_TABLE + 8'(4 * word), new_word, "TABLE byte strobes");
        end
      end
    end
    if (collision_word < 0)
      $display("note: every table entry is read by the case, so no table entry was changed");
    check_registers("after collisions");

    // The next frame's settings, written while this frame runs
    csr_write(ADDR_FRAME_ROWS, 32'(frame_value[next]));
    shadow_rows = effective_rows(frame_value[next]);
    csr_write(ADDR_CTRL, 32'(frame_ctrl[next]));
    shadow_ctrl = frame_ctrl[next];
    check_registers("next frame's settings");
    $display("csr checks done at cycle %0d", cycle);
  endtask

  // RESET RUNS
  task automatic axil_reset_checks(input int frame);
    wait (cur_position >= cur_frame_base[frame] + frame_rows[frame] * 16);
    @(posedge axil_clk);
    $display("axil_rst_n asserted during frame %0d at cycle %0d (cur beat %0d)", frame, cycle,
             cur_position - cur_frame_base[frame]);

    // Transactions in progress at the reset
    csr_read_address_only(ADDR_STATUS);
    csr_write_address_only(ADDR_TABLE);
    axil_rst_n = 1'b0;
    expect_r = 1'b0;
    expect_b = 1'b0;
    repeat (3) @(posedge axil_clk);

    // Accesses presented during the reset, taken in the first cycle after it
    fork
      csr_write(ADDR_CTRL, 32'h0);
      csr_expect(ADDR_FRAME_ROWS, 32'd384, "FRAME_ROWS after axil_rst_n");
      begin
        repeat (6) @(posedge axil_clk);
        #(DRIVE_NS);
        axil_rst_n = 1'b1;
      end
    join
    shadow_ctrl = 2'b00;
    shadow_rows = 384;
    check_registers("after axil_rst_n");

    // A second reset with a read in the first cycle after it
    @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b0;
    repeat (5) @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b1;
    repeat (2) @(posedge axil_clk);
    csr_expect(ADDR_CTRL, 32'h3, "CTRL after axil_rst_n");
    shadow_ctrl = 2'b11;
    check_registers("after the second axil_rst_n");
    $display("axil_rst_n checks done at cycle %0d", cycle);
  endtask

  // Asserts rst_n, starts a fresh session of the named case while the clk domain is in reset, and
  // presents its first beats and a CSR read in the first cycle after the reset ends. With bypass the
  // reset is applied with test_mode high, which passes the pin straight to the domain's reset.
  task automatic clk_reset(input string name, input logic bypass, input logic cut);
    @(posedge axil_clk);
    #(DRIVE_NS);
    $display("rst_n asserted at cycle %0d with test_mode %b, out beat %0d and ref beat %0d of %s", cycle,
             bypass, out_index, ref_position, case_name);
    rst_n = 1'b0;
    test_mode = bypass;
    repeat (3) @(posedge axil_clk);

    #(DRIVE_NS);
    abort_armed = 1'b0;
    source_restart = 1'b1;
    sink_restart = 1'b1;
    load_case(name);
    if (cut)
      cut_session();
    release_frames(0);
    @(posedge axil_clk);
    #(DRIVE_NS);
    source_restart = 1'b0;
    sink_restart = 1'b0;
    csr_expect(ADDR_STATUS, 32'h0, "STATUS during rst_n");
    csr_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT during rst_n");
    csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, "CTRL kept through rst_n");
    csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), "FRAME_ROWS kept through rst_n");
    check_table("TABLE kept through rst_n");
    write_table(1'b0);
    apply_settings(0);
    repeat (4) @(posedge axil_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    @(posedge axil_clk);
    fork
      csr_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT in the first cycle after rst_n");
      run_frames(1);
      release_lagging_streams();
      begin
        repeat (8) @(posedge clk);
        #(DRIVE_NS);
        test_mode = 1'b0;
      end
    join
  endtask

  // Arms rst_n for the ref beat CUT_BEAT of the session's last ref frame, which is mid-frame and, with
  // three frames, after the first tracked frame has begun its output.
  task automatic cut_session();
    if (side_frames == 0)
      note_error($sformatf("case %s has no ref frame to cut", case_name));
    abort_at = ref_frame_base[side_frames - 1] + CUT_BEAT;
    abort_armed = 1'b1;
  endtask

  // LAGGING REF STREAM
  // The reflag DMA holds ref back until four frames wait for it, which tracking off allows. The cur
  // source also pauses before the last beat of the fourth, so that the beat after it, the first of
  // the next frame, is offered in the cycle after that beat while the four frames still wait.
  task automatic release_lagging_streams();
    if (!ref_lagging)
      return;
    wait (out_frames_done >= LAG_FRAME - 2 && cur_position >= cur_hold_at);
    repeat (64) @(posedge clk);
    #(DRIVE_NS);
    if (ref_position != 0)
      note_error($sformatf("reflag: %0d ref beats taken while ref was held", ref_position));
    cur_hold_at = DEPTH;
    wait (cur_position > cur_frame_base[LAG_FRAME] - 1);
    repeat (256) @(posedge clk);
    #(DRIVE_NS);
    ref_held = 1'b0;
    $display("reflag: ref released at cycle %0d with cur at beat %0d of frame %0d", cycle,
             cur_position - cur_frame_base[LAG_FRAME], LAG_FRAME);
  endtask

  // END OF A SESSION
  task automatic finish_session();
    int waited;
    logic [5:0] remaining;
    longint period;
    int blocks;
    int block_cycles;

    wait (out_index >= out_count);
    waited = 0;
    while ((cur_position < cur_count || ref_position < ref_count || prev_position < prev_count) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (cur_position < cur_count || ref_position < ref_count || prev_position < prev_count)
      note_error($sformatf("inputs not taken: cur %0d of %0d, ref %0d of %0d, prev %0d of %0d",
                           cur_position, cur_count, ref_position, ref_count, prev_position, prev_count));
    repeat (64) @(posedge clk);
    @(posedge axil_clk);

    csr_expect(ADDR_FRAME_COUNT, 32'(frame_total % 65536), "FRAME_COUNT at the end");
    csr_expect(ADDR_STATUS, 32'(expected_status), "STATUS at the end");
    remaining = expected_status;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (remaining[bit_index]) begin
        csr_write(ADDR_STATUS, 32'h1 << bit_index);
        remaining[bit_index] = 1'b0;
        repeat (4) @(posedge axil_clk);
        csr_expect(ADDR_STATUS, 32'(remaining), "STATUS after a one-bit W1C");
      end
    end
    csr_write(ADDR_STATUS, 32'h3F);
    repeat (4) @(posedge axil_clk);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after W1C");

    if (print_figure) begin
      if (tuser_count < 2) begin
        note_error("block_cycles needs two output frames");
      end else begin
        period = tuser_last - tuser_previous;
        blocks = frame_rows[tuser_frame];
        block_cycles = int'((period + longint'(blocks) - 1) / longint'(blocks));
        $display("output frame period %0d cycles over %0d blocks", period, blocks);
        $display("FIGURE block_cycles %0d", block_cycles);

        // Throughput at the largest frame, 384 blocks at 384 rows
        $display("throughput: %0d cycles a block, %0d cycles a 384-row frame, %0.1f frames/s at %0.1f MHz",
                 block_cycles, 384 * block_cycles, 1.0e9 / (period_ns * 384.0 * real'(block_cycles)),
                 1.0e3 / period_ns);
        if (block_cycles > BLOCK_LIMIT)
          note_error($sformatf("%0d cycles a block, more than %0d", block_cycles, BLOCK_LIMIT));
      end
    end
    $display("case %s done at cycle %0d: %0d out beats, %0d frames, %0d stalled cycles, longest row period %0d cycles, %0d mismatches, %0d errors",
             case_name, cycle, out_index, out_frames_done, stalled_cycles, row_period_max, mismatches, errors);
  endtask

  // SCENARIO
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    cycle = 0;
    axil_cycle = 0;
    errors = 0;
    mismatches = 0;
    checking = 1'b0;
    finished = 1'b0;
    source_restart = 1'b1;
    sink_restart = 1'b1;
    released_frames = 0;
    ref_limit = DEPTH;
    prev_limit = DEPTH;
    cur_hold_at = DEPTH;
    ref_held = 1'b0;
    ref_lagging = 1'b0;
    abort_armed = 1'b0;
    abort_at = 0;
    expect_b = 1'b0;
    expect_r = 1'b0;
    shadow_ctrl = 2'b11;
    shadow_rows = 384;
    out_index = 0;
    out_frames_done = 0;
    tuser_count = 0;
    tuser_last = 0;
    tuser_previous = 0;
    tuser_frame = 0;
    out_stalled = 1'b0;
    out_held = '0;
    sink_random = 32'h1;
    watchdog_cycles = 1000000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    idle_percent = 0;
    stall_percent = 0;
    stall_sweep = 1'b0;
    sweep_session = -1;
    gap_cycles = 0;
    print_figure = 1'b0;
    hook_frame = -1;
    case (test_name)
      "workload", "worstfield": begin
        session_cases = '{test_name};
        print_figure = 1'b1;
      end
      "stalls": begin
        session_cases = '{"workload", "prevlag", "workload"};
        idle_percent = 25;
        stall_percent = 10;
        sweep_session = 2;
      end
      "reset_clk": session_cases = '{"reset_b", "reset_c", "reset_b"};
      "reset_axil": session_cases = '{"reset_a"};
      "csr": session_cases = '{"reset_a", "count"};
      "heights": session_cases = '{test_name};
      "enables": session_cases = '{"enables", "reflag"};
      "malformed": session_cases = '{"malformed", "markers_a", "markers_b"};
      "single_gap": begin
        session_cases = '{"single", "gap"};
        gap_cycles = 3000;
      end
      "still_dyclamp": session_cases = '{"still", "dyclamp"};
      "negcorr_flat": session_cases = '{"negcorr", "faint"};
      default: begin
        $display("ERROR unknown run %s", test_name);
        stop_failed();
      end
    endcase
    if ($value$plusargs("case=%s", case_name))
      session_cases = '{case_name};
    void'($value$plusargs("idle_percent=%d", idle_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    $display("run %s: seed %0d, clk period %0.3f ns, %0d sessions", test_name, seed, period_ns, session_cases.size());

    load_case(session_cases[0]);
    if (test_name == "csr" || test_name == "reset_axil")
      hook_frame = frame_total > 1 ? 1 : 0;
    if (errors != 0)
      stop_failed();

    // Reset both domains, then load the table
    repeat (8) @(posedge axil_clk);
    #(DRIVE_NS);
    checking = 1'b1;
    source_restart = 1'b0;
    sink_restart = 1'b0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (3) @(posedge axil_clk);
    write_table(1'b1);

    // rst_n mid-frame of the ref input, once through the synchronizer and once bypassed in test mode
    if (test_name == "reset_clk") begin
      cut_session();
      run_frames(0);
      wait (abort);
      clk_reset(session_cases[1], 1'b0, 1'b1);
      wait (abort);
      clk_reset(session_cases[2], 1'b1, 1'b0);
      finish_session();
    end else begin
      fork
        run_frames(0);
        release_lagging_streams();
      join
      finish_session();
      hook_frame = -1;
      for (int index = 1; index < session_cases.size(); index++) begin
        if (index == sweep_session) begin
          idle_percent = 0;
          stall_percent = 0;
          stall_sweep = 1'b1;
        end
        clk_reset(session_cases[index], 1'b0, 1'b0);
        finish_session();
      end
    end

    $display("run %s: %0d mismatches, %0d errors, %0d cycles", test_name, mismatches, errors, cycle);
    if (errors != 0 || mismatches != 0)
      stop_failed();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
