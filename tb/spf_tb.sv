`timescale 1ns/1ps

module spf_tb;

  localparam int  DEPTH = 1 << 17;        // beats per stream
  localparam int  MAX_FRAMES = 256;
  localparam int  LANES = 13;
  localparam real DRIVE_NS = 0.2;         // bench pins change this long after the edge
  localparam int  REPORT_LIMIT = 8;
  localparam int  ROW_CYCLES = 267;       // output row of the worst field, row start included
  localparam int  CUT_BEAT = 26 * 64 + 17; // ref beat of the last ref frame at which reset_clk cuts a session
  localparam int  CUT_HOLD_CYCLES = 16000;  // reset_clk cuts its second session this long into a held frame end
  localparam int  LAG_FRAME = 5;          // reflag: first cur frame offered while ref lags
  localparam int  BLOCK_LIMIT = 4500;     // cycles a block, the specification's throughput
  localparam int  SWEEP_BEAT = 48;        // first beat of a row at which a swept stall starts
  localparam int  SWEEP_CYCLES = 7;       // shortest swept stall
  localparam int  END_STALL_BEAT = 54;    // first beat of a row after which a row-end stall starts
  localparam int  END_STALL_CYCLES = 96;  // row-end stall, longer than a prev_ row at one beat a cycle
  localparam int  BLEND_LEAD = 6;         // edges from pixel 0's table read to its beat's transfer
  localparam int  SLOT_CYCLES = 16;       // a beat whose slot is free is taken within this
  localparam int  HOLD_LIMIT = 72000;     // one block-row step, 16 x 4,500 cycles
  localparam int  WRITES_MAX = 64;        // table writes a session can record
  localparam int  HISTORY_MAX = 512;      // frame ends and resets a run can record
  localparam int  HELD_READ_CYCLES = 8192; // between status reads while the output is held
  localparam int  LONG_HOLD_FRAME = 1;    // heights: frame whose last beat is held while the next is tracked

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_MOTION = 8'h14;
  localparam logic [7:0] ADDR_TABLE = 8'h40;
  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [31:0] CONFIG_WORD = {16'd0, REVISION, 3'd0, 5'(LANES)};

  // RUN SETTINGS
  string  test_name;
  string  case_name;
  int     seed;
  real    period_ns;
  int     idle_percent;
  int     stall_percent;
  logic   stall_sweep;                  // one out_ stall a row, walked over the row end
  logic   end_stalls;                   // one long out_ stall a row, next to the row end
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
  logic [32:0] motion_words [MAX_FRAMES];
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
  logic [35:0] out_beats_b [DEPTH];       // output under the second table
  logic [8:0]  table_b_entries [64];
  logic        table_session;             // the case has a second table, written during blending
  int          field_frame_base [MAX_FRAMES];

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
  logic        one_engine;                // ref_ sent only as far as prev_ allows
  int          ref_engine_limit;
  int          hook_frame;
  logic        abort_armed;
  int          abort_at;                  // ref beat at which rst_n is asserted
  logic        abort;
  logic        cut_in_hold;               // the session is cut while the probe holds a frame end
  logic        cut_request;
  logic [1:0]  shadow_ctrl;
  int          shadow_rows;
  logic [7:0]  table_now [64];
  logic        expect_b;
  logic        expect_r;

  // TABLE WRITE STATE
  logic        entry_version [64];        // 1 while an entry holds its table_b value
  logic        entry_version_before [64];
  longint      entry_changed_at [64];     // edge of the write that last changed the entry
  int          entry_write [64];          // number of that write
  int          table_writes_done;
  longint      write_cycle [WRITES_MAX];
  int          write_frame [WRITES_MAX];
  int          write_beat [WRITES_MAX];   // beat of its frame that the write aims at
  logic        write_after_seen [WRITES_MAX];
  int          write_landed [WRITES_MAX]; // pixel of its row blended in the cycle after the write
  int          write_at_old [WRITES_MAX];
  int          write_at_new [WRITES_MAX];
  int          old_latest;                // latest pixel, counted from the write's edge, with the old entry
  int          new_earliest;

  // STATUS READ STATE
  semaphore    read_port = new(1);        // one reader of the AXI4-Lite slave at a time
  longint      read_edge;                 // clk edge of the last read's address handshake
  int          read_waits;                // axil_clk edges that handshake took
  longint      history_edge [HISTORY_MAX];
  logic [31:0] history_motion [HISTORY_MAX];
  logic [15:0] history_count [HISTORY_MAX];
  logic        history_reset [HISTORY_MAX];
  logic        history_seen [HISTORY_MAX]; // a MOTION read returned the frame's value
  int          history_total;
  logic        probe_armed;               // the sink holds out_ beat probe_beat until probe_release
  int          probe_beat;
  logic        probe_release;
  logic        frame_end_probes;
  logic        long_hold_seen;
  int          motion_reads_done;
  int          probes_tried [2];          // FRAME_COUNT, MOTION
  int          probes_landed [2][4];      // by read edge minus frame end edge B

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
  assign ref_source_limit = ref_held ? 0 : ref_engine_limit;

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

  // ONE-ENGINE DMA
  // The oneengine case comes from a frame store whose one engine serves ref_ and prev_. It sends ref_
  // row r only once prev_ has taken row r - 8, with rows counted from the session's first frame. The
  // slot rules allow exactly this lead: tracking of block row k + 1 reads ref_ rows up to 16k + 39
  // while out_ waits for row 16k + 8, and prev_ rows up to 16k + 31 are then free.
  function automatic int engine_limit();
    int rows;
    rows = prev_position > prev_frame_base[0] ? (prev_position - prev_frame_base[0]) / 64 : 0;
    return ref_frame_base[0] + 64 * (rows + 8);
  endfunction

  always @(posedge clk) begin
    if (one_engine && !sink_restart && engine_limit() < ref_limit)
      ref_engine_limit <= engine_limit();
    else
      ref_engine_limit <= ref_limit;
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
  assign abort = abort_armed && (cut_in_hold ? cut_request : ref_position >= abort_at);

  // TABLE WRITES DURING BLENDING
  // With out_tready held high, pixel k of a beat taken at edge B read its coefficient in the cycle that
  // ends at edge B - 6 + k. A pixel read before a write's edge takes the old entry, after it the new,
  // and at it either. Each pixel is judged against the model's output under the table that its entry
  // held, from out.hex or out_b.hex.
  function automatic logic [31:0] table_expected(input int index, input logic [31:0] data, input longint taken_at);
    int frame;
    int offset;
    int block;
    int entry;
    int write;
    int blended;
    logic [2:0] score_class;
    logic [7:0] current;
    logic [7:0] value_a;
    logic [7:0] value_b;
    logic [7:0] got;
    logic [7:0] expected_pixel;
    logic [31:0] expected;
    logic use_b;
    frame = frame_of(index);
    offset = index - out_frame_base[frame];
    block = (offset / 1024) * 16 + (offset % 64) / 4;
    score_class = field_words[field_frame_base[frame] + block][12:10];
    for (int pixel = 0; pixel < 4; pixel++) begin
      value_a = out_beats[index][8 * pixel +: 8];
      value_b = out_beats_b[index][8 * pixel +: 8];
      got = data[8 * pixel +: 8];
      current = u_cur_source.beats[cur_frame_base[frame] + offset][8 * pixel +: 8];
      entry = 8 * score_class + current[7:5];
      blended = int'(taken_at) - BLEND_LEAD + pixel;
      write = entry_write[entry];
      if (value_a == value_b) begin
        expected_pixel = value_a;
      end else if (longint'(blended) == entry_changed_at[entry]) begin
        expected_pixel = got == value_b ? value_b : value_a;
        if (got == (entry_version[entry] ? value_b : value_a))
          write_at_new[write]++;
        else
          write_at_old[write]++;
      end else begin
        use_b = longint'(blended) > entry_changed_at[entry] ? entry_version[entry] : entry_version_before[entry];
        expected_pixel = use_b ? value_b : value_a;
        if (write >= 0 && longint'(blended) == entry_changed_at[entry] + 1 && !write_after_seen[write]) begin
          write_after_seen[write] = 1'b1;
          write_landed[write] = 4 * (offset % 64) + pixel;
        end
      end

      // How far from the write the design changes over
      if (write >= 0 && value_a != value_b && blended - int'(entry_changed_at[entry]) >= -4
          && blended - int'(entry_changed_at[entry]) <= 4) begin
        if (got == (entry_version[entry] ? value_b : value_a) && blended - int'(entry_changed_at[entry]) < new_earliest)
          new_earliest = blended - int'(entry_changed_at[entry]);
        if (got == (entry_version_before[entry] ? value_b : value_a)
            && blended - int'(entry_changed_at[entry]) > old_latest)
          old_latest = blended - int'(entry_changed_at[entry]);
      end
      expected[8 * pixel +: 8] = expected_pixel;
    end
    return expected;
  endfunction

  // OUTPUT SINK AND CLK PORT CHECKS
  function automatic void check_beat(input int index, input logic [33:0] beat, input longint taken_at);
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
    if (table_session)
      expected[31:0] = table_expected(index, beat[31:0], taken_at);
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
    logic holding;
    holding = probe_armed && !probe_release
              && out_index + int'(out_tvalid && out_tready && !clk_quiet) == probe_beat;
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
        check_beat(out_index, {out_tuser, out_tlast, out_tdata}, cycle);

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

          // A frame that ends once rst_n has fallen never counts
          if (rst_n)
            note_history(cycle + 1, motion_words[out_frames_done][31:0], 16'(out_frames_done + 1), 1'b0);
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
      else if (int'(sink_random % 100) < stall_percent && !(probe_armed && out_index == probe_beat))
        stall_left <= 1 + int'(sink_random[31:16] % 48);

      // Swept stalls
      // Row r stalls for 7 + r mod 2 cycles from its beat 48 + (r / 2) mod 16. Some of these hold the
      // last beat of a row until the next row's first pixels reach the warp queue, so that they enter it
      // while that beat launches.
      if (stall_sweep && out_tvalid && out_tready && !clk_quiet
          && out_index % 64 == SWEEP_BEAT + (out_index / 128) % 16)
        stall_left <= SWEEP_CYCLES + (out_index / 64) % 2;

      // Row-end stalls
      // Row r of the session stalls for END_STALL_CYCLES from the edge that takes its beat
      // END_STALL_BEAT + r mod 8, so that the warp holds the row's last beats for longer than a prev_ row
      // takes to arrive. A prev_ slot freed before the row's last pixel launches then takes new words
      // under the reads still due.
      if (end_stalls && out_tvalid && out_tready && !clk_quiet
          && out_index % 64 == END_STALL_BEAT + (out_index / 64) % 8)
        stall_left <= END_STALL_CYCLES;
    end
    out_tready <= stall_left == 0 && !holding;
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
  // A prev_ beat of global row g is free once its cur_ frame has begun and g - 32 is below the first
  // persisted row that the output still needs: Gp(n) + max(0, y - 8) while out_ outputs or waits for
  // row y of frame n, and Gp(n) while it is in a start frame. Rows count from the session's first
  // frame, and out_ beats taken at an edge count at that edge. Each beat is timed from the first edge
  // at which it is both offered and free to the edge that takes it, and must be taken within
  // SLOT_CYCLES. A beat is freed at a turn when out_ waits, at the edge that frees it, for a row that
  // needs a new block row (row 0, or row 16k + 8 of a tracked frame above its last band).
  logic   prev_free_armed;
  longint prev_free_at;
  int     prev_free_position;
  int     prev_free_out;                  // out_ beats taken at the edge that freed the beat
  logic   prev_free_turn;
  int     prev_held_position;             // last beat offered before its slot was free
  int     prev_held_beats;                // beats offered before their slot was free
  int     prev_early_beats;               // of these, taken before the rule freed them
  int     prev_timed_beats;
  int     prev_turn_beats;
  int     prev_free_wait_max;
  int     prev_turn_wait_max;
  int     prev_free_worst;
  int     prev_turn_worst;
  int     prev_turn_out;

  function automatic int side_frame_of(input int position);
    int side;
    side = 0;
    while (side + 1 < side_frames && prev_frame_base[side + 1] <= position)
      side++;
    return side;
  endfunction

  function automatic logic prev_free(input int position, input int out_taken, input int cur_taken);
    int frame;
    int row;
    int needed;
    if (cur_taken <= cur_frame_base[side_frame_owner[side_frame_of(position)]])
      return 1'b0;
    if (out_taken >= out_count)
      return 1'b1;
    frame = frame_of(out_taken);
    row = (out_taken - out_frame_base[frame]) / 64;
    needed = (prev_frame_base[side_before[frame]] - prev_frame_base[0]) / 64;
    if (!frame_is_start[frame] && row > 8)
      needed += row - 8;
    return (position - prev_frame_base[0]) / 64 - 32 < needed;
  endfunction

  function automatic logic waits_for_block_row(input int out_taken);
    int frame;
    int row;
    if (out_taken >= out_count)
      return 1'b0;
    frame = frame_of(out_taken);
    row = (out_taken - out_frame_base[frame]) / 64;
    if (frame_is_start[frame] || (out_taken - out_frame_base[frame]) % 64 != 0)
      return 1'b0;
    return row == 0 || row % 16 == 8 && row + 8 < frame_rows[frame];
  endfunction

  function automatic string out_place(input int out_taken);
    int frame;
    if (out_taken >= out_count)
      return "out_ done";
    frame = frame_of(out_taken);
    if ((out_taken - out_frame_base[frame]) % 64 == 0)
      return $sformatf("out_ waiting for row %0d of frame %0d", (out_taken - out_frame_base[frame]) / 64, frame);
    return $sformatf("out_ at row %0d beat %0d of frame %0d", (out_taken - out_frame_base[frame]) / 64,
                     (out_taken - out_frame_base[frame]) % 64, frame);
  endfunction

  function automatic string prev_place(input int position);
    return $sformatf("row %0d beat %0d", (position - prev_frame_base[0]) / 64, (position - prev_frame_base[0]) % 64);
  endfunction

  always @(posedge clk) begin
    int out_taken;
    int waited;
    logic armed;
    logic turn;
    int freed_out;
    string turn_note;
    if (sink_restart) begin
      prev_free_armed <= 1'b0;
      prev_held_position <= -1;
      prev_held_beats <= 0;
      prev_early_beats <= 0;
      prev_timed_beats <= 0;
      prev_turn_beats <= 0;
      prev_free_wait_max <= 0;
      prev_turn_wait_max <= 0;
      prev_free_worst <= -1;
      prev_turn_worst <= -1;
      prev_turn_out <= 0;
    end else if (checking && !clk_settling && expected_status == 0 && side_frames > 0 && prev_tvalid
                 && prev_position >= prev_frame_base[0] && prev_position < prev_frame_base[side_frames]) begin
      out_taken = out_index + int'(out_tvalid && out_tready);
      armed = prev_free_armed && prev_free_position == prev_position;
      waited = 0;
      turn = 1'b0;
      freed_out = out_taken;
      if (armed) begin
        waited = int'(cycle - prev_free_at);
        turn = prev_free_turn;
        freed_out = prev_free_out;
      end else if (prev_free(prev_position, out_taken, cur_position + int'(cur_tvalid && cur_tready))) begin
        armed = 1'b1;
        turn = waits_for_block_row(out_taken);
        prev_free_armed <= 1'b1;
        prev_free_at <= cycle;
        prev_free_position <= prev_position;
        prev_free_out <= out_taken;
        prev_free_turn <= turn;
      end else begin
        prev_held_position <= prev_position;
        if (prev_held_position != prev_position)
          prev_held_beats <= prev_held_beats + 1;
        if (prev_tready)
          prev_early_beats <= prev_early_beats + 1;
      end

      if (armed && prev_tready) begin
        prev_free_armed <= 1'b0;
        prev_timed_beats <= prev_timed_beats + 1;
        if (waited > prev_free_wait_max || prev_free_worst < 0) begin
          prev_free_wait_max <= waited;
          prev_free_worst <= prev_position;
        end
        if (turn) begin
          prev_turn_beats <= prev_turn_beats + 1;
          if (waited > prev_turn_wait_max || prev_turn_worst < 0) begin
            prev_turn_wait_max <= waited;
            prev_turn_worst <= prev_position;
            prev_turn_out <= freed_out;
          end
        end
      end else if (armed && waited == SLOT_CYCLES) begin
        turn_note = "";
        if (turn)
          turn_note = ", a turn";
        note_error($sformatf("prev_ held beat %0d of row %0d for more than %0d cycles with its slot free, %s%s",
                             (prev_position - prev_frame_base[0]) % 64, (prev_position - prev_frame_base[0]) / 64,
                             SLOT_CYCLES, out_place(out_taken), turn_note));
      end
    end
  end

  // CUR AND REF SLOT RULES
  // A cur_ beat of row g is free once out_ has taken row g - 32, and the first beat of frame n also
  // once ref_ and prev_ have begun every frame that pairs with frame n - 4 or earlier, since the frame
  // queue holds four frames. A ref_ beat of row g is free once its cur_ frame has begun and g is below
  // the first ref row that tracking can still need, as out_ shows it, plus 48. Rows count from the
  // session's first frame. A free beat must be taken within SLOT_CYCLES, and with every input offered
  // and out_tready high no beat waits longer than HOLD_LIMIT.
  logic   cur_free_armed;
  logic   ref_free_armed;
  longint cur_free_at;
  longint ref_free_at;
  int     cur_held;
  int     ref_held_cycles;
  int     cur_free_wait_max;
  int     ref_free_wait_max;
  int     cur_held_max;
  int     ref_held_max;
  logic   hold_timed;

  function automatic int cur_frame_of(input int position);
    int frame;
    frame = 0;
    while (frame + 1 < frame_total && cur_frame_base[frame + 1] <= position)
      frame++;
    return frame;
  endfunction

  function automatic logic cur_free(input int position);
    int row;
    int frame;
    int paired;
    row = (position - cur_frame_base[0]) / 64;
    if (row >= 32 && out_index < (row - 31) * 64)
      return 1'b0;
    frame = cur_frame_of(position);
    paired = frame >= 4 ? side_before[frame - 3] : 0;
    if (position == cur_frame_base[frame] && paired > 0)
      return ref_position > ref_frame_base[paired - 1] && prev_position > prev_frame_base[paired - 1];
    return 1'b1;
  endfunction

  // Block row that the field of output row y needs: by1, or by0 where fy = 0
  function automatic int needed_block_row(input int frame, input int y);
    int blocks;
    int uy;
    int by0;
    int fy;
    blocks = frame_rows[frame] / 16;
    uy = 2 * y - 15;
    if (uy < 0)
      uy = 0;
    if (uy > 32 * (blocks - 1))
      uy = 32 * (blocks - 1);
    by0 = uy >> 5;
    if (by0 > blocks - 2)
      by0 = blocks - 2 > 0 ? blocks - 2 : 0;
    fy = uy - 32 * by0;
    if (fy == 0)
      return by0;
    return by0 + 1 < blocks - 1 ? by0 + 1 : blocks - 1;
  endfunction

  // The last beat taken on out_ shows that its field's block row is tracked, so tracking is at least
  // at the next block row, which reads ref rows from 16 j - 8 of its frame, or at the next frame.
  function automatic int ref_first_needed();
    int frame;
    int base;
    int next;
    if (out_index == 0)
      return 0;
    frame = frame_of(out_index - 1);
    base = (ref_frame_base[side_before[frame]] - ref_frame_base[0]) / 64;
    if (frame_is_start[frame])
      return base;
    next = needed_block_row(frame, (out_index - 1 - out_frame_base[frame]) / 64) + 1;
    if (next < frame_rows[frame] / 16)
      return base + 16 * next - 8;
    return base + frame_rows[frame];
  endfunction

  function automatic int ref_side_of(input int position);
    int side;
    side = 0;
    while (side + 1 < side_frames && ref_frame_base[side + 1] <= position)
      side++;
    return side;
  endfunction

  assign hold_timed = idle_percent == 0 && stall_percent == 0 && !stall_sweep && !end_stalls && !prev_paced
                      && !ref_lagging && gap_cycles == 0 && !long_hold_seen;

  always @(posedge clk) begin
    logic free;
    logic paired_begun;
    int waited;
    if (sink_restart) begin
      cur_free_armed <= 1'b0;
      ref_free_armed <= 1'b0;
      cur_held <= 0;
      ref_held_cycles <= 0;
      cur_free_wait_max <= 0;
      ref_free_wait_max <= 0;
      cur_held_max <= 0;
      ref_held_max <= 0;
    end else if (checking && !clk_settling) begin
      if (cur_tvalid && !cur_tready && cur_position >= cur_frame_base[0]
          && cur_position < cur_frame_base[frame_total]) begin
        free = cur_free(cur_position);
        if (free && !cur_free_armed)
          cur_free_at <= cycle;
        cur_free_armed <= free;
        if (free) begin
          waited = cur_free_armed ? int'(cycle - cur_free_at) + 1 : 1;
          if (waited > cur_free_wait_max)
            cur_free_wait_max <= waited;
          if (waited == SLOT_CYCLES + 1)
            note_error($sformatf("cur_ held beat %0d of row %0d for more than %0d cycles with its slot free, out_ at beat %0d",
                                 (cur_position - cur_frame_base[0]) % 64, (cur_position - cur_frame_base[0]) / 64,
                                 SLOT_CYCLES, out_index));
        end
        cur_held <= cur_held + 1;
        if (cur_held + 1 > cur_held_max)
          cur_held_max <= cur_held + 1;
        if (hold_timed && cur_held + 1 == HOLD_LIMIT + 1)
          note_error($sformatf("cur_tready low for more than %0d cycles with beat %0d waiting", HOLD_LIMIT,
                               cur_position - cur_frame_base[0]));
      end else begin
        cur_free_armed <= 1'b0;
        cur_held <= 0;
      end

      paired_begun = side_frames > 0 && ref_position >= ref_frame_base[0] && ref_position < ref_frame_base[side_frames]
                     && cur_position > cur_frame_base[side_frame_owner[ref_side_of(ref_position)]];
      if (ref_tvalid && !ref_tready && paired_begun) begin
        free = (ref_position - ref_frame_base[0]) / 64 < ref_first_needed() + 48;
        if (free && !ref_free_armed)
          ref_free_at <= cycle;
        ref_free_armed <= free;
        if (free) begin
          waited = ref_free_armed ? int'(cycle - ref_free_at) + 1 : 1;
          if (waited > ref_free_wait_max)
            ref_free_wait_max <= waited;
          if (waited == SLOT_CYCLES + 1)
            note_error($sformatf("ref_ held beat %0d of row %0d for more than %0d cycles with its slot free, out_ at beat %0d",
                                 (ref_position - ref_frame_base[0]) % 64, (ref_position - ref_frame_base[0]) / 64,
                                 SLOT_CYCLES, out_index));
        end
        ref_held_cycles <= ref_held_cycles + 1;
        if (ref_held_cycles + 1 > ref_held_max)
          ref_held_max <= ref_held_cycles + 1;
        if (hold_timed && ref_held_cycles + 1 == HOLD_LIMIT + 1)
          note_error($sformatf("ref_tready low for more than %0d cycles with beat %0d waiting", HOLD_LIMIT,
                               ref_position - ref_frame_base[0]));
      end else begin
        ref_free_armed <= 1'b0;
        ref_held_cycles <= 0;
      end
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

  // FRAME DEADLINES
  // In the oneengine session each frame must end within H/16 + 1 block-row steps of HOLD_LIMIT cycles
  // after the frame before it, or after the session start, so that a deadlock fails within a frame
  // rather than at the watchdog. The extra step covers the frame start, where the engine holds back
  // the ref_ rows of the next frame's block row 0 until out_ is near the end of the frame before.
  longint deadline_from;
  int     deadline_frame;

  always @(posedge clk) begin
    string since;
    if (sink_restart) begin
      deadline_from <= cycle;
      deadline_frame <= 0;
    end else if (checking && one_engine && !clk_settling && !finished && deadline_frame < frame_total) begin
      if (out_frames_done > deadline_frame) begin
        deadline_from <= cycle;
        deadline_frame <= out_frames_done;
      end else if (cycle - deadline_from == longint'(frame_rows[deadline_frame] / 16 + 1) * longint'(HOLD_LIMIT)) begin
        since = "the end of the frame before";
        if (deadline_frame == 0)
          since = "the session start";
        $display("ERROR cycle %0d: %s frame %0d not complete %0d cycles after %s, %s, ref_ has taken %0d rows and prev_ %0d",
                 cycle, case_name, deadline_frame, cycle - deadline_from, since, out_place(out_index),
                 (ref_position - ref_frame_base[0]) / 64, (prev_position - prev_frame_base[0]) / 64);
        if (prev_free_armed)
          $display("ERROR cycle %0d: prev_ %s offered and free since cycle %0d", cycle, prev_place(prev_free_position),
                   prev_free_at);
        stop_failed();
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic csr_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, output longint done_edge);
    longint aw_edge;
    longint w_edge;
    longint aw_clk_edge;
    longint w_clk_edge;
    fork
      begin
        repeat (aw_delay) @(posedge axil_clk);
        #(DRIVE_NS);
        csr_awaddr = address;
        csr_awvalid = 1'b1;
        do @(posedge axil_clk); while (!csr_awready);
        aw_edge = axil_cycle;
        aw_clk_edge = cycle;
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
        w_clk_edge = cycle;
        #(DRIVE_NS);
        csr_wvalid = 1'b0;
      end
    join
    done_edge = aw_edge > w_edge ? aw_edge : w_edge;
    if (table_session && address[7:6] == 2'b01)
      note_table_write(int'(address[5:2]), data, strobe, aw_clk_edge > w_clk_edge ? aw_clk_edge : w_clk_edge);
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
    read_waits = 0;
    do begin
      @(posedge axil_clk);
      read_waits++;
    end while (!csr_arready);
    ar_edge = axil_cycle;
    read_edge = cycle;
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

  // FRAME_COUNT AND MOTION
  // Both registers step at edge B + 1 for a frame whose last out_ beat is taken at clk edge B, and
  // read 0 from the edge at which rst_n takes effect (the third after the pin falls, the first in test
  // mode). The history keeps these events for the whole run, and a read returns the state in force
  // before the edge of its address handshake. At the reset's own edge either value is accepted.
  function automatic void note_history(input longint from_edge, input logic [31:0] motion, input logic [15:0] count,
                                       input logic is_reset);
    if (history_total >= HISTORY_MAX) begin
      note_error("history of frame ends and resets is full");
      return;
    end
    history_edge[history_total] = from_edge;
    history_motion[history_total] = motion;
    history_count[history_total] = count;
    history_reset[history_total] = is_reset;
    history_seen[history_total] = 1'b0;
    history_total++;
  endfunction

  always @(posedge clk)
    if (rst_samples[0] && !rst_n)
      note_history(test_mode ? cycle : cycle + 2, 32'h0, 16'h0, 1'b1);

  function automatic int history_at(input longint read_at);
    int found;
    found = -1;
    for (int i = 0; i < history_total; i++)
      if (history_edge[i] < read_at && (found < 0 || history_edge[i] >= history_edge[found]))
        found = i;
    return found;
  endfunction

  function automatic logic reset_edge_at(input longint read_at);
    for (int i = 0; i < history_total; i++)
      if (history_reset[i] && history_edge[i] == read_at)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] status_value(input logic [7:0] address, input int entry);
    if (entry < 0)
      return 32'h0;
    return address == ADDR_MOTION ? history_motion[entry] : {16'd0, history_count[entry]};
  endfunction

  task automatic status_expect(input logic [7:0] address, input string label, output logic [31:0] data);
    int entry;
    logic [31:0] expected;
    csr_read(address, data);
    entry = history_at(read_edge);
    expected = status_value(address, entry);
    if (data !== expected && !(reset_edge_at(read_edge) && data === 32'h0)) begin
      note_error($sformatf("%s: read %02h at clk edge %0d gave %08h, expected %08h (%s at edge %0d)", label, address,
                           read_edge, data, expected, entry < 0 || history_reset[entry] ? "reset" : "frame end",
                           entry < 0 ? 0 : history_edge[entry] - 1));
    end else if (address == ADDR_MOTION) begin
      motion_reads_done++;
      if (entry >= 0 && data === history_motion[entry])
        history_seen[entry] = 1'b1;
    end
  endtask

  task automatic status_check(input logic [7:0] address, input string label);
    logic [31:0] data;
    status_expect(address, label, data);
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
    csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, label);
    csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), label);
    csr_read(ADDR_STATUS, data);
    if ((data & ~32'(expected_status)) != 0)
      note_error($sformatf("%s: STATUS %08h has bits outside the expected %02h", label, data, expected_status));
    status_check(ADDR_FRAME_COUNT, label);
    status_check(ADDR_MOTION, label);
    csr_expect(ADDR_CONFIG, CONFIG_WORD, label);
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
    string cases;

    // A patched copy of the sources names its own case folder.
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    case_name = name;
    prev_paced = name == "prevlag";
    end_stalls = name == "prevreuse";
    one_engine = name == "oneengine";
    directory = {cases, "/", name, "/"};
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
    foreach (motion_words[i])
      motion_words[i] = 33'h1_0000_0000;
    foreach (entry_used[i])
      entry_used[i] = 1'b0;

    if (!file_exists({directory, "out.hex"}) || !file_exists({directory, "cur.hex"}) ||
        !file_exists({directory, "ref.hex"}) || !file_exists({directory, "prev.hex"}) ||
        !file_exists({directory, "table.hex"}) || !file_exists({directory, "frames.hex"}) ||
        !file_exists({directory, "counts.hex"}) || !file_exists({directory, "status.hex"}) ||
        !file_exists({directory, "motion.hex"})) begin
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
    $readmemh({directory, "motion.hex"}, motion_words);
    if (file_exists({directory, "field.hex"}))
      $readmemh({directory, "field.hex"}, field_words);

    // Second table for writes during blending
    table_session = file_exists({directory, "out_b.hex"}) && file_exists({directory, "table_b.hex"});
    if (table_session) begin
      foreach (out_beats_b[i])
        out_beats_b[i] = 36'h8_0000_0000;
      foreach (table_b_entries[i])
        table_b_entries[i] = 9'h100;
      $readmemh({directory, "out_b.hex"}, out_beats_b);
      $readmemh({directory, "table_b.hex"}, table_b_entries);
      for (int i = 0; i < 64; i++)
        if (table_b_entries[i][8])
          note_error($sformatf("table_b.hex of %s has no entry %0d", name, i));
    end
    foreach (entry_version[i]) begin
      entry_version[i] = 1'b0;
      entry_version_before[i] = 1'b0;
      entry_changed_at[i] = -1;
      entry_write[i] = -1;
    end
    foreach (write_after_seen[i]) begin
      write_after_seen[i] = 1'b0;
      write_landed[i] = -1;
      write_at_old[i] = 0;
      write_at_new[i] = 0;
    end
    table_writes_done = 0;
    old_latest = -100;
    new_earliest = 100;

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
        field_frame_base[frame] = field_base;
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
    end
    check_motion_words(name);

    // The readiness sessions keep out_tready high throughout, and a row-end stall would cover a probe's hold
    frame_end_probes = !print_figure && !table_session && name != "prevslot" && !one_engine && !end_stalls;
    long_hold_seen = 1'b0;
    if (test_name == "heights")
      session_cycles += HOLD_LIMIT;
    void'($value$plusargs("watchdog=%d", session_cycles));
    watchdog_cycles = cycle + session_cycles;
    $display("case %s: %0d frames, %0d out beats, cycle limit %0d", name, frame_total, out_count, watchdog_cycles);
  endtask

  // motion.hex holds one word a frame, and each must be the sums of its frame's vectors in field.hex
  function automatic void check_motion_words(input string name);
    int lines;
    int block;
    int dx;
    int dy;
    int sum_dx;
    int sum_dy;
    logic [31:0] expected;
    lines = 0;
    while (lines < MAX_FRAMES && !motion_words[lines][32])
      lines++;
    if (lines != frame_total)
      note_error($sformatf("motion.hex of %s holds %0d words, frames.hex %0d frames", name, lines, frame_total));
    if (field_total != out_frame_base[frame_total] / 64)
      note_error($sformatf("field.hex of %s holds %0d blocks, frames.hex implies %0d", name, field_total,
                           out_frame_base[frame_total] / 64));
    block = 0;
    for (int frame = 0; frame < frame_total && frame < lines; frame++) begin
      sum_dx = 0;
      sum_dy = 0;

      // A frame of H rows has H blocks
      for (int count = 0; count < frame_rows[frame] && block < field_total; count++) begin
        dx = int'($signed(field_words[block][4:0]));
        dy = int'($signed(field_words[block][9:5]));
        sum_dx += dx < 0 ? -dx : dx;
        sum_dy += dy < 0 ? -dy : dy;
        block++;
      end
      expected = {4'd0, 12'(sum_dy), 4'd0, 12'(sum_dx)};
      if (motion_words[frame][31:0] != expected)
        note_error($sformatf("motion.hex of %s frame %0d: %08h, field.hex gives %08h", name, frame,
                             motion_words[frame][31:0], expected));
      if ((frame_is_start[frame] || !frame_ctrl[frame][0]) && motion_words[frame][31:0] != 32'h0)
        note_error($sformatf("motion.hex of %s frame %0d: %08h for a frame without tracking", name, frame,
                             motion_words[frame][31:0]));
      if ((motion_words[frame][31:0] & 32'hF000_F000) != 0)
        note_error($sformatf("motion.hex of %s frame %0d: %08h sets bits 31:28 or 15:12", name, frame,
                             motion_words[frame][31:0]));
    end
  endfunction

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
    read_port.get(1);
    if (test_name == "csr")
      csr_checks(frame);
    else if (test_name == "reset_axil")
      axil_reset_checks(frame);
    read_port.put(1);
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

  // TABLE WRITER
  // Records which table each entry holds after a write, and from which edge.
  function automatic void note_table_write(input int word, input logic [31:0] data, input logic [3:0] strobe,
                                           input longint written_at);
    int entry;
    logic version;
    logic changed;
    changed = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      entry = 4 * word + lane;
      if (strobe[lane]) begin
        if (data[8 * lane +: 8] == table_entries[entry][7:0]) begin
          version = 1'b0;
        end else if (data[8 * lane +: 8] == table_b_entries[entry][7:0]) begin
          version = 1'b1;
        end else begin
          note_error($sformatf("table entry %0d written with %02h, which neither table holds", entry, data[8 * lane +: 8]));
          version = entry_version[entry];
        end
        if (version != entry_version[entry] && table_writes_done < WRITES_MAX) begin
          entry_version_before[entry] = entry_version[entry];
          entry_version[entry] = version;
          entry_changed_at[entry] = written_at;
          entry_write[entry] = table_writes_done;
          changed = 1'b1;
        end
      end
    end
    if (changed) begin
      write_cycle[table_writes_done] = written_at;
      table_writes_done++;
    end
  endfunction

  function automatic int entry_of(input int index);
    int frame;
    int offset;
    logic [2:0] score_class;
    logic [7:0] current;
    frame = frame_of(index);
    offset = index - out_frame_base[frame];
    score_class = field_words[field_frame_base[frame] + (offset / 1024) * 16 + (offset % 64) / 4][12:10];
    current = u_cur_source.beats[cur_frame_base[frame] + offset][7:0];
    return 8 * score_class + current[7:5];
  endfunction

  // Rewrites the word that holds the entry of the beat aimed at, at the start, middle and end of
  // rows in the tracking, the turn and the drain of each blended frame. The write starts once the beat
  // two before it has been taken, so that it lands while the aimed beat's pixels are blended. A write
  // aimed at a row's first beat waits for the row before to end and then 0 to 3 cycles, because the
  // row start leaves a gap of a few cycles. Every fifth write changes the aimed entry's byte alone.
  task automatic table_writes();
    int rows [6] = '{1, 6, 9, 14, 17, 30};
    int beats [3] = '{0, 31, 63};
    int target;
    int entry;
    int word;
    logic [3:0] strobe;
    logic [31:0] data;
    longint write_edge;
    if (!table_session)
      return;
    if (stall_percent != 0 || stall_sweep)
      note_error("table writes need out_tready held high");
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame_is_start[frame] || !frame_ctrl[frame][1])
        continue;
      foreach (rows[r]) begin
        if (rows[r] >= frame_rows[frame])
          continue;
        foreach (beats[b]) begin
          target = out_frame_base[frame] + rows[r] * 64 + beats[b];
          wait (out_index >= target - 1 || abort);
          if (abort)
            return;
          if (beats[b] == 0) begin
            wait (out_index >= target || abort);
            repeat (r % 4) @(posedge clk);
          end
          entry = entry_of(target);
          word = entry / 4;
          strobe = table_writes_done % 5 == 4 ? 4'b0001 << (entry % 4) : 4'hF;
          data = table_word(word);
          for (int lane = 0; lane < 4; lane++)
            if (strobe[lane])
              data[8 * lane +: 8] = entry_version[4 * word + lane] ? table_entries[4 * word + lane][7:0]
                                                                   : table_b_entries[4 * word + lane][7:0];
          if (table_writes_done < WRITES_MAX) begin
            write_frame[table_writes_done] = frame;
            write_beat[table_writes_done] = target - out_frame_base[frame];
          end
          csr_write_timed(ADDR_TABLE + 8'(4 * word), data, strobe, 0, 0, write_edge);
          for (int lane = 0; lane < 4; lane++)
            if (strobe[lane])
              table_now[4 * word + lane] = data[8 * lane +: 8];
        end
      end
    end
  endtask

  task automatic table_report();
    int after;
    int at_old;
    int at_new;
    if (!table_session)
      return;
    after = 0;
    at_old = 0;
    at_new = 0;
    for (int write = 0; write < table_writes_done; write++) begin
      if (write_after_seen[write])
        $display("table write %0d at edge %0d, aimed at frame %0d row %0d beat %0d: pixel %0d of the row blended in the cycle after",
                 write, write_cycle[write], write_frame[write], write_beat[write] / 64, write_beat[write] % 64,
                 write_landed[write]);
      else
        $display("table write %0d at edge %0d, aimed at frame %0d row %0d beat %0d: no pixel of a changed entry in the cycle after",
                 write, write_cycle[write], write_frame[write], write_beat[write] / 64, write_beat[write] % 64);
      after += int'(write_after_seen[write]);
      at_old += write_at_old[write];
      at_new += write_at_new[write];
    end
    $display("table writes: %0d during blending, %0d with a pixel that tells the tables apart in the cycle after, pixels in the cycle of a write with the old entry %0d, the new %0d",
             table_writes_done, after, at_old, at_new);
    $display("table writes: latest pixel with the old entry at write edge %0d, earliest with the new at %0d",
             old_latest, new_earliest);

    // A write that lands between rows has no pixel in the cycle after it, and at least half must have one
    if (table_writes_done == 0 || 2 * after < table_writes_done)
      note_error($sformatf("only %0d of %0d table writes were checked in the cycle after them", after, table_writes_done));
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
    logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h3C, 8'h80, 8'h84, 8'hC0, 8'hFC};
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
    csr_write(ADDR_MOTION, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");
    csr_write(ADDR_MOTION, 32'h0);
    status_check(ADDR_MOTION, "MOTION after a write of 0");
    fork
      csr_write_timed(ADDR_MOTION, 32'h0FFF_0FFF, 4'hF, 0, 0, write_edge);
      status_check(ADDR_MOTION, "MOTION written and read together");
    join
    status_check(ADDR_MOTION, "MOTION after a write during a read");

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
    $display("rst_n asserted at cycle %0d with test_mode %b, out beat %0d and ref beat %0d of %s, FRAME_COUNT %0d and MOTION %08h",
             cycle, bypass, out_index, ref_position, case_name, status_value(ADDR_FRAME_COUNT, history_at(cycle + 1)),
             status_value(ADDR_MOTION, history_at(cycle + 1)));
    rst_n = 1'b0;
    test_mode = bypass;
    repeat (3) @(posedge axil_clk);

    #(DRIVE_NS);
    abort_armed = 1'b0;
    cut_in_hold = 1'b0;
    cut_request = 1'b0;
    source_restart = 1'b1;
    sink_restart = 1'b1;
    probe_armed = 1'b0;
    probe_release = 1'b0;
    load_case(name);
    if (cut)
      cut_session(1'b1);
    release_frames(0);
    @(posedge axil_clk);
    #(DRIVE_NS);
    source_restart = 1'b0;
    sink_restart = 1'b0;
    read_port.get(1);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS during rst_n");
    csr_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT during rst_n");
    csr_expect(ADDR_MOTION, 32'h0, "MOTION during rst_n");
    csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, "CTRL kept through rst_n");
    csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), "FRAME_ROWS kept through rst_n");
    check_table("TABLE kept through rst_n");
    read_port.put(1);
    write_table(1'b0);
    apply_settings(0);
    repeat (4) @(posedge axil_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    @(posedge axil_clk);
    fork
      status_reads(1'b1);
      run_frames(1);
      release_lagging_streams();
      table_writes();
      begin
        repeat (8) @(posedge clk);
        #(DRIVE_NS);
        test_mode = 1'b0;
      end
    join
  endtask

  // Arms rst_n for the ref beat CUT_BEAT of the session's last ref frame, which is mid-frame. In a hold,
  // rst_n comes instead while the probe holds the last beat of the frame before the last one, once the
  // tracker has written part of the last frame's vectors. The held frame's sums then wait in the design
  // and the last frame's are half summed.
  task automatic cut_session(input logic in_hold);
    if (side_frames == 0 || in_hold && frame_total < 3)
      note_error($sformatf("case %s has too few frames to cut", case_name));
    cut_in_hold = in_hold;
    cut_request = 1'b0;
    abort_at = ref_frame_base[side_frames - 1] + CUT_BEAT;
    abort_armed = 1'b1;
    if (in_hold)
      watchdog_cycles += CUT_HOLD_CYCLES;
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

  // STATUS READS
  // FRAME_COUNT and MOTION are read at the session start, around and after every frame end, and while
  // the output is held. Each read is judged against the history at the edge of its address handshake.
  task automatic status_reads(input logic after_reset);
    read_port.get(1);
    status_check(ADDR_MOTION, after_reset ? "MOTION in the first cycle after rst_n" : "MOTION before the first frame end");
    status_check(ADDR_FRAME_COUNT, "FRAME_COUNT before the first frame end");
    read_port.put(1);

    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame_end_probes)
        frame_end_probe(frame);
      while (out_frames_done <= frame && !abort)
        @(posedge clk);
      if (abort)
        return;

      // Software's matching pair: FRAME_COUNT before and after MOTION
      read_port.get(1);
      status_check(ADDR_FRAME_COUNT, "FRAME_COUNT before MOTION");
      status_check(ADDR_MOTION, "MOTION after a frame end");
      status_check(ADDR_FRAME_COUNT, "FRAME_COUNT after MOTION");
      read_port.put(1);

      if (test_name == "heights" && frame == LONG_HOLD_FRAME && frame + 1 < frame_total) begin
        while (tuser_count <= frame + 1 && !abort)
          @(posedge clk);
        if (abort)
          return;
        $display("frame %0d began its output %0d cycles after frame %0d ended", frame + 1,
                 tuser_last - history_edge[history_total - 1] + 1, frame);
      end
      if (test_name == "reset_axil" && frame == 1)
        axil_reset_motion();
    end
  endtask

  // Offsets E - B of successive probes. At 0 and 1 the read takes the last axil_clk edge with the old
  // value, at 2 and 3 the first with the new. B + 1 lies between axil_clk edges at 0 and 2, on one at
  // 1 and 3.
  localparam int PROBE_OFFSETS [4] = '{0, 3, 1, 2};

  // The sink holds the frame's last beat. The probe releases it so that the beat is taken at the clk
  // edge B that puts the read's address handshake E at the planned offset. MOTION is read where the
  // frame's value differs from the value before, FRAME_COUNT elsewhere. In heights the beat is held
  // for a block-row step first, so that the tracker finishes the next frame while this one waits, and
  // reset_clk cuts a session during such a hold.
  task automatic frame_end_probe(input int frame);
    int last_beat;
    int kind;
    int offset;
    int lead;
    int entry;
    int hold_cycles;
    longint held_from;
    logic [31:0] data;
    logic [7:0] address;

    last_beat = out_frame_base[frame + 1] - 1;
    probe_beat = last_beat;
    probe_release = 1'b0;
    probe_armed = 1'b1;
    while (!(out_index == last_beat && out_tvalid && !out_tready) && !abort)
      @(posedge clk);
    if (abort)
      return;

    // Output held while the tracker goes on
    hold_cycles = 0;
    if (test_name == "heights" && frame == LONG_HOLD_FRAME)
      hold_cycles = HOLD_LIMIT;
    if (cut_in_hold && frame == frame_total - 2)
      hold_cycles = CUT_HOLD_CYCLES;
    if (hold_cycles > 0) begin
      long_hold_seen = 1'b1;
      held_from = cycle;
      $display("out beat %0d held from cycle %0d", last_beat, cycle);
      while (cycle < held_from + longint'(hold_cycles)) begin
        repeat (HELD_READ_CYCLES) @(posedge clk);
        read_port.get(1);
        status_check(ADDR_MOTION, "MOTION with the output held");
        status_check(ADDR_FRAME_COUNT, "FRAME_COUNT with the output held");
        read_port.put(1);
      end
      if (cut_in_hold) begin
        #(DRIVE_NS);
        cut_request = 1'b1;
        return;
      end
    end

    while (stall_left != 0 && !abort)
      @(posedge clk);
    read_port.get(1);
    if (abort) begin
      read_port.put(1);
      return;
    end
    kind = motion_words[frame][31:0] != status_value(ADDR_MOTION, history_at(cycle + 1)) ? 1 : 0;
    address = kind == 1 ? ADDR_MOTION : ADDR_FRAME_COUNT;
    offset = PROBE_OFFSETS[probes_tried[kind] % 4];
    probes_tried[kind]++;

    // The read before, of the other register, gives the edges that the slave takes to accept an address
    status_expect(kind == 1 ? ADDR_FRAME_COUNT : ADDR_MOTION, "read before a frame end", data);
    lead = 2 + 2 * read_waits - offset;
    @(posedge axil_clk);
    fork
      begin
        repeat (lead) @(posedge clk);
        #(DRIVE_NS);
        probe_release = 1'b1;
      end
      begin
        repeat (2) @(posedge axil_clk);
        status_expect(address, kind == 1 ? "MOTION at a frame end" : "FRAME_COUNT at a frame end", data);
      end
    join
    while (out_index <= last_beat && !abort)
      @(posedge clk);
    probe_armed = 1'b0;
    read_port.put(1);
    if (abort)
      return;

    entry = history_total - 1;
    if (history_reset[entry] || history_count[entry] != 16'(frame + 1)) begin
      note_error($sformatf("frame %0d end not found for the probe", frame));
    end else begin
      if (read_edge - history_edge[entry] + 1 >= 0 && read_edge - history_edge[entry] + 1 <= 3)
        probes_landed[kind][read_edge - history_edge[entry] + 1]++;
      $display("frame %0d ends at clk edge %0d, %s read at edge %0d gave %08h", frame, history_edge[entry] - 1,
               kind == 1 ? "MOTION" : "FRAME_COUNT", read_edge, data);
    end
  endtask

  // axil_rst_n alone while MOTION holds a tracked frame's value. A MOTION read presented during the
  // reset must be taken in the first axil_clk cycle after it, and return the value unchanged.
  task automatic axil_reset_motion();
    longint rise_edge;
    while (released_frames < frame_total || cur_position <= cur_frame_base[frame_total - 1])
      @(posedge clk);
    read_port.get(1);
    @(posedge axil_clk);
    #(DRIVE_NS);
    $display("axil_rst_n asserted at cycle %0d with MOTION %08h", cycle,
             status_value(ADDR_MOTION, history_at(cycle + 1)));
    axil_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    fork
      status_check(ADDR_MOTION, "MOTION in the first cycle after axil_rst_n");
      begin
        repeat (4) @(posedge axil_clk);
        rise_edge = cycle;
        #(DRIVE_NS);
        axil_rst_n = 1'b1;
      end
    join
    if (read_edge != rise_edge + 8)
      note_error($sformatf("MOTION read presented during axil_rst_n taken at clk edge %0d, the first axil_clk edge after the reset is %0d",
                           read_edge, rise_edge + 8));
    shadow_ctrl = 2'b11;
    shadow_rows = 384;
    check_registers("after axil_rst_n with MOTION set");
    read_port.put(1);
  endtask

  task automatic probe_report();
    string names [2] = '{"FRAME_COUNT", "MOTION"};
    int old_reads;
    int new_reads;
    for (int kind = 0; kind < 2; kind++) begin
      old_reads = probes_landed[kind][0] + probes_landed[kind][1];
      new_reads = probes_landed[kind][2] + probes_landed[kind][3];
      $display("%s at frame ends: %0d probes, read at edge B %0d, B + 1 %0d, B + 2 %0d, B + 3 %0d",
               names[kind], probes_tried[kind], probes_landed[kind][0], probes_landed[kind][1],
               probes_landed[kind][2], probes_landed[kind][3]);
      if (probes_tried[kind] > 0 && old_reads + new_reads == 0
          || probes_tried[kind] > 1 && (old_reads == 0 || new_reads == 0))
        note_error($sformatf("%s probes missed the edges around their frame ends", names[kind]));
    end
    $display("MOTION reads checked: %0d", motion_reads_done);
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
    csr_expect(ADDR_MOTION, motion_words[frame_total - 1][31:0], "MOTION at the end");
    csr_expect(ADDR_STATUS, 32'(expected_status), "STATUS at the end");

    // Every frame's value was read before the next frame ended
    for (int entry = history_total - 1; entry >= 0 && !history_reset[entry]; entry--)
      if (!history_seen[entry])
        note_error($sformatf("MOTION of frame %0d was not read before the next frame end", history_count[entry] - 1));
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
    $display("slot rules: cur_ held at most %0d cycles with its slot free and %0d in all, ref_ %0d and %0d",
             cur_free_wait_max, cur_held_max, ref_free_wait_max, ref_held_max);
    if (prev_free_worst >= 0)
      $display("prev_ slot rule: %0d beats timed, longest wait once free %0d cycles (%s), %0d beats offered before their slot was free and %0d of them taken before",
               prev_timed_beats, prev_free_wait_max, prev_place(prev_free_worst), prev_held_beats, prev_early_beats);
    else
      $display("prev_ slot rule: no prev_ beat timed");
    if (prev_turn_worst >= 0)
      $display("prev_ slot rule at turns: %0d beats freed at a turn, longest wait once free %0d cycles (%s, %s)",
               prev_turn_beats, prev_turn_wait_max, prev_place(prev_turn_worst), out_place(prev_turn_out));
    table_report();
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
    one_engine = 1'b0;
    end_stalls = 1'b0;
    abort_armed = 1'b0;
    abort_at = 0;
    expect_b = 1'b0;
    expect_r = 1'b0;
    shadow_ctrl = 2'b11;
    shadow_rows = 384;
    cut_in_hold = 1'b0;
    cut_request = 1'b0;
    history_total = 0;
    read_edge = 0;
    read_waits = 0;
    probe_armed = 1'b0;
    probe_beat = 0;
    probe_release = 1'b0;
    motion_reads_done = 0;
    probes_tried = '{0, 0};
    probes_landed = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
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
      "csr": session_cases = '{"reset_a", "count", "tablewrite"};
      "heights": session_cases = '{test_name};
      "enables": session_cases = '{"enables", "reflag", "prevslot", "oneengine"};
      "malformed": session_cases = '{"malformed", "markers_a", "markers_b"};
      "single_gap": begin
        session_cases = '{"single", "gap"};
        gap_cycles = 3000;
      end
      "still_dyclamp": session_cases = '{"still", "dyclamp", "prevreuse"};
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
    if ((test_name == "csr" || test_name == "reset_axil") && !table_session)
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

    // rst_n mid-frame, at a ref beat through the synchronizer, then in a held frame end bypassed in test mode
    if (test_name == "reset_clk") begin
      cut_session(1'b0);
      fork
        run_frames(0);
        status_reads(1'b0);
      join
      wait (abort);
      clk_reset(session_cases[1], 1'b0, 1'b1);
      wait (abort);
      clk_reset(session_cases[2], 1'b1, 1'b0);
      finish_session();
    end else begin
      fork
        run_frames(0);
        release_lagging_streams();
        table_writes();
        status_reads(1'b0);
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

    probe_report();
    $display("run %s: %0d mismatches, %0d errors, %0d cycles", test_name, mismatches, errors, cycle);
    if (errors != 0 || mismatches != 0)
      stop_failed();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
