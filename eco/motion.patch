diff --git a/design.json b/design.json
index 2380394..d13bee2 100644
--- a/design.json
+++ b/design.json
@@ -26,6 +26,7 @@
     "rtl/spf_out.sv",
     "rtl/spf_outp_seq.sv",
     "rtl/spf_output_path.sv",
+    "rtl/spf_motion.sv",
     "rtl/spf.sv"
   ],
   "inc": [],
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 77e6e57..f1ee164 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -725,6 +725,7 @@ def write_case(folder, session, result):
                 dx, dy, score_class = (int(value) for value in field[by, bx])
                 words.append(f"{score_class << 10 | (dy & 31) << 5 | (dx & 31):04x}")
     write_lines(folder / "field.hex", words)
+    write_lines(folder / "motion.hex", [f"{frame['motion']:08x}" for frame in result["frames"]])
 
     # Second table and the output under it, for the bench's table writes during blending
     if "table_b" in session:
diff --git a/model/spf_model.py b/model/spf_model.py
index 2b5afd0..8a716c1 100644
--- a/model/spf_model.py
+++ b/model/spf_model.py
@@ -203,6 +203,11 @@ def track(cur, ref, rows, lanes=DEFAULT_LANES):
     return field
 
 
+def frame_motion(field):
+    """MOTION of a frame, the sum of |dy| in bits 27:16 and of |dx| in bits 11:0."""
+    return int(np.abs(field[..., 1]).sum()) << 16 | int(np.abs(field[..., 0]).sum())
+
+
 # VECTOR FIELD
 
 def field_quarter(field, rows):
@@ -365,7 +370,8 @@ def run_streams(cur_beats, ref_beats, prev_beats, settings, table, lanes=DEFAULT
 
         out_beats.append(frame_to_beats(out_frame))
         frames.append({"number": number, "rows": rows, "start": start, "track_en": track_en,
-                       "blend_en": blend_en, "field": field, "cur": cur_frame, "out": out_frame})
+                       "blend_en": blend_en, "field": field, "motion": frame_motion(field), "cur": cur_frame,
+                       "out": out_frame})
 
     if cur.remaining():
         raise StreamStall(f"cur stream has {cur.remaining()} beats beyond its last frame")
diff --git a/rtl/spf.sv b/rtl/spf.sv
index 1a5aded..adafd1c 100644
--- a/rtl/spf.sv
+++ b/rtl/spf.sv
@@ -63,8 +63,8 @@ module spf #(
   import spf_pkg::*;
 
   // RESETS
-  // The clk domain's reset has one retimed copy for each stream input, the SRAM ports, the tracker, the
-  // output side and the frame queue with the status.
+  // The clk domain's reset has one retimed copy for each stream input, the SRAM ports, the tracker and the
+  // output side, and one that the frame queue, the status and the frame motion share.
   logic [6:0] resets;
   logic [2:0] input_reset;
   logic       bufs_reset;
@@ -112,6 +112,8 @@ module spf #(
   logic [5:0]   stream_error;
   logic [15:0]  frame_count;
   logic         frame_done;
+  logic         status_gclk;
+  logic [23:0]  motion;
 
   spf_csr #(
     .LANES (LANES)
@@ -139,6 +141,7 @@ module spf #(
     .rready       (csr_rready),
     .status       (status),
     .frame_count  (frame_count),
+    .motion       (motion),
     .status_clear (status_clear),
     .track_en     (track_en),
     .blend_en     (blend_en),
@@ -154,7 +157,8 @@ module spf #(
     .clear       (status_clear),
     .frame_done  (frame_done),
     .status      (status),
-    .frame_count (frame_count)
+    .frame_count (frame_count),
+    .gclk        (status_gclk)
   );
 
   // FRAME QUEUE
@@ -296,6 +300,8 @@ module spf #(
   logic [4:0]  vs_wr_dx;
   logic [4:0]  vs_wr_dy;
   logic [2:0]  vs_wr_class;
+  logic        vs_wr_last;
+  logic        vs_write_clk;
   logic [11:0] vs_rows_done;
   logic [11:0] vs_rows_freed;
 
@@ -328,6 +334,7 @@ module spf #(
     .vs_wr_dx      (vs_wr_dx),
     .vs_wr_dy      (vs_wr_dy),
     .vs_wr_class   (vs_wr_class),
+    .vs_wr_last    (vs_wr_last),
     .vs_rows_done  (vs_rows_done),
     .vs_rows_freed (vs_rows_freed)
   );
@@ -351,6 +358,7 @@ module spf #(
     .vs_wr_dx       (vs_wr_dx),
     .vs_wr_dy       (vs_wr_dy),
     .vs_wr_class    (vs_wr_class),
+    .vs_write_clk   (vs_write_clk),
     .vs_rows_done   (vs_rows_done),
     .vs_rows_freed  (vs_rows_freed),
     .cur_rd_valid   (outp_cur_rd_valid),
@@ -372,4 +380,18 @@ module spf #(
     .out_tuser      (out_tuser)
   );
 
+  // FRAME MOTION
+  spf_motion u_motion (
+    .clk         (clk),
+    .write_clk   (vs_write_clk),
+    .status_clk  (status_gclk),
+    .reset       (reset),
+    .write_valid (vs_wr_valid),
+    .write_last  (vs_wr_last),
+    .write_dx    (vs_wr_dx),
+    .write_dy    (vs_wr_dy),
+    .frame_done  (frame_done),
+    .motion      (motion)
+  );
+
 endmodule
diff --git a/rtl/spf_correlator.sv b/rtl/spf_correlator.sv
index 9627de7..9acce1b 100644
--- a/rtl/spf_correlator.sv
+++ b/rtl/spf_correlator.sv
@@ -28,6 +28,7 @@ module spf_correlator import spf_pkg::*; #(
   output logic [4:0]  vs_wr_dx,
   output logic [4:0]  vs_wr_dy,
   output logic [2:0]  vs_wr_class,
+  output logic        vs_wr_last,    // column 15 of the frame's last block row
   output logic [11:0] vs_rows_done,
   input  logic [11:0] vs_rows_freed
 );
@@ -473,6 +474,7 @@ module spf_correlator import spf_pkg::*; #(
   assign vs_wr_dx = norm_wr_dx;
   assign vs_wr_dy = norm_wr_dy;
   assign vs_wr_class = norm_wr_class;
+  assign vs_wr_last = vs_wr_valid && vs_wr_col == 4'd15 && (skip_q ? last_block_row : job_bottom_q);
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/spf_csr.sv b/rtl/spf_csr.sv
index dfe5681..7d3a172 100644
--- a/rtl/spf_csr.sv
+++ b/rtl/spf_csr.sv
@@ -25,6 +25,7 @@ module spf_csr #(
   input  logic         rready,
   input  logic [5:0]   status,
   input  logic [15:0]  frame_count,
