// Read queue of the warp: prev word reads, operand capture and beat launch.
module spf_warp_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // SAMPLES FROM THE FIELD PIPELINE
  input  logic        sample_valid,
  input  logic [2:0]  sample_x,
  input  logic        sample_row_start,
  input  logic        sample_row_end,
  input  logic        sample_first_row,
  input  logic        sample_last_row,
  input  logic [2:0]  sample_class,
  input  logic [1:0]  sample_ax,
  input  logic [1:0]  sample_ay,
  input  logic        sample_swap,
  input  logic        sample_dup,
  input  logic [1:0]  sample_need,
  input  logic [3:0]  sample_row0,
  input  logic [3:0]  sample_row1,
  input  logic [4:0]  sample_word_a,
  input  logic [4:0]  sample_word_b,
  input  logic [2:0]  sample_byte_a,
  input  logic [2:0]  sample_byte_b,
  output logic        room,

  // OUTPUT CREDITS
  input  logic        credit_one,
  input  logic        credit_two,

  // PREV READS
  output logic [1:0]  prev_rd_valid,
  output logic [1:0]  prev_rd_claim,     // a read is wanted, before a restart cancels it
  output logic [8:0]  prev_rd_addr0,
  output logic [8:0]  prev_rd_addr1,
  input  logic [63:0] prev0_rdata,
  input  logic [63:0] prev1_rdata,

  // LAUNCHED PIXEL
  output logic        launch,
  output logic        launch_beat,
  output logic [7:0]  launch_upper_left,
  output logic [7:0]  launch_upper_right,
  output logic [7:0]  launch_lower_left,
  output logic [7:0]  launch_lower_right,
  output logic [1:0]  launch_ax,
  output logic [1:0]  launch_ay,
  output logic [2:0]  launch_class,
  output logic [2:0]  launch_x,
  output logic        launch_row_start,
  output logic        launch_row_end,
  output logic        launch_first_row,
  output logic        launch_last_row,
  output logic        row_launched,      // the last pixel of a row launches

  output logic        busy,
  output logic        active_next
);

  localparam int SLOTS = 8;
  localparam int ELIGIBLE = 7;  // slots 0..6 may read

  // SLOT CONTENTS
  logic       valid_q    [SLOTS];
  logic [2:0] x_q        [SLOTS];
  logic       row_start_q [SLOTS];
  logic       row_end_q  [SLOTS];
  logic       first_q    [SLOTS];
  logic       last_q     [SLOTS];
  logic [2:0] class_q    [SLOTS];
  logic [1:0] ax_q       [SLOTS];
  logic [1:0] ay_q       [SLOTS];
  logic       swap_q     [SLOTS];
  logic       dup_q      [SLOTS];
  logic [1:0] need_q     [SLOTS];
  logic [3:0] row_q      [SLOTS][2];
  logic [4:0] word_q     [SLOTS][2];  // [0] left pixel xa, [1] right pixel xb
  logic [2:0] byte_q     [SLOTS][2];

  // An operand is addressed as [slot][sram][pixel]. Its age counts cycles since the read of its word
  // was requested (0: not requested). The word sits in rdata at age 3, so the byte is taken then.
  logic [2:0] age_q      [ELIGIBLE][2][2];
  logic [7:0] data_q     [ELIGIBLE][2][2];

  logic [3:0] count_q;
  logic [1:0] remain_q;  // pixels of the launching beat still to go

  // LAST REQUEST
  // Operands join a read one cycle after it is made, by comparing their word with the registered
  // request, which keeps the tag compare out of the request path.
  logic       request_q [2];
  logic [8:0] request_tag_q [2];
  logic [8:0] tag [ELIGIBLE][2][2];
  logic       joins [ELIGIBLE][2][2];

  always_comb begin
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          tag[slot][sram][side] = {row_q[slot][sram], word_q[slot][side]};
          joins[slot][sram][side] = request_q[sram] && (tag[slot][sram][side] == request_tag_q[sram]);
        end
      end
    end
  end

  // BEAT LAUNCH
  // An operand that joins a read made in the previous cycle counts as age 1.
  logic beat_ready;
  logic [1:0] remain_next;

  always_comb begin
    beat_ready = (remain_q == 2'd0) && credit_one;
    for (int slot = 0; slot < 4; slot++) begin
      beat_ready = beat_ready && valid_q[slot];
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          if (need_q[slot][sram]) begin
            if (slot == 3) begin
              beat_ready = beat_ready && ((age_q[slot][sram][side] != 3'd0) || joins[slot][sram][side]) && (age_q[slot][sram][side] <= 3'd6);
            end else begin
              beat_ready = beat_ready && (age_q[slot][sram][side] >= 3'(4 - slot)) && (age_q[slot][sram][side] <= 3'd6);
            end
          end
        end
      end
    end
  end

  assign launch_beat = beat_ready;
  assign launch = beat_ready || (remain_q != 2'd0);
  assign remain_next = beat_ready ? 2'd3 : ((remain_q != 2'd0) ? remain_q - 2'd1 : 2'd0);

  // ELIGIBLE SLOTS
  // A slot may request reads when its beat holds an output credit: the first unlaunched beat needs one
  // credit, the beat behind it two. Beats enter whole and in order, so the first unlaunched beat holds
  // the slots from remain_q to remain_q + 3 and the next beat those above. The slots' pixel positions
  // are not needed, which keeps the wide x_q fanout off the read and age logic.
  logic [3:0] first_slot;
  logic front [ELIGIBLE];
  logic behind [ELIGIBLE];
  logic eligible [ELIGIBLE];

  assign first_slot = {2'b0, remain_q};

  always_comb begin
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      front[slot] = (4'(slot) >= first_slot) && (4'(slot) <= first_slot + 4'd3);
      behind[slot] = (4'(slot) >= first_slot + 4'd4);
      if (front[slot]) begin
        eligible[slot] = valid_q[slot] && credit_one;
      end else begin
        eligible[slot] = valid_q[slot] && behind[slot] && credit_two;
      end
    end
  end

  // READ SELECTION
  // Each SRAM reads the first operand in queue order that is needed and not yet requested.
  logic       request [2];
  logic [8:0] request_tag [2];
  logic       idle [ELIGIBLE][2][2];
  logic       read_valid [2];
  logic       restart;
  logic       front_stale;

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      request[sram] = 1'b0;
      request_tag[sram] = '0;
      for (int slot = 0; slot < ELIGIBLE; slot++) begin
        for (int side = 0; side < 2; side++) begin
          idle[slot][sram][side] = eligible[slot] && need_q[slot][sram] && (age_q[slot][sram][side] == 3'd0);
        end
      end
      for (int slot = ELIGIBLE - 1; slot >= 0; slot--) begin
        for (int side = 1; side >= 0; side--) begin
          if (idle[slot][sram][side] && !joins[slot][sram][side]) begin
            request[sram] = 1'b1;
            request_tag[sram] = tag[slot][sram][side];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q[0] <= 1'b0;
      request_q[1] <= 1'b0;
    end else begin
      request_q[0] <= read_valid[0];
      request_q[1] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    request_tag_q[0] <= request_tag[0];
    request_tag_q[1] <= request_tag[1];
  end

  // No read is made in a cycle that restarts the first unlaunched beat: operands that joined it would
  // break the pixel order of the restarted reads.
  assign restart = front_stale && !beat_ready;
  assign read_valid[0] = request[0] && !restart;
  assign read_valid[1] = request[1] && !restart;
  assign prev_rd_valid = {read_valid[1], read_valid[0]};
  assign prev_rd_claim = {request[1], request[0]};
  assign prev_rd_addr0 = request_tag[0];
  assign prev_rd_addr1 = request_tag[1];

  // OPERAND UPDATE
  // An operand is stale when its beat can no longer launch within the age limit: the first unlaunched
  // beat launches at the earliest once the launching beat is out (next cycle if none is), a beat
  // further back at its queue position, one cycle later when nothing launches now. A stale operand in
  // the first unlaunched beat restarts all reads of that beat, so that they are made again in pixel
  // order. Stale operands further back are dropped one by one.
  logic [2:0]  age_new  [ELIGIBLE][2][2];
  logic [7:0]  data_new [ELIGIBLE][2][2];
  logic [63:0] word_in  [2];
  logic        stale    [ELIGIBLE][2][2];
  logic [3:0]  front_wait;
  logic [2:0]  byte_select;

  assign word_in[0] = prev0_rdata;
  assign word_in[1] = prev1_rdata;
  assign front_wait = (remain_q == 2'd0) ? 4'd1 : {2'b0, remain_q};

  always_comb begin
    front_stale = 1'b0;
    byte_select = '0;
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          if (front[slot]) begin
            stale[slot][sram][side] = (age_q[slot][sram][side] != 3'd0) && ({1'b0, age_q[slot][sram][side]} + front_wait > 4'd6);
          end else begin
            stale[slot][sram][side] = behind[slot] && (age_q[slot][sram][side] != 3'd0)
                                    && ({1'b0, age_q[slot][sram][side]} + first_slot + 4'd4 > (launch ? 4'd6 : 4'd5));
          end
          if (front[slot] && stale[slot][sram][side]) begin
            front_stale = 1'b1;
          end

          // Capture
          byte_select = byte_q[slot][side];
          if (age_q[slot][sram][side] == 3'd3) begin
            data_new[slot][sram][side] = word_in[sram][8 * byte_select +: 8];
          end else begin
            data_new[slot][sram][side] = data_q[slot][sram][side];
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          if ((front[slot] && restart) || (!front[slot] && stale[slot][sram][side])) begin
            age_new[slot][sram][side] = 3'd0;
          end else if (age_q[slot][sram][side] == 3'd7) begin
            age_new[slot][sram][side] = 3'd7;
          end else if (age_q[slot][sram][side] != 3'd0) begin
            age_new[slot][sram][side] = age_q[slot][sram][side] + 3'd1;
          end else if (idle[slot][sram][side] && joins[slot][sram][side]) begin
            age_new[slot][sram][side] = 3'd2;
          end else begin
            age_new[slot][sram][side] = 3'd0;
          end
        end
      end
    end
  end

  // CLOCK GATES
  // The enables cover the launch without using it, because the launch ends the worst path of the
  // block. A launch needs slot 0 valid or a beat under way. Without a launch, an operand changes only
  // while its slot is valid or its age is not 0, and a reset in mid-frame can leave ages to run out.
  logic slots_enable;
  logic operands_enable;
  logic slots_clk;
  logic operands_clk;
  logic slot_valid_any;
  logic age_any;

  always_comb begin
    slot_valid_any = 1'b0;
    age_any = 1'b0;
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      slot_valid_any = slot_valid_any || valid_q[slot];
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          age_any = age_any || (age_q[slot][sram][side] != 3'd0);
        end
      end
    end
  end

  assign slots_enable = (sample_valid && room) || valid_q[0] || (remain_q != 2'd0);
  assign operands_enable = slot_valid_any || (remain_q != 2'd0) || age_any;

  spf_clock_gate u_gate_slots (
    .clk         (clk),
    .enable      (slots_enable),
    .test_enable (scan_en),
    .gclk        (slots_clk)
  );

  spf_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (operands_enable),
    .test_enable (scan_en),
    .gclk        (operands_clk)
  );

  // SHIFT AND ENTRY
  // The entry slot is decoded for both outcomes of the launch, which then only selects, because the
  // launch is the latest signal of the queue and moves every slot.
  logic       enter;
  logic       entry_hold [SLOTS];        // slot of the entering sample when nothing launches
  logic       entry_shift [SLOTS];       // likewise when a pixel launches
  logic [3:0] count_next;
  logic       room_q;

  assign room = room_q;
  assign enter = sample_valid && room;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_hold[slot] = enter && (count_q == 4'(slot));
      entry_shift[slot] = enter && (count_q == 4'(slot + 1));
    end
  end

  always_ff @(posedge slots_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (launch ? entry_shift[slot] : entry_hold[slot]) begin
        x_q[slot] <= sample_x;
        row_start_q[slot] <= sample_row_start;
        row_end_q[slot] <= sample_row_end;
        first_q[slot] <= sample_first_row;
        last_q[slot] <= sample_last_row;
        class_q[slot] <= sample_class;
        ax_q[slot] <= sample_ax;
        ay_q[slot] <= sample_ay;
        swap_q[slot] <= sample_swap;
        dup_q[slot] <= sample_dup;
        need_q[slot] <= sample_need;
        row_q[slot][0] <= sample_row0;
        row_q[slot][1] <= sample_row1;
        word_q[slot][0] <= sample_word_a;
        word_q[slot][1] <= sample_word_b;
        byte_q[slot][0] <= sample_byte_a;
        byte_q[slot][1] <= sample_byte_b;
      end else if (launch && (slot < SLOTS - 1)) begin
        x_q[slot] <= x_q[slot + 1];
        row_start_q[slot] <= row_start_q[slot + 1];
        row_end_q[slot] <= row_end_q[slot + 1];
        first_q[slot] <= first_q[slot + 1];
        last_q[slot] <= last_q[slot + 1];
        class_q[slot] <= class_q[slot + 1];
        ax_q[slot] <= ax_q[slot + 1];
        ay_q[slot] <= ay_q[slot + 1];
        swap_q[slot] <= swap_q[slot + 1];
        dup_q[slot] <= dup_q[slot + 1];
        need_q[slot] <= need_q[slot + 1];
        for (int side = 0; side < 2; side++) begin
          row_q[slot][side] <= row_q[slot + 1][side];
          word_q[slot][side] <= word_q[slot + 1][side];
          byte_q[slot][side] <= byte_q[slot + 1][side];
        end
      end
    end
  end

  // An entering sample starts with age 0, which makes its data a don't care, so the data follow the
  // launch alone.
  always_ff @(posedge operands_clk) begin
    for (int slot = 0; slot < ELIGIBLE; slot++) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          if (launch) begin
            if (entry_shift[slot] || (slot == ELIGIBLE - 1)) begin
              age_q[slot][sram][side] <= 3'd0;
            end else begin
              age_q[slot][sram][side] <= age_new[slot + 1][sram][side];
            end
          end else if (entry_hold[slot]) begin
            age_q[slot][sram][side] <= 3'd0;
          end else begin
            age_q[slot][sram][side] <= age_new[slot][sram][side];
          end
          if (launch && (slot < ELIGIBLE - 1)) begin
            data_q[slot][sram][side] <= data_new[slot + 1][sram][side];
          end else begin
            data_q[slot][sram][side] <= data_new[slot][sram][side];
          end
        end
      end
    end
  end

  // OCCUPANCY
  // The room flag is kept in a flop, because it holds the whole field pipeline.
  assign count_next = count_q - 4'(launch) + 4'(enter);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      room_q <= 1'b1;
      remain_q <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        valid_q[slot] <= 1'b0;
      end
    end else begin
      count_q <= count_next;
      room_q <= (count_next != 4'd8);
      remain_q <= remain_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        valid_q[slot] <= launch ? (4'(slot + 1) < count_q + 4'(enter))
                                : (4'(slot) < count_q + 4'(enter));
      end
    end
  end

  // HEAD PIXEL
  logic [7:0] upper_left;
  logic [7:0] upper_right;
  logic [7:0] lower_left;
  logic [7:0] lower_right;

  assign upper_left = swap_q[0] ? data_q[0][1][0] : data_q[0][0][0];
  assign upper_right = swap_q[0] ? data_q[0][1][1] : data_q[0][0][1];
  assign lower_left = swap_q[0] ? data_q[0][0][0] : data_q[0][1][0];
  assign lower_right = swap_q[0] ? data_q[0][0][1] : data_q[0][1][1];
  assign launch_upper_left = upper_left;
  assign launch_upper_right = upper_right;
  assign launch_lower_left = dup_q[0] ? upper_left : lower_left;
  assign launch_lower_right = dup_q[0] ? upper_right : lower_right;
  assign launch_ax = ax_q[0];
  assign launch_ay = ay_q[0];
  assign launch_class = class_q[0];
  assign launch_x = x_q[0];
  assign launch_row_start = row_start_q[0];
  assign launch_row_end = row_end_q[0];
  assign launch_first_row = first_q[0];
  assign launch_last_row = last_q[0];

  // The last pixel of a row launches while remain_q is 1. Every read of the row was made before its last
  // beat launched, so the sequencer may release the persisted rows that only this row still used. The
  // flag is decoded from flops, which keeps it off the launch path.
  assign row_launched = (remain_q == 2'd1) && row_end_q[0];

  assign busy = (count_q != 4'd0);
  assign active_next = (count_next != 4'd0);

  // LATENCY CHECKS
  // The beat leaves the output register 7 cycles after its first pixel launches, and a read is at the
  // macro one cycle after its request. An operand of age A at the launch of pixel k therefore arrives
  // at the output A - k + 6 cycles after its read: at most 12 cycles when A <= 6 + k.
  always @(posedge clk) begin
    if (!reset && launch) begin
      for (int sram = 0; sram < 2; sram++) begin
        for (int side = 0; side < 2; side++) begin
          if (need_q[0][sram]) begin
            assert (age_q[0][sram][side] >= 3'd4) else $error("warp operand launched before its word arrived");
            assert ({1'b0, age_q[0][sram][side]} <= 4'd6 + 4'(x_q[0][1:0])) else $error("warp operand older than the 12-cycle limit");
          end
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset && valid_q[slot] && (4'(slot) >= first_slot)) begin
        assert (x_q[slot][1:0] == 2'(4'(slot) - first_slot))
          else $error("warp queue beats are not whole and in order");
      end
    end
  end

endmodule
