// The logic that the motion ECO adds to release 1.2's netlist, on that netlist's registers and nets.
module spf_motion_delta (
  // CLOCKS OF THE NEW REGISTERS
  input  logic        clk,                // free clk tree
  input  logic        write_clk,          // branch of u_outp.u_vectors.u_gate_write
  input  logic        status_clk,         // branch of u_status.u_gate_status

  // RELEASE 1.2 REGISTERS AND NETS
  input  logic        reset,              // u_rst_sync.g_copy[3].reset_q
  input  logic        norm_valid,         // u_corr.u_norm.wr_valid_q
  input  logic [4:0]  write_dx,           // u_corr.u_norm.wr_dx_q
  input  logic [4:0]  write_dy,           // u_corr.u_norm.wr_dy_q
  input  logic        skip,               // u_corr.skip_q
  input  logic [3:0]  phase,              // u_corr.phase_q
  input  logic [4:0]  block_row,          // u_corr.block_row_q
  input  logic [4:0]  frame_bands,        // bits 8:4 of u_frames.frame_q[0], the tracked frame's rows
  input  logic        job_bottom,         // u_corr.job_bottom_q
  input  logic [3:0]  job_column,         // u_corr.job_bx_q
  input  logic        frame_done,         // u_outp.u_out.frame_done
  input  logic [7:2]  araddr,             // csr_araddr
  input  logic [11:0] read_low,           // D inputs of u_csr.rdata_q[11:0]
  input  logic [27:16] read_high,         // D inputs of u_csr.rdata_q[27:16]

  // NEW D INPUTS OF THOSE REGISTERS
  output logic [11:0] motion_low,
  output logic [27:16] motion_high
);

  logic        write_valid;
  logic        last_block_row;
  logic [3:0]  write_column;
  logic        write_last;
  logic [23:0] motion;
  logic        read_motion;
  logic        read_config;

  // VECTOR WRITE
  // As the correlator gives it, from the registers themselves: the net at the vector store's gate
  // comes through release 1.2's slow fanout tree of skip_q, 6.5 ns into the cycle at the slow corner.
  assign write_valid = norm_valid || skip;

  // LAST VECTOR OF A FRAME
  // As the correlator of revision 1 gives it: column 15 of the frame's last block row, from the
  // normalizer or from the rows that a start frame or a frame with tracking off writes.
  assign last_block_row = block_row == frame_bands - 5'd1;
  assign write_column = skip ? phase : job_column;
  assign write_last = write_valid && write_column == 4'd15 && (skip ? last_block_row : job_bottom);

  spf_motion u_motion (
    .clk         (clk),
    .write_clk   (write_clk),
    .status_clk  (status_clk),
    .reset       (reset),
    .write_valid (write_valid),
    .write_last  (write_last),
    .write_dx    (write_dx),
    .write_dy    (write_dy),
    .frame_done  (frame_done),
    .motion      (motion)
  );

  // READ DATA
  // Release 1.2 reads 0 at MOTION's address and 0 in CONFIG's bits 15:8, so the new read data of
  // revision 1 are the old ones ORed with MOTION and REVISION. The other bits keep their logic.
  assign read_motion = araddr == 6'h05;
  assign read_config = araddr == 6'h04;
  assign motion_low = read_low | (read_motion ? motion[11:0] : 12'd0) | (read_config ? 12'h100 : 12'd0);
  assign motion_high = read_high | (read_motion ? motion[23:12] : 12'd0);

endmodule
