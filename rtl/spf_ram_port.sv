// Request register and read-over-write arbitration for one SRAM.
module spf_ram_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_valid,
  input  logic        read_claim,        // read_valid or a read that the requester cancelled late
  input  logic [8:0]  read_addr,
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_ack,
  output logic        ram_en,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata
);

  logic        en_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  // A write waits for any claimed read, even one that is cancelled, so that the grant does not wait for
  // the cancel.
  assign write_ack = write_valid & ~read_claim;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= read_valid | write_ack;
      we_q <= write_ack;
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (read_valid) begin
      addr_q <= read_addr;
    end else if (write_valid) begin
      addr_q <= write_addr;
    end
  end

  // The data follow the pending write whether or not it wins, which keeps the grant off their enable.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      wdata_q <= write_data;
    end
  end

  assign ram_en    = en_q;
  assign ram_we    = we_q;
  assign ram_addr  = addr_q;
  assign ram_wdata = wdata_q;

  // CHECKS
  always @(posedge clk) begin
    if (!reset && read_valid) begin
      assert (read_claim) else $error("SRAM read without a claim");
    end
  end

endmodule
