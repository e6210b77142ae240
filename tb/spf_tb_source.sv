`timescale 1ns/1ps

module spf_tb_source #(
  parameter int          DEPTH = 1 << 17,
  parameter logic [31:0] SALT  = 32'h9e37_79b9
) (
  input  logic        clk,
  input  logic        restart,
  input  int          limit,         // beats below this index may be presented
  input  int          idle_percent,  // chance of an idle cycle before each beat
  input  logic [31:0] seed,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser,
  output int          position,      // beats accepted since the last restart
  output int          beat_count
);

  logic [35:0] beats [DEPTH];        // bit 35 marks an entry the file did not fill
  logic [31:0] random_state;
  int          next_position;
  logic        idle;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = 36'h8_0000_0000;
    $readmemh(path, beats);
    beat_count = 0;
    while (beat_count < DEPTH && !beats[beat_count][35])
      beat_count++;
  endtask

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    position = 0;
    beat_count = 0;
    random_state = SALT;
  end

  // BEAT SEQUENCE
  always @(posedge clk) begin
    if (restart) begin
      position <= 0;
      tvalid <= 1'b0;
      random_state <= (seed ^ SALT) | 32'h1;
    end else begin
      next_position = position + int'(tvalid && tready);
      position <= next_position;
      if (!tvalid || tready) begin
        random_state <= shuffle(random_state);
        idle = idle_percent > 0 && int'(random_state % 100) < idle_percent;
        if (!idle && next_position < limit && next_position < beat_count) begin
          tvalid <= 1'b1;
          {tuser, tlast, tdata} <= beats[next_position][33:0];
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