+  input  logic [23:0]  motion,      // {sum of |dy|, sum of |dx|}
   output logic [5:0]   status_clear,
   output logic         track_en,
   output logic         blend_en,
@@ -37,6 +38,8 @@ module spf_csr #(
   localparam logic [5:0] STATUS      = 6'h02;
   localparam logic [5:0] FRAME_COUNT = 6'h03;
   localparam logic [5:0] CONFIG      = 6'h04;
+  localparam logic [5:0] MOTION      = 6'h05;
+  localparam logic [7:0] REVISION    = 8'd1;
 
   // WRITE HANDSHAKE
   logic        awready_q;
@@ -221,7 +224,8 @@ module spf_csr #(
       FRAME_ROWS:  read_value = {23'd0, frame_rows_q};
       STATUS:      read_value = {26'd0, status};
       FRAME_COUNT: read_value = {16'd0, frame_count};
-      CONFIG:      read_value = {27'd0, 5'(LANES)};
+      CONFIG:      read_value = {16'd0, REVISION, 3'd0, 5'(LANES)};
+      MOTION:      read_value = {4'd0, motion[23:12], 4'd0, motion[11:0]};
       default:     read_value = (read_index[5:4] == 2'b01) ? table_word : 32'd0;
     endcase
   end
diff --git a/rtl/spf_motion.sv b/rtl/spf_motion.sv
new file mode 100644
index 0000000..f324979
--- /dev/null
+++ b/rtl/spf_motion.sv
@@ -0,0 +1,67 @@
+// Frame motion sums from the vector writes, queued to the output's frame end.
+module spf_motion (
+  input  logic        clk,
+  input  logic        write_clk,      // vector store's gated write clock
+  input  logic        status_clk,     // status unit's gated clock
+  input  logic        reset,
+  input  logic        write_valid,
+  input  logic        write_last,     // last vector of a frame
+  input  logic [4:0]  write_dx,
+  input  logic [4:0]  write_dy,
+  input  logic        frame_done,
+  output logic [23:0] motion          // {sum of |dy|, sum of |dx|}
+);
+
+  logic [11:0] acc_dx_q;
+  logic [11:0] acc_dy_q;
+  logic [1:0]  write_pointer_q;
+  logic [1:0]  read_pointer_q;
+  logic [23:0] entry_q [4];           // not reset
+  logic [23:0] motion_q;
+  logic [4:0]  dx_magnitude;
+  logic [4:0]  dy_magnitude;
+  logic [11:0] sum_dx;
+  logic [11:0] sum_dy;
+
+  // SUMS WITH THIS VECTOR
+  assign dx_magnitude = write_dx[4] ? -write_dx : write_dx;
+  assign dy_magnitude = write_dy[4] ? -write_dy : write_dy;
+  assign sum_dx = acc_dx_q + 12'(dx_magnitude);
+  assign sum_dy = acc_dy_q + 12'(dy_magnitude);
+
+  // ACCUMULATOR AND WRITE POINTER
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      acc_dx_q <= 12'd0;
+      acc_dy_q <= 12'd0;
+      write_pointer_q <= 2'd0;
+    end else if (write_valid) begin
+      acc_dx_q <= write_last ? 12'd0 : sum_dx;
+      acc_dy_q <= write_last ? 12'd0 : sum_dy;
+      if (write_last) begin
+        write_pointer_q <= write_pointer_q + 2'd1;
+      end
+    end
+  end
+
+  // QUEUE
+  always_ff @(posedge write_clk) begin
+    if (write_last) begin
+      entry_q[write_pointer_q] <= {sum_dy, sum_dx};
+    end
+  end
+
+  // MOTION AND READ POINTER
+  always_ff @(posedge status_clk) begin
+    if (reset) begin
+      motion_q <= 24'd0;
+      read_pointer_q <= 2'd0;
+    end else if (frame_done) begin
+      motion_q <= entry_q[read_pointer_q];
+      read_pointer_q <= read_pointer_q + 2'd1;
+    end
+  end
+
+  assign motion = reset ? 24'd0 : motion_q;
+
+endmodule
diff --git a/rtl/spf_output_path.sv b/rtl/spf_output_path.sv
index 2a4228c..9afad1d 100644
--- a/rtl/spf_output_path.sv
+++ b/rtl/spf_output_path.sv
@@ -23,6 +23,7 @@ module spf_output_path import spf_pkg::*; (
   input  logic [4:0]   vs_wr_dx,
   input  logic [4:0]   vs_wr_dy,
   input  logic [2:0]   vs_wr_class,
+  output logic         vs_write_clk,
   input  logic [11:0]  vs_rows_done,
   output logic [11:0]  vs_rows_freed,
 
@@ -143,6 +144,7 @@ module spf_output_path import spf_pkg::*; (
     .write_dx     (vs_wr_dx),
     .write_dy     (vs_wr_dy),
     .write_class  (vs_wr_class),
+    .write_clk    (vs_write_clk),
     .upper_slot   (pixel_upper_slot),
     .lower_slot   (pixel_lower_slot),
     .column       (pixel_column),
diff --git a/rtl/spf_status.sv b/rtl/spf_status.sv
index 917e626..d7fe589 100644
--- a/rtl/spf_status.sv
+++ b/rtl/spf_status.sv
@@ -7,7 +7,8 @@ module spf_status (
   input  logic [5:0]  clear,               // one axil_clk cycle per write-one-to-clear
   input  logic        frame_done,
   output logic [5:0]  status,
-  output logic [15:0] frame_count
+  output logic [15:0] frame_count,
+  output logic        gclk                 // gated clock of the flags and the counter
 );
 
   logic [5:0]  sticky_q;
@@ -15,7 +16,6 @@ module spf_status (
   logic [5:0]  clear_edge;
   logic [15:0] count_q;
   logic        gate_enable;
-  logic        gclk;
 
   // CLOCK GATE
   assign gate_enable = reset | frame_done | (|error) | (|clear);
diff --git a/rtl/spf_vector_store.sv b/rtl/spf_vector_store.sv
index 8d4f961..5d03c9d 100644
--- a/rtl/spf_vector_store.sv
+++ b/rtl/spf_vector_store.sv
@@ -10,6 +10,7 @@ module spf_vector_store (
   input  logic [4:0] write_dx,
   input  logic [4:0] write_dy,
   input  logic [2:0] write_class,
+  output logic       write_clk,     // gated, runs on writes only
 
   // COLUMN READS FOR THE FIELD
   input  logic [1:0] upper_slot,
@@ -26,7 +27,6 @@ module spf_vector_store (
 
   logic [9:0] vector_q [3][16];
   logic [2:0] class_q  [3][16];
-  logic       write_clk;
 
   // ENTRIES
   spf_clock_gate u_gate_write (
diff --git a/scripts/model_selftest.py b/scripts/model_selftest.py
index 09070e5..1adef01 100644
--- a/scripts/model_selftest.py
+++ b/scripts/model_selftest.py
@@ -137,6 +137,23 @@ def test_field():
     check("qx(31, 0)", int(qx[0, 31]), 0)
 
 
+# FRAME MOTION
+
+def test_motion():
+    field = model.zero_field(32)
+    field[1, 4, :2] = (3, -5)
+    field[0, 9, :2] = (-2, 1)
+    check("motion", model.frame_motion(field), 6 << 16 | 5)
+
+    # The largest sums, 384 blocks at 21 lanes, must fit their 12 bits.
+    field = model.zero_field(384)
+    field[..., 0] = -10
+    field[..., 1] = -8
+    value = model.frame_motion(field)
+    check("motion of the largest field", value, 3072 << 16 | 3840)
+    check("motion bits outside the sums", value & ~0x0FFF0FFF, 0)
+
+
 # WARP AND BLEND
 
 def test_warp_blend():
@@ -202,7 +219,7 @@ def main():
     parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="case folder to compare")
     arguments = parser.parse_args()
 
-    for test in (test_lg, test_score, test_peak, test_track, test_field, test_warp_blend, test_rows):
+    for test in (test_lg, test_score, test_peak, test_track, test_field, test_motion, test_warp_blend, test_rows):
         test()
     test_cases(pathlib.Path(arguments.cases))
 
diff --git a/tb/spf_tb.sv b/tb/spf_tb.sv
index c5a1355..a7c09b8 100644
--- a/tb/spf_tb.sv
+++ b/tb/spf_tb.sv
@@ -9,6 +9,7 @@ module spf_tb;
   localparam int  REPORT_LIMIT = 8;
   localparam int  ROW_CYCLES = 267;       // output row of the worst field, row start included
   localparam int  CUT_BEAT = 26 * 64 + 17; // ref beat of the last ref frame at which reset_clk cuts a session
+  localparam int  CUT_HOLD_CYCLES = 16000;  // reset_clk cuts its second session this long into a held frame end
   localparam int  LAG_FRAME = 5;          // reflag: first cur frame offered while ref lags
   localparam int  BLOCK_LIMIT = 4500;     // cycles a block, the specification's throughput
   localparam int  SWEEP_BEAT = 48;        // first beat of a row at which a swept stall starts
@@ -17,13 +18,19 @@ module spf_tb;
   localparam int  SLOT_CYCLES = 16;       // a beat whose slot is free is taken within this
   localparam int  HOLD_LIMIT = 72000;     // one block-row step, 16 x 4,500 cycles
   localparam int  WRITES_MAX = 64;        // table writes a session can record
+  localparam int  HISTORY_MAX = 512;      // frame ends and resets a run can record
+  localparam int  HELD_READ_CYCLES = 8192; // between status reads while the output is held
+  localparam int  LONG_HOLD_FRAME = 1;    // heights: frame whose last beat is held while the next is tracked
 
   localparam logic [7:0] ADDR_CTRL = 8'h00;
   localparam logic [7:0] ADDR_FRAME_ROWS = 8'h04;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0C;
   localparam logic [7:0] ADDR_CONFIG = 8'h10;
+  localparam logic [7:0] ADDR_MOTION = 8'h14;
   localparam logic [7:0] ADDR_TABLE = 8'h40;
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] CONFIG_WORD = {16'd0, REVISION, 3'd0, 5'(LANES)};
 
   // RUN SETTINGS
   string  test_name;
@@ -97,6 +104,7 @@ module spf_tb;
   logic [11:0] frame_words [MAX_FRAMES];
   logic [32:0] count_words [5];
   logic [8:0]  status_words [1];
+  logic [32:0] motion_words [MAX_FRAMES];
   int          out_count;
   int          frame_total;
   int          field_total;
@@ -142,6 +150,8 @@ module spf_tb;
   logic        abort_armed;
   int          abort_at;                  // ref beat at which rst_n is asserted
   logic        abort;
+  logic        cut_in_hold;               // the session is cut while the probe holds a frame end
+  logic        cut_request;
   logic [1:0]  shadow_ctrl;
   int          shadow_rows;
   logic [7:0]  table_now [64];
@@ -164,6 +174,25 @@ module spf_tb;
   int          old_latest;                // latest pixel, counted from the write's edge, with the old entry
   int          new_earliest;
 
+  // STATUS READ STATE
+  semaphore    read_port = new(1);        // one reader of the AXI4-Lite slave at a time
+  longint      read_edge;                 // clk edge of the last read's address handshake
+  int          read_waits;                // axil_clk edges that handshake took
+  longint      history_edge [HISTORY_MAX];
+  logic [31:0] history_motion [HISTORY_MAX];
+  logic [15:0] history_count [HISTORY_MAX];
+  logic        history_reset [HISTORY_MAX];
+  logic        history_seen [HISTORY_MAX]; // a MOTION read returned the frame's value
+  int          history_total;
+  logic        probe_armed;               // the sink holds out_ beat probe_beat until probe_release
+  int          probe_beat;
+  logic        probe_release;
+  logic        frame_end_probes;
+  logic        long_hold_seen;
+  int          motion_reads_done;
+  int          probes_tried [2];          // FRAME_COUNT, MOTION
+  int          probes_landed [2][4];      // by read edge minus frame end edge B
+
   // SOURCE STATE
   int          cur_position;
   int          ref_position;
@@ -387,7 +416,7 @@ module spf_tb;
   assign clk_settling = !rst_n || rst_samples != 4'hF;
   assign axil_quiet = !axil_rst_samples[2] && !axil_rst_samples[1];
   assign axil_settling = !axil_rst_n || axil_rst_samples != 4'hF;
-  assign abort = abort_armed && ref_position >= abort_at;
+  assign abort = abort_armed && (cut_in_hold ? cut_request : ref_position >= abort_at);
 
   // TABLE WRITES DURING BLENDING
   // With out_tready held high, pixel k of a beat taken at edge B read its coefficient in the cycle that
@@ -498,6 +527,9 @@ module spf_tb;
   end
 
   always @(posedge clk) begin
+    logic holding;
+    holding = probe_armed && !probe_release
+              && out_index + int'(out_tvalid && out_tready && !clk_quiet) == probe_beat;
     rst_samples <= {rst_samples[2:0], rst_n};
     if (clk_quiet && (cur_tready || ref_tready || prev_tready || out_tvalid))
       note_error($sformatf("clk domain in reset but tready cur %b ref %b prev %b, out_tvalid %b",
@@ -548,6 +580,10 @@ module spf_tb;
         if (out_frames_done < frame_total && out_index + 1 == out_frame_base[out_frames_done + 1]) begin
           out_frames_done <= out_frames_done + 1;
           $display("out frame %0d complete at cycle %0d", out_frames_done, cycle);
+
+          // A frame that ends once rst_n has fallen never counts
+          if (rst_n)
+            note_history(cycle + 1, motion_words[out_frames_done][31:0], 16'(out_frames_done + 1), 1'b0);
         end
         out_index <= out_index + 1;
       end
@@ -562,7 +598,7 @@ module spf_tb;
       // Stalls come in bursts of up to 48 cycles, long enough to fill the output buffer
       if (stall_left > 0)
         stall_left <= stall_left - 1;
-      else if (int'(sink_random % 100) < stall_percent)
+      else if (int'(sink_random % 100) < stall_percent && !(probe_armed && out_index == probe_beat))
         stall_left <= 1 + int'(sink_random[31:16] % 48);
 
       // Swept stalls
@@ -573,7 +609,7 @@ module spf_tb;
           && out_index % 64 == SWEEP_BEAT + (out_index / 128) % 16)
         stall_left <= SWEEP_CYCLES + (out_index / 64) % 2;
     end
-    out_tready <= stall_left == 0;
+    out_tready <= stall_left == 0 && !holding;
   end
 
   // AXI4-LITE PORT CHECKS
@@ -735,7 +771,7 @@ module spf_tb;
   endfunction
 
   assign hold_timed = idle_percent == 0 && stall_percent == 0 && !stall_sweep && !prev_paced && !ref_lagging
-                      && gap_cycles == 0;
+                      && gap_cycles == 0 && !long_hold_seen;
 
   always @(posedge clk) begin
     logic free;
@@ -871,8 +907,13 @@ module spf_tb;
     csr_araddr = address;
     csr_arvalid = 1'b1;
     csr_rready = 1'b1;
-    do @(posedge axil_clk); while (!csr_arready);
+    read_waits = 0;
+    do begin
+      @(posedge axil_clk);
+      read_waits++;
+    end while (!csr_arready);
     ar_edge = axil_cycle;
+    read_edge = cycle;
     #(DRIVE_NS);
     csr_arvalid = 1'b0;
     expect_r = 1'b1;
@@ -897,6 +938,73 @@ module spf_tb;
       note_error($sformatf("%s: read %02h gave %08h, expected %08h", label, address, data, expected));
   endtask
 
+  // FRAME_COUNT AND MOTION
+  // Both registers step at edge B + 1 for a frame whose last out_ beat is taken at clk edge B, and
+  // read 0 from the edge at which rst_n takes effect (the third after the pin falls, the first in test
+  // mode). The history keeps these events for the whole run, and a read returns the state in force
+  // before the edge of its address handshake. At the reset's own edge either value is accepted.
+  function automatic void note_history(input longint from_edge, input logic [31:0] motion, input logic [15:0] count,
+                                       input logic is_reset);
+    if (history_total >= HISTORY_MAX) begin
+      note_error("history of frame ends and resets is full");
+      return;
+    end
+    history_edge[history_total] = from_edge;
+    history_motion[history_total] = motion;
+    history_count[history_total] = count;
+    history_reset[history_total] = is_reset;
+    history_seen[history_total] = 1'b0;
+    history_total++;
+  endfunction
+
+  always @(posedge clk)
+    if (rst_samples[0] && !rst_n)
+      note_history(test_mode ? cycle : cycle + 2, 32'h0, 16'h0, 1'b1);
+
+  function automatic int history_at(input longint read_at);
+    int found;
+    found = -1;
+    for (int i = 0; i < history_total; i++)
+      if (history_edge[i] < read_at && (found < 0 || history_edge[i] >= history_edge[found]))
+        found = i;
+    return found;
+  endfunction
+
+  function automatic logic reset_edge_at(input longint read_at);
+    for (int i = 0; i < history_total; i++)
+      if (history_reset[i] && history_edge[i] == read_at)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic [31:0] status_value(input logic [7:0] address, input int entry);
+    if (entry < 0)
+      return 32'h0;
+    return address == ADDR_MOTION ? history_motion[entry] : {16'd0, history_count[entry]};
+  endfunction
+
+  task automatic status_expect(input logic [7:0] address, input string label, output logic [31:0] data);
+    int entry;
+    logic [31:0] expected;
+    csr_read(address, data);
+    entry = history_at(read_edge);
+    expected = status_value(address, entry);
+    if (data !== expected && !(reset_edge_at(read_edge) && data === 32'h0)) begin
+      note_error($sformatf("%s: read %02h at clk edge %0d gave %08h, expected %08h (%s at edge %0d)", label, address,
+                           read_edge, data, expected, entry < 0 || history_reset[entry] ? "reset" : "frame end",
+                           entry < 0 ? 0 : history_edge[entry] - 1));
+    end else if (address == ADDR_MOTION) begin
+      motion_reads_done++;
+      if (entry >= 0 && data === history_motion[entry])
+        history_seen[entry] = 1'b1;
+    end
+  endtask
+
+  task automatic status_check(input logic [7:0] address, input string label);
+    logic [31:0] data;
+    status_expect(address, label, data);
+  endtask
+
   // Leaves the read data waiting (rready low), so that a reset finds the read in progress.
   task automatic csr_read_address_only(input logic [7:0] address);
     #(DRIVE_NS);
@@ -929,17 +1037,14 @@ module spf_tb;
 
   task automatic check_registers(input string label);
     logic [31:0] data;
-    int done_before;
     csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, label);
     csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), label);
     csr_read(ADDR_STATUS, data);
     if ((data & ~32'(expected_status)) != 0)
       note_error($sformatf("%s: STATUS %08h has bits outside the expected %02h", label, data, expected_status));
-    done_before = out_frames_done;
-    csr_read(ADDR_FRAME_COUNT, data);
-    if (data > 32'(out_frames_done) || data + 1 < 32'(done_before))
-      note_error($sformatf("%s: FRAME_COUNT %0d with %0d frames received", label, data, out_frames_done));
-    csr_expect(ADDR_CONFIG, 32'(LANES), label);
+    status_check(ADDR_FRAME_COUNT, label);
+    status_check(ADDR_MOTION, label);
+    csr_expect(ADDR_CONFIG, CONFIG_WORD, label);
     check_table(label);
   endtask
 
@@ -960,10 +1065,14 @@ module spf_tb;
     int cur_first;
     int ref_first;
     int prev_first;
+    string cases;
 
+    // A patched copy of the sources names its own case folder.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     case_name = name;
     prev_paced = name == "prevlag";
-    directory = {"tests/cases/", name, "/"};
+    directory = {cases, "/", name, "/"};
     foreach (out_beats[i])
       out_beats[i] = 36'h8_0000_0000;
     foreach (field_words[i])
@@ -975,13 +1084,16 @@ module spf_tb;
     foreach (count_words[i])
       count_words[i] = 33'h1_0000_0000;
     status_words[0] = 9'h100;
+    foreach (motion_words[i])
+      motion_words[i] = 33'h1_0000_0000;
     foreach (entry_used[i])
       entry_used[i] = 1'b0;
 
     if (!file_exists({directory, "out.hex"}) || !file_exists({directory, "cur.hex"}) ||
         !file_exists({directory, "ref.hex"}) || !file_exists({directory, "prev.hex"}) ||
         !file_exists({directory, "table.hex"}) || !file_exists({directory, "frames.hex"}) ||
-        !file_exists({directory, "counts.hex"}) || !file_exists({directory, "status.hex"})) begin
+        !file_exists({directory, "counts.hex"}) || !file_exists({directory, "status.hex"}) ||
+        !file_exists({directory, "motion.hex"})) begin
       $display("ERROR case %s: a file of the case is missing in %s", name, directory);
       stop_failed();
     end
@@ -994,6 +1106,7 @@ module spf_tb;
     $readmemh({directory, "frames.hex"}, frame_words);
     $readmemh({directory, "counts.hex"}, count_words);
     $readmemh({directory, "status.hex"}, status_words);
+    $readmemh({directory, "motion.hex"}, motion_words);
     if (file_exists({directory, "field.hex"}))
       $readmemh({directory, "field.hex"}, field_words);
 
@@ -1085,8 +1198,6 @@ module spf_tb;
     if (idle_percent > 0 || stall_percent > 0)
       session_cycles *= 2;
     session_cycles += longint'(gap_cycles) * frame_total;
-    void'($value$plusargs("watchdog=%d", session_cycles));
-    watchdog_cycles = cycle + session_cycles;
 
     // Streams of the reflag DMA, released by release_lagging_streams
     ref_lagging = name == "reflag";
@@ -1127,13 +1238,61 @@ module spf_tb;
         end
         field_base += frame_rows[frame];
       end
-    end else if (test_name == "csr" || table_session) begin
-      note_error($sformatf("field.hex of %s holds %0d blocks, frames.hex implies %0d", name, field_total,
-                           out_frame_base[frame_total] / 64));
     end
+    check_motion_words(name);
+
+    frame_end_probes = !print_figure && !table_session;
+    long_hold_seen = 1'b0;
+    if (test_name == "heights")
+      session_cycles += HOLD_LIMIT;
+    void'($value$plusargs("watchdog=%d", session_cycles));
+    watchdog_cycles = cycle + session_cycles;
     $display("case %s: %0d frames, %0d out beats, cycle limit %0d", name, frame_total, out_count, watchdog_cycles);
   endtask
 
+  // motion.hex holds one word a frame, and each must be the sums of its frame's vectors in field.hex
+  function automatic void check_motion_words(input string name);
+    int lines;
+    int block;
+    int dx;
+    int dy;
+    int sum_dx;
+    int sum_dy;
+    logic [31:0] expected;
+    lines = 0;
+    while (lines < MAX_FRAMES && !motion_words[lines][32])
+      lines++;
+    if (lines != frame_total)
+      note_error($sformatf("motion.hex of %s holds %0d words, frames.hex %0d frames", name, lines, frame_total));
+    if (field_total != out_frame_base[frame_total] / 64)
+      note_error($sformatf("field.hex of %s holds %0d blocks, frames.hex implies %0d", name, field_total,
+                           out_frame_base[frame_total] / 64));
+    block = 0;
+    for (int frame = 0; frame < frame_total && frame < lines; frame++) begin
+      sum_dx = 0;
+      sum_dy = 0;
+
+      // A frame of H rows has H blocks
+      for (int count = 0; count < frame_rows[frame] && block < field_total; count++) begin
+        dx = int'($signed(field_words[block][4:0]));
+        dy = int'($signed(field_words[block][9:5]));
+        sum_dx += dx < 0 ? -dx : dx;
+        sum_dy += dy < 0 ? -dy : dy;
+        block++;
+      end
+      expected = {4'd0, 12'(sum_dy), 4'd0, 12'(sum_dx)};
+      if (motion_words[frame][31:0] != expected)
+        note_error($sformatf("motion.hex of %s frame %0d: %08h, field.hex gives %08h", name, frame,
+                             motion_words[frame][31:0], expected));
+      if ((frame_is_start[frame] || !frame_ctrl[frame][0]) && motion_words[frame][31:0] != 32'h0)
+        note_error($sformatf("motion.hex of %s frame %0d: %08h for a frame without tracking", name, frame,
+                             motion_words[frame][31:0]));
+      if ((motion_words[frame][31:0] & 32'hF000_F000) != 0)
+        note_error($sformatf("motion.hex of %s frame %0d: %08h sets bits 31:28 or 15:12", name, frame,
+                             motion_words[frame][31:0]));
+    end
+  endfunction
+
   task automatic write_table(input logic every_word);
     logic [31:0] word_value;
     for (int word = 0; word < 16; word++) begin
@@ -1195,10 +1354,12 @@ module spf_tb;
   endtask
 
   task automatic run_hook(input int frame);
+    read_port.get(1);
     if (test_name == "csr")
       csr_checks(frame);
     else if (test_name == "reset_axil")
       axil_reset_checks(frame);
+    read_port.put(1);
   endtask
 
   task automatic run_frames(input int first);
@@ -1387,7 +1548,7 @@ module spf_tb;
   endtask
 
   task automatic csr_checks(input int frame);
-    logic [7:0] unmapped [8] = '{8'h14, 8'h18, 8'h20, 8'h3C, 8'h80, 8'h84, 8'hC0, 8'hFC};
+    logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h3C, 8'h80, 8'h84, 8'hC0, 8'hFC};
     logic [31:0] random_state;
     logic [31:0] old_word;
     logic [31:0] new_word;
@@ -1411,7 +1572,15 @@ module spf_tb;
     csr_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
     csr_write(ADDR_CONFIG, 32'h0);
     csr_write(ADDR_STATUS, 32'h0);
+    csr_write(ADDR_MOTION, 32'hFFFF_FFFF);
     check_registers("after writes to read-only registers");
+    csr_write(ADDR_MOTION, 32'h0);
+    status_check(ADDR_MOTION, "MOTION after a write of 0");
+    fork
+      csr_write_timed(ADDR_MOTION, 32'h0FFF_0FFF, 4'hF, 0, 0, write_edge);
+      status_check(ADDR_MOTION, "MOTION written and read together");
+    join
+    status_check(ADDR_MOTION, "MOTION after a write during a read");
 
     // FRAME_ROWS and CTRL written during a frame
     write_expect(ADDR_FRAME_ROWS, 32'h0, 32'd16, "FRAME_ROWS of 0");
@@ -1522,29 +1691,37 @@ module spf_tb;
   task automatic clk_reset(input string name, input logic bypass, input logic cut);
     @(posedge axil_clk);
     #(DRIVE_NS);
-    $display("rst_n asserted at cycle %0d with test_mode %b, out beat %0d and ref beat %0d of %s", cycle,
-             bypass, out_index, ref_position, case_name);
+    $display("rst_n asserted at cycle %0d with test_mode %b, out beat %0d and ref beat %0d of %s, FRAME_COUNT %0d and MOTION %08h",
+             cycle, bypass, out_index, ref_position, case_name, status_value(ADDR_FRAME_COUNT, history_at(cycle + 1)),
+             status_value(ADDR_MOTION, history_at(cycle + 1)));
     rst_n = 1'b0;
     test_mode = bypass;
     repeat (3) @(posedge axil_clk);
 
     #(DRIVE_NS);
     abort_armed = 1'b0;
+    cut_in_hold = 1'b0;
+    cut_request = 1'b0;
     source_restart = 1'b1;
     sink_restart = 1'b1;
+    probe_armed = 1'b0;
+    probe_release = 1'b0;
     load_case(name);
     if (cut)
-      cut_session();
+      cut_session(1'b1);
     release_frames(0);
     @(posedge axil_clk);
     #(DRIVE_NS);
     source_restart = 1'b0;
     sink_restart = 1'b0;
+    read_port.get(1);
     csr_expect(ADDR_STATUS, 32'h0, "STATUS during rst_n");
     csr_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT during rst_n");
+    csr_expect(ADDR_MOTION, 32'h0, "MOTION during rst_n");
     csr_expect(ADDR_CTRL, {30'd0, shadow_ctrl}, "CTRL kept through rst_n");
     csr_expect(ADDR_FRAME_ROWS, 32'(shadow_rows), "FRAME_ROWS kept through rst_n");
     check_table("TABLE kept through rst_n");
+    read_port.put(1);
     write_table(1'b0);
     apply_settings(0);
     repeat (4) @(posedge axil_clk);
@@ -1553,7 +1730,7 @@ module spf_tb;
 
     @(posedge axil_clk);
     fork
-      csr_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT in the first cycle after rst_n");
+      status_reads(1'b1);
       run_frames(1);
       release_lagging_streams();
       table_writes();
@@ -1565,13 +1742,19 @@ module spf_tb;
     join
   endtask
 
-  // Arms rst_n for the ref beat CUT_BEAT of the session's last ref frame, which is mid-frame and, with
-  // three frames, after the first tracked frame has begun its output.
-  task automatic cut_session();
-    if (side_frames == 0)
-      note_error($sformatf("case %s has no ref frame to cut", case_name));
+  // Arms rst_n for the ref beat CUT_BEAT of the session's last ref frame, which is mid-frame. In a hold,
+  // rst_n comes instead while the probe holds the last beat of the frame before the last one, once the
+  // tracker has written part of the last frame's vectors. The held frame's sums then wait in the design
+  // and the last frame's are half summed.
+  task automatic cut_session(input logic in_hold);
+    if (side_frames == 0 || in_hold && frame_total < 3)
+      note_error($sformatf("case %s has too few frames to cut", case_name));
+    cut_in_hold = in_hold;
+    cut_request = 1'b0;
     abort_at = ref_frame_base[side_frames - 1] + CUT_BEAT;
     abort_armed = 1'b1;
+    if (in_hold)
+      watchdog_cycles += CUT_HOLD_CYCLES;
   endtask
 
   // LAGGING REF STREAM
@@ -1595,6 +1778,190 @@ module spf_tb;
              cur_position - cur_frame_base[LAG_FRAME], LAG_FRAME);
   endtask
 
+  // STATUS READS
+  // FRAME_COUNT and MOTION are read at the session start, around and after every frame end, and while
+  // the output is held. Each read is judged against the history at the edge of its address handshake.
+  task automatic status_reads(input logic after_reset);
+    read_port.get(1);
+    status_check(ADDR_MOTION, after_reset ? "MOTION in the first cycle after rst_n" : "MOTION before the first frame end");
+    status_check(ADDR_FRAME_COUNT, "FRAME_COUNT before the first frame end");
+    read_port.put(1);
+
+    for (int frame = 0; frame < frame_total; frame++) begin
+      if (frame_end_probes)
+        frame_end_probe(frame);
+      while (out_frames_done <= frame && !abort)
+        @(posedge clk);
+      if (abort)
+        return;
+
+      // Software's matching pair: FRAME_COUNT before and after MOTION
+      read_port.get(1);
+      status_check(ADDR_FRAME_COUNT, "FRAME_COUNT before MOTION");
+      status_check(ADDR_MOTION, "MOTION after a frame end");
+      status_check(ADDR_FRAME_COUNT, "FRAME_COUNT after MOTION");
+      read_port.put(1);
+
+      if (test_name == "heights" && frame == LONG_HOLD_FRAME && frame + 1 < frame_total) begin
+        while (tuser_count <= frame + 1 && !abort)
+          @(posedge clk);
+        if (abort)
+          return;
+        $display("frame %0d began its output %0d cycles after frame %0d ended", frame + 1,
+                 tuser_last - history_edge[history_total - 1] + 1, frame);
+      end
+      if (test_name == "reset_axil" && frame == 1)
+        axil_reset_motion();
+    end
+  endtask
+
+  // Offsets E - B of successive probes. At 0 and 1 the read takes the last axil_clk edge with the old
+  // value, at 2 and 3 the first with the new. B + 1 lies between axil_clk edges at 0 and 2, on one at
+  // 1 and 3.
+  localparam int PROBE_OFFSETS [4] = '{0, 3, 1, 2};
+
+  // The sink holds the frame's last beat. The probe releases it so that the beat is taken at the clk
+  // edge B that puts the read's address handshake E at the planned offset. MOTION is read where the
+  // frame's value differs from the value before, FRAME_COUNT elsewhere. In heights the beat is held
+  // for a block-row step first, so that the tracker finishes the next frame while this one waits, and
+  // reset_clk cuts a session during such a hold.
+  task automatic frame_end_probe(input int frame);
+    int last_beat;
+    int kind;
+    int offset;
+    int lead;
+    int entry;
+    int hold_cycles;
+    longint held_from;
+    logic [31:0] data;
+    logic [7:0] address;
+
+    last_beat = out_frame_base[frame + 1] - 1;
+    probe_beat = last_beat;
+    probe_release = 1'b0;
+    probe_armed = 1'b1;
+    while (!(out_index == last_beat && out_tvalid && !out_tready) && !abort)
+      @(posedge clk);
+    if (abort)
+      return;
+
+    // Output held while the tracker goes on
+    hold_cycles = 0;
+    if (test_name == "heights" && frame == LONG_HOLD_FRAME)
+      hold_cycles = HOLD_LIMIT;
+    if (cut_in_hold && frame == frame_total - 2)
+      hold_cycles = CUT_HOLD_CYCLES;
+    if (hold_cycles > 0) begin
+      long_hold_seen = 1'b1;
+      held_from = cycle;
+      $display("out beat %0d held from cycle %0d", last_beat, cycle);
+      while (cycle < held_from + longint'(hold_cycles)) begin
+        repeat (HELD_READ_CYCLES) @(posedge clk);
+        read_port.get(1);
+        status_check(ADDR_MOTION, "MOTION with the output held");
+        status_check(ADDR_FRAME_COUNT, "FRAME_COUNT with the output held");
+        read_port.put(1);
+      end
+      if (cut_in_hold) begin
+        #(DRIVE_NS);
+        cut_request = 1'b1;
+        return;
+      end
+    end
+
+    while (stall_left != 0 && !abort)
+      @(posedge clk);
+    read_port.get(1);
+    if (abort) begin
+      read_port.put(1);
+      return;
+    end
+    kind = motion_words[frame][31:0] != status_value(ADDR_MOTION, history_at(cycle + 1)) ? 1 : 0;
+    address = kind == 1 ? ADDR_MOTION : ADDR_FRAME_COUNT;
+    offset = PROBE_OFFSETS[probes_tried[kind] % 4];
+    probes_tried[kind]++;
+
+    // The read before, of the other register, gives the edges that the slave takes to accept an address
+    status_expect(kind == 1 ? ADDR_FRAME_COUNT : ADDR_MOTION, "read before a frame end", data);
+    lead = 2 + 2 * read_waits - offset;
+    @(posedge axil_clk);
+    fork
+      begin
+        repeat (lead) @(posedge clk);
+        #(DRIVE_NS);
+        probe_release = 1'b1;
+      end
+      begin
+        repeat (2) @(posedge axil_clk);
+        status_expect(address, kind == 1 ? "MOTION at a frame end" : "FRAME_COUNT at a frame end", data);
+      end
+    join
+    while (out_index <= last_beat && !abort)
+      @(posedge clk);
+    probe_armed = 1'b0;
+    read_port.put(1);
+    if (abort)
+      return;
+
+    entry = history_total - 1;
+    if (history_reset[entry] || history_count[entry] != 16'(frame + 1)) begin
+      note_error($sformatf("frame %0d end not found for the probe", frame));
+    end else begin
+      if (read_edge - history_edge[entry] + 1 >= 0 && read_edge - history_edge[entry] + 1 <= 3)
+        probes_landed[kind][read_edge - history_edge[entry] + 1]++;
+      $display("frame %0d ends at clk edge %0d, %s read at edge %0d gave %08h", frame, history_edge[entry] - 1,
+               kind == 1 ? "MOTION" : "FRAME_COUNT", read_edge, data);
+    end
+  endtask
+
+  // axil_rst_n alone while MOTION holds a tracked frame's value. A MOTION read presented during the
+  // reset must be taken in the first axil_clk cycle after it, and return the value unchanged.
+  task automatic axil_reset_motion();
+    longint rise_edge;
+    while (released_frames < frame_total || cur_position <= cur_frame_base[frame_total - 1])
+      @(posedge clk);
+    read_port.get(1);
+    @(posedge axil_clk);
+    #(DRIVE_NS);
+    $display("axil_rst_n asserted at cycle %0d with MOTION %08h", cycle,
+             status_value(ADDR_MOTION, history_at(cycle + 1)));
+    axil_rst_n = 1'b0;
+    repeat (3) @(posedge axil_clk);
+    fork
+      status_check(ADDR_MOTION, "MOTION in the first cycle after axil_rst_n");
+      begin
+        repeat (4) @(posedge axil_clk);
+        rise_edge = cycle;
+        #(DRIVE_NS);
+        axil_rst_n = 1'b1;
+      end
+    join
+    if (read_edge != rise_edge + 8)
+      note_error($sformatf("MOTION read presented during axil_rst_n taken at clk edge %0d, the first axil_clk edge after the reset is %0d",
+                           read_edge, rise_edge + 8));
+    shadow_ctrl = 2'b11;
+    shadow_rows = 384;
+    check_registers("after axil_rst_n with MOTION set");
+    read_port.put(1);
+  endtask
+
+  task automatic probe_report();
+    string names [2] = '{"FRAME_COUNT", "MOTION"};
+    int old_reads;
+    int new_reads;
+    for (int kind = 0; kind < 2; kind++) begin
+      old_reads = probes_landed[kind][0] + probes_landed[kind][1];
+      new_reads = probes_landed[kind][2] + probes_landed[kind][3];
+      $display("%s at frame ends: %0d probes, read at edge B %0d, B + 1 %0d, B + 2 %0d, B + 3 %0d",
+               names[kind], probes_tried[kind], probes_landed[kind][0], probes_landed[kind][1],
+               probes_landed[kind][2], probes_landed[kind][3]);
+      if (probes_tried[kind] > 0 && old_reads + new_reads == 0
+          || probes_tried[kind] > 1 && (old_reads == 0 || new_reads == 0))
+        note_error($sformatf("%s probes missed the edges around their frame ends", names[kind]));
+    end
+    $display("MOTION reads checked: %0d", motion_reads_done);
+  endtask
+
   // END OF A SESSION
   task automatic finish_session();
     int waited;
@@ -1616,7 +1983,13 @@ module spf_tb;
     @(posedge axil_clk);
 
     csr_expect(ADDR_FRAME_COUNT, 32'(frame_total % 65536), "FRAME_COUNT at the end");
+    csr_expect(ADDR_MOTION, motion_words[frame_total - 1][31:0], "MOTION at the end");
     csr_expect(ADDR_STATUS, 32'(expected_status), "STATUS at the end");
+
+    // Every frame's value was read before the next frame ended
+    for (int entry = history_total - 1; entry >= 0 && !history_reset[entry]; entry--)
+      if (!history_seen[entry])
+        note_error($sformatf("MOTION of frame %0d was not read before the next frame end", history_count[entry] - 1));
     remaining = expected_status;
     for (int bit_index = 0; bit_index < 6; bit_index++) begin
       if (remaining[bit_index]) begin
@@ -1691,6 +2064,17 @@ module spf_tb;
     expect_r = 1'b0;
     shadow_ctrl = 2'b11;
     shadow_rows = 384;
+    cut_in_hold = 1'b0;
+    cut_request = 1'b0;
+    history_total = 0;
+    read_edge = 0;
+    read_waits = 0;
+    probe_armed = 1'b0;
+    probe_beat = 0;
+    probe_release = 1'b0;
+    motion_reads_done = 0;
+    probes_tried = '{0, 0};
+    probes_landed = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
     out_index = 0;
     out_frames_done = 0;
     tuser_count = 0;
@@ -1764,10 +2148,13 @@ module spf_tb;
     repeat (3) @(posedge axil_clk);
     write_table(1'b1);
 
-    // rst_n mid-frame of the ref input, once through the synchronizer and once bypassed in test mode
+    // rst_n mid-frame, at a ref beat through the synchronizer, then in a held frame end bypassed in test mode
     if (test_name == "reset_clk") begin
-      cut_session();
-      run_frames(0);
+      cut_session(1'b0);
+      fork
+        run_frames(0);
+        status_reads(1'b0);
+      join
       wait (abort);
       clk_reset(session_cases[1], 1'b0, 1'b1);
       wait (abort);
@@ -1778,6 +2165,7 @@ module spf_tb;
         run_frames(0);
         release_lagging_streams();
         table_writes();
+        status_reads(1'b0);
       join
       finish_session();
       hook_frame = -1;
@@ -1792,6 +2180,7 @@ module spf_tb;
       end
     end
 
+    probe_report();
     $display("run %s: %0d mismatches, %0d errors, %0d cycles", test_name, mismatches, errors, cycle);
     if (errors != 0 || mismatches != 0)
       stop_failed();
diff --git a/tests/cases/count/motion.hex b/tests/cases/count/motion.hex
new file mode 100644
index 0000000..a1e59ca
--- /dev/null
+++ b/tests/cases/count/motion.hex
@@ -0,0 +1,13 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff --git a/tests/cases/dyclamp/motion.hex b/tests/cases/dyclamp/motion.hex
new file mode 100644
index 0000000..c4dd6f8
--- /dev/null
+++ b/tests/cases/dyclamp/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+02000060
diff --git a/tests/cases/enables/motion.hex b/tests/cases/enables/motion.hex
new file mode 100644
index 0000000..4d131fe
--- /dev/null
+++ b/tests/cases/enables/motion.hex
@@ -0,0 +1,6 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+0000001e
+00000000
+00000027
diff --git a/tests/cases/faint/motion.hex b/tests/cases/faint/motion.hex
new file mode 100644
index 0000000..7c31b2a
--- /dev/null
+++ b/tests/cases/faint/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+007e0056
diff --git a/tests/cases/gap/motion.hex b/tests/cases/gap/motion.hex
new file mode 100644
index 0000000..8db0ead
--- /dev/null
+++ b/tests/cases/gap/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+00220030
diff --git a/tests/cases/heights/motion.hex b/tests/cases/heights/motion.hex
new file mode 100644
index 0000000..863b0a1
--- /dev/null
+++ b/tests/cases/heights/motion.hex
@@ -0,0 +1,6 @@
+// generated by model/gen_cases.py
+00000000
+0000001c
+00000015
+00000000
+0049005b
diff --git a/tests/cases/lanes13/motion.hex b/tests/cases/lanes13/motion.hex
new file mode 100644
index 0000000..fe88770
--- /dev/null
+++ b/tests/cases/lanes13/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+0046006c
diff --git a/tests/cases/lanes21/motion.hex b/tests/cases/lanes21/motion.hex
new file mode 100644
index 0000000..91190a6
--- /dev/null
+++ b/tests/cases/lanes21/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+004b009a
diff --git a/tests/cases/malformed/motion.hex b/tests/cases/malformed/motion.hex
new file mode 100644
index 0000000..21f1c9d
--- /dev/null
+++ b/tests/cases/malformed/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+00000018
+00000016
diff --git a/tests/cases/markers_a/motion.hex b/tests/cases/markers_a/motion.hex
new file mode 100644
index 0000000..929d88f
--- /dev/null
+++ b/tests/cases/markers_a/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
diff --git a/tests/cases/markers_b/motion.hex b/tests/cases/markers_b/motion.hex
new file mode 100644
index 0000000..929d88f
--- /dev/null
+++ b/tests/cases/markers_b/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
diff --git a/tests/cases/negcorr/motion.hex b/tests/cases/negcorr/motion.hex
new file mode 100644
index 0000000..e67de52
--- /dev/null
+++ b/tests/cases/negcorr/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+0028001c
diff --git a/tests/cases/prevlag/motion.hex b/tests/cases/prevlag/motion.hex
new file mode 100644
index 0000000..42f2116
--- /dev/null
+++ b/tests/cases/prevlag/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+0280005a
diff --git a/tests/cases/reflag/motion.hex b/tests/cases/reflag/motion.hex
new file mode 100644
index 0000000..8064150
--- /dev/null
+++ b/tests/cases/reflag/motion.hex
@@ -0,0 +1,8 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000022
diff --git a/tests/cases/reset_a/motion.hex b/tests/cases/reset_a/motion.hex
new file mode 100644
index 0000000..9564aa4
--- /dev/null
+++ b/tests/cases/reset_a/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+0000001e
+00000018
diff --git a/tests/cases/reset_b/motion.hex b/tests/cases/reset_b/motion.hex
new file mode 100644
index 0000000..1f042ac
--- /dev/null
+++ b/tests/cases/reset_b/motion.hex
@@ -0,0 +1,3 @@
+// generated by model/gen_cases.py
+00000000
+00220025
diff --git a/tests/cases/reset_c/motion.hex b/tests/cases/reset_c/motion.hex
new file mode 100644
index 0000000..801658e
--- /dev/null
+++ b/tests/cases/reset_c/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+002c0036
+00200031
diff --git a/tests/cases/single/motion.hex b/tests/cases/single/motion.hex
new file mode 100644
index 0000000..13ecf63
--- /dev/null
+++ b/tests/cases/single/motion.hex
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py
+00000000
diff --git a/tests/cases/still/motion.hex b/tests/cases/still/motion.hex
new file mode 100644
index 0000000..929d88f
--- /dev/null
+++ b/tests/cases/still/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+00000000
+00000000
diff --git a/tests/cases/tablewrite/motion.hex b/tests/cases/tablewrite/motion.hex
new file mode 100644
index 0000000..72f8872
--- /dev/null
+++ b/tests/cases/tablewrite/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+003b005c
+002c0051
diff --git a/tests/cases/workload/motion.hex b/tests/cases/workload/motion.hex
new file mode 100644
index 0000000..0749086
--- /dev/null
+++ b/tests/cases/workload/motion.hex
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py
+00000000
+001e0032
+00210029
+00220041
diff --git a/tests/cases/worstfield/motion.hex b/tests/cases/worstfield/motion.hex
new file mode 100644
index 0000000..7bea63c
--- /dev/null
+++ b/tests/cases/worstfield/motion.hex
@@ -0,0 +1,4 @@
+// generated by model/gen_cases.py
+00000000
+008000b4
+008000b4
