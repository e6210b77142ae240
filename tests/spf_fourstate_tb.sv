`timescale 1ns/1ps

module spf_fourstate_tb;

  localparam real PERIOD_NS = 8.695;
  localparam real DRIVE_NS = 0.2;         // inputs change this long after the edge
  localparam int  RUN_CYCLES = 4000;      // clk cycles sampled in all
  localparam int  ACCESS_LIMIT = 64;      // axil_clk cycles that a handshake may take
  localparam int  OUTPUTS = 14;           // control outputs checked

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_TABLE = 8'h40;

  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;
  localparam int CHANNEL_B = 2;
  localparam int CHANNEL_AR = 3;
  localparam int CHANNEL_R = 4;

  // CLOCKS AND RESETS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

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

  // CHECK STATE
  int    cycle;
  logic  checking;
  int    samples;
  int    unknowns;
  int    errors;
  int    accesses;
  int    unknown_count [OUTPUTS];
  int    first_unknown [OUTPUTS];
  string output_names [OUTPUTS];

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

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

  // CONTROL OUTPUT CHECK
  task automatic check_output(input int index, input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
        output_names[index] = name;
      end
      unknown_count[index]++;
    end
  endtask

  // Sampled in the middle of each clk cycle, so every axil_clk cycle is seen twice
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_output(0, "cur_tready", cur_tready);
      check_output(1, "ref_tready", ref_tready);
      check_output(2, "prev_tready", prev_tready);
      check_output(3, "out_tvalid", out_tvalid);
      check_output(4, "out_tlast", out_tlast);
      check_output(5, "out_tuser", out_tuser);
      check_output(6, "csr_awready", csr_awready);
      check_output(7, "csr_wready", csr_wready);
      check_output(8, "csr_arready", csr_arready);
      check_output(9, "csr_bvalid", csr_bvalid);
      check_output(10, "csr_rvalid", csr_rvalid);
      check_output(11, "csr_bresp", csr_bresp);
      check_output(12, "csr_rresp", csr_rresp);
      check_output(13, "scan_out", scan_out);
    end
  end

`ifdef FOURSTATE_SELFTEST
  // SELF TEST
  // csr_bresp is forced unknown for four clk cycles after the first reset, so the run must fail.
  // Icarus merges the bench variable with the port, so the force reaches the design. csr_bresp is
  // a constant there that no logic reads, so the design runs on undisturbed.
  initial begin
    @(posedge axil_rst_n);
    repeat (4) @(posedge clk);
    force csr_bresp = 2'bxx;
    repeat (4) @(posedge clk);
    release csr_bresp;
  end
`endif

  // AXI4-LITE MASTER
  function automatic logic handshake_ready(input int channel);
    case (channel)
      CHANNEL_AW: return csr_awready;
      CHANNEL_W:  return csr_wready;
      CHANNEL_B:  return csr_bvalid;
      CHANNEL_AR: return csr_arready;
      default:    return csr_rvalid;
    endcase
  endfunction

  task automatic wait_handshake(input string label, input int channel);
    int waited;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (handshake_ready(channel) !== 1'b1 && waited < ACCESS_LIMIT);
    if (handshake_ready(channel) !== 1'b1) begin
      errors++;
      $display("ERROR cycle %0d: %s not answered in %0d axil_clk cycles", cycle, label, ACCESS_LIMIT);
    end
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input int w_delay);
    fork
      begin
        #(DRIVE_NS);
        csr_awaddr = address;
        csr_awvalid = 1'b1;
        wait_handshake("write address", CHANNEL_AW);
        #(DRIVE_NS);
        csr_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) @(posedge axil_clk);
        #(DRIVE_NS);
        csr_wdata = data;
        csr_wstrb = 4'hF;
        csr_wvalid = 1'b1;
        wait_handshake("write data", CHANNEL_W);
        #(DRIVE_NS);
        csr_wvalid = 1'b0;
      end
    join
    csr_bready = 1'b1;
    wait_handshake("write response", CHANNEL_B);
    #(DRIVE_NS);
    csr_bready = 1'b0;
    accesses++;
  endtask

  task automatic csr_read(input logic [7:0] address);
    #(DRIVE_NS);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    wait_handshake("read address", CHANNEL_AR);
    #(DRIVE_NS);
    csr_arvalid = 1'b0;
    wait_handshake("read data", CHANNEL_R);
    if ($isunknown(csr_rdata)) begin
      errors++;
      $display("ERROR cycle %0d: read of %02h returned %h", cycle, address, csr_rdata);
    end
    #(DRIVE_NS);
    csr_rready = 1'b0;
    accesses++;
  endtask

  task automatic csr_sequence();
    for (int word = 0; word < 16; word++)
      csr_write(ADDR_TABLE + 8'(4 * word), 32'h4080_c0ff ^ 32'(word), word % 3);
    csr_write(ADDR_FRAME_ROWS, 32'h30, 0);
    csr_write(ADDR_CTRL, 32'h1, 2);
    csr_write(ADDR_STATUS, 32'h3F, 0);
    csr_read(ADDR_CTRL);
    csr_read(ADDR_FRAME_ROWS);
    csr_read(ADDR_STATUS);
    csr_read(ADDR_FRAME_COUNT);
    csr_read(ADDR_CONFIG);
    csr_read(ADDR_TABLE + 8'h3C);
    csr_read(8'h80);
  endtask

  // SCENARIO
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cur_tdata = '0;
    cur_tvalid = 1'b0;
    cur_tlast = 1'b0;
    cur_tuser = 1'b0;
    ref_tdata = '0;
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
    ref_tuser = 1'b0;
    prev_tdata = '0;
    prev_tvalid = 1'b0;
    prev_tlast = 1'b0;
    prev_tuser = 1'b0;
    out_tready = 1'b1;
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
    checking = 1'b0;
    samples = 0;
    unknowns = 0;
    errors = 0;
    accesses = 0;
    foreach (unknown_count[i])
      unknown_count[i] = 0;

    // Both synchronizers pass the reset after two edges and the registers clear at the third
    repeat (3) @(posedge axil_clk);
    checking = 1'b1;
    repeat (8) @(posedge axil_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // Idle, then register accesses
    repeat (200) @(posedge axil_clk);
    csr_sequence();

    // Each domain reset alone, with an access presented as its reset pin rises
    @(posedge axil_clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    csr_read(ADDR_STATUS);
    repeat (100) @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b1;
    csr_read(ADDR_CTRL);
    csr_sequence();

    // Idle to the end of the run
    while (samples < RUN_CYCLES)
      @(posedge clk);

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] != 0)
        $display("ERROR %s unknown in %0d samples, first at cycle %0d", output_names[index],
                 unknown_count[index], first_unknown[index]);
    $display("fourstate: %0d samples, %0d CSR accesses, %0d unknown output samples, %0d errors",
             samples, accesses, unknowns, errors);
    if (unknowns != 0 || errors != 0 || accesses == 0) begin
      $display("FOURSTATE FAIL");
      $fatal(1, "control outputs unknown or accesses unanswered");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
