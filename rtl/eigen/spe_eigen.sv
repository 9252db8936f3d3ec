// Eigen partition: cyclic complex Jacobi decomposition of one 16x16 covariance.
//
// A job loads the covariance into SRAM 0 beside an identity W and runs 90
// rounds of 8 disjoint rotations. Each round is a row pass from SRAM 0 into
// SRAM 1 and a column pass back, with W rotated in one of them and the
// round-robin index move applied on the writes. The next round's angles are
// computed while the column pass writes the diagonal blocks, and at the end the
// four largest diagonal values pick the rows of W that are sent out.
module spe_eigen #(
  parameter int ROT_PIPES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [4:0]   job_user,
  input  logic         cov_valid,
  output logic         cov_ready,
  input  logic [127:0] cov_data,
  input  logic         cov_last,
  output logic         evo_valid,
  input  logic         evo_ready,
  output logic [127:0] evo_data,
  output logic [4:0]   evo_user,
  output logic         evo_last
);

  localparam int SLOT_CYCLES = (8 + ROT_PIPES - 1) / ROT_PIPES;
  localparam int LAST_ROUND = 89;
  localparam int ENTRY_BITS = 27;
  localparam int TAG_BITS = 5;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] SELECT = 3'd3;
  localparam logic [2:0] UNLOAD = 3'd4;

  // position of an index after a round
  function automatic logic [3:0] moved(input logic [3:0] position);
    case (position)
      4'd0: return 4'd0;
      4'd1: return 4'd2;
      4'd2: return 4'd4;
      4'd3: return 4'd1;
      4'd4: return 4'd6;
      4'd5: return 4'd3;
      4'd6: return 4'd8;
      4'd7: return 4'd5;
      4'd8: return 4'd10;
      4'd9: return 4'd7;
      4'd10: return 4'd12;
      4'd11: return 4'd9;
      4'd12: return 4'd14;
      4'd13: return 4'd11;
      4'd14: return 4'd15;
      default: return 4'd13;
    endcase
  endfunction

  // index that lands on a position after a round
  function automatic logic [3:0] source_of(input logic [3:0] position);
    for (int index = 0; index < 16; index++) begin
      if (moved(4'(index)) == position) begin
        return 4'(index);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [31:0] element(input logic [255:0] word, input int index);
    return word[32*index +: 32];
  endfunction

  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------
  // reset and job
  logic         reset;
  logic [2:0]   state;
  logic [2:0]   state_next;
  logic         job_accept;
  logic [4:0]   user;
  logic         load_finished;
  logic         run_finished;
  logic         select_start;
  logic         select_done;
  logic         unload_finished;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  assign job_accept = job_valid && job_ready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (job_accept) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_finished) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (run_finished) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        if (select_done && !select_start) begin
          state_next = UNLOAD;
        end
      end
      default: begin
        if (unload_finished) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      job_ready <= 1'b0;
      select_start <= 1'b0;
    end else begin
      state <= state_next;
      job_ready <= state_next == IDLE;
      select_start <= state == RUN && state_next == SELECT;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      user <= job_user;
    end
  end

  // ---------------------------------------------------------------
  // SRAM ports, every input driven by a register
  logic         sram0_enable;
  logic         sram0_write;
  logic [5:0]   sram0_address;
  logic         sram1_enable;
  logic         sram1_write;
  logic [5:0]   sram1_address;
  logic [255:0] write_data;
  logic [255:0] sram0_read_data;
  logic [255:0] sram1_read_data;

  spe_sram_64x256 u_sram0 (
    .clk       (clk),
    .enable    (sram0_enable),
    .write     (sram0_write),
    .address   (sram0_address),
    .write_data(write_data),
    .read_data (sram0_read_data)
  );

  spe_sram_64x256 u_sram1 (
    .clk       (clk),
    .enable    (sram1_enable),
    .write     (sram1_write),
    .address   (sram1_address),
    .write_data(write_data),
    .read_data (sram1_read_data)
  );

  // ---------------------------------------------------------------
  // covariance input
  logic         cov_taken;
  logic [127:0] cov_word;
  logic [6:0]   cov_accepted;
  logic [5:0]   beat;
  logic [127:0] low_beat;
  logic signed [19:0] trace;
  logic         cov_accept;

  assign cov_accept = cov_valid && cov_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      cov_ready <= 1'b0;
      cov_taken <= 1'b0;
      cov_accepted <= 7'd0;
    end else begin
      cov_taken <= cov_accept;
      if (job_accept) begin
        cov_accepted <= 7'd0;
        cov_ready <= 1'b1;
      end else begin
        cov_accepted <= cov_accepted + 7'(cov_accept);
        cov_ready <= cov_ready && !(cov_accept && cov_accepted == 7'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    cov_word <= cov_data;
  end

  always_ff @(posedge clk) begin
    if (reset || job_accept) begin
      beat <= 6'd0;
    end else if (cov_taken) begin
      beat <= beat + 6'd1;
    end
  end

  logic low_beat_clock;

  spe_clock_gate u_low_beat_gate (
    .clk        (clk),
    .enable     ((cov_taken && !beat[0]) || reset),
    .test_enable(scan_en),
    .gated_clk  (low_beat_clock)
  );

  always_ff @(posedge low_beat_clock) begin
    low_beat <= cov_word;
  end

  assign load_finished = cov_taken && beat == 6'd63;

  // smallest shift that brings the trace below 2^15
  function automatic logic [2:0] scale_for(input logic signed [19:0] value);
    if (value < 20'sd32768) begin
      return 3'd0;
    end
    if (value < 20'sd65536) begin
      return 3'd1;
    end
    if (value < 20'sd131072) begin
      return 3'd2;
    end
    if (value < 20'sd262144) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  // ---------------------------------------------------------------
  // round and pass sequencing
  logic [6:0]   round;
  logic         pass;
  logic [5:0]   issue_slot;
  logic [5:0]   write_slot;
  logic [5:0]   pass_slots;
  logic [3:0]   slot_timer;
  logic         issue;
  logic         pass_finished;
  logic [1:0]   write_phase;
  logic [7:0]   ready [0:1];
  logic [1:0][7:0][ENTRY_BITS-1:0] angle_table;

  // slot decode: row slots rotate a row pair of A or W, column slots one row of A
  logic         slot_column;
  logic         slot_w;
  logic [2:0]   slot_pair;
  logic         slot_half;
  logic [3:0]   slot_row;

  always_comb begin
    slot_column = 1'b0;
    slot_w = 1'b0;
    slot_pair = 3'd0;
    slot_half = 1'b0;
    slot_row = 4'd0;
    if (!pass && !round[0]) begin
      slot_pair = issue_slot[4:2];
      slot_w = issue_slot[1];
      slot_half = issue_slot[0];
    end else if (!pass) begin
      slot_pair = issue_slot[3:1];
      slot_half = issue_slot[0];
    end else if (!round[0]) begin
      slot_column = 1'b1;
      slot_row = issue_slot[3:0];
    end else begin
      slot_pair = issue_slot[4:2];
      slot_column = !issue_slot[1];
      slot_w = issue_slot[1];
      slot_half = issue_slot[0];
      slot_row = {issue_slot[4:2], issue_slot[0]};
    end
  end

  // the same decode for the slot being written
  logic         done_column;
  logic         done_w;
  logic [2:0]   done_pair;
  logic         done_half;
  logic [3:0]   done_row;

  always_comb begin
    done_column = 1'b0;
    done_w = 1'b0;
    done_pair = 3'd0;
    done_half = 1'b0;
    done_row = 4'd0;
    if (!pass && !round[0]) begin
      done_pair = write_slot[4:2];
      done_w = write_slot[1];
      done_half = write_slot[0];
    end else if (!pass) begin
      done_pair = write_slot[3:1];
      done_half = write_slot[0];
    end else if (!round[0]) begin
      done_column = 1'b1;
      done_row = write_slot[3:0];
    end else begin
      done_pair = write_slot[4:2];
      done_column = !write_slot[1];
      done_w = write_slot[1];
      done_half = write_slot[0];
      done_row = {write_slot[4:2], write_slot[0]};
    end
  end

  assign pass_slots = (pass == round[0]) ? 6'd32 : 6'd16;
  assign issue = state == RUN && issue_slot != pass_slots && slot_timer == 4'd0
                 && (slot_column ? ready[round[0]] == 8'hFF : ready[round[0]][slot_pair]);
  assign pass_finished = state == RUN && write_slot == pass_slots && write_phase == 2'd0;
  assign run_finished = pass_finished && pass && round == 7'(LAST_ROUND);

  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      round <= 7'd0;
      pass <= 1'b0;
      issue_slot <= 6'd0;
      slot_timer <= 4'd0;
    end else if (pass_finished) begin
      pass <= ~pass;
      issue_slot <= 6'd0;
      if (pass) begin
        round <= round + 7'd1;
      end
    end else begin
      if (issue) begin
        issue_slot <= issue_slot + 6'd1;
        slot_timer <= 4'(SLOT_CYCLES - 1);
      end else if (slot_timer != 4'd0) begin
        slot_timer <= slot_timer - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // read side: two words a slot into the operand registers
  logic         first_at_pins;
  logic         second_at_pins;
  logic         take_even;
  logic         take_odd;
  logic [5:0]   second_address;
  logic [255:0] operand_even;
  logic [255:0] operand_odd;
  logic [255:0] read_word;
  logic         read_from_sram1;
  logic         info_column;
  logic         info_w;
  logic [2:0]   info_pair;
  logic [2:0]   info_scale;
  logic         feed_active;
  logic [2:0]   feed_step;
  logic         feed_column;
  logic         feed_w;
  logic [2:0]   feed_pair;
  logic [2:0]   feed_scale;

  // unload reads
  logic         unload_read;
  logic [5:0]   unload_address;
  logic [3:0]   unload_row;

  assign read_from_sram1 = state == RUN && pass;
  assign read_word = read_from_sram1 ? sram1_read_data : sram0_read_data;

  // a read is at the SRAM pins one cycle after its request and on rd_out the next
  always_ff @(posedge clk) begin
    if (reset) begin
      first_at_pins <= 1'b0;
      second_at_pins <= 1'b0;
      take_even <= 1'b0;
      take_odd <= 1'b0;
    end else begin
      first_at_pins <= issue || unload_read;
      second_at_pins <= first_at_pins && state == RUN;
      take_even <= first_at_pins;
      take_odd <= second_at_pins;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      second_address <= slot_column ? {1'b0, slot_row, 1'b1} : {slot_w, slot_pair, 1'b1, slot_half};
      info_column <= slot_column;
      info_w <= slot_w;
      info_pair <= slot_pair;
      info_scale <= (round == 7'd0 && !pass && !slot_w) ? scale_for(trace) : 3'd0;
    end
  end

  // wide registers that load only now and then sit behind their own clock
  // gates, which costs less than a hold multiplexer on every bit
  logic even_clock;
  logic odd_clock;

  spe_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (take_even || reset),
    .test_enable(scan_en),
    .gated_clk  (even_clock)
  );

  spe_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (take_odd || reset),
    .test_enable(scan_en),
    .gated_clk  (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    operand_even <= read_word;
  end

  always_ff @(posedge odd_clock) begin
    operand_odd <= read_word;
  end

  // feed: one operation per pipeline and cycle, x one cycle ahead of y
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_active <= 1'b0;
      feed_step <= 3'd0;
    end else if (take_even && state == RUN) begin
      feed_active <= 1'b1;
      feed_step <= 3'd0;
    end else if (feed_active) begin
      feed_step <= feed_step + 3'd1;
      if (feed_step == 3'(SLOT_CYCLES - 1)) begin
        feed_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_even && state == RUN) begin
      feed_column <= info_column;
      feed_w <= info_w;
      feed_pair <= info_pair;
      feed_scale <= info_scale;
    end
  end

  logic                  pipe_valid   [0:ROT_PIPES-1];
  logic [31:0]           pipe_x       [0:ROT_PIPES-1];
  logic [2:0]            pipe_step;
  logic                  pipe_column;
  logic                  pipe_w;
  logic [2:0]            pipe_pair;
  logic [2:0]            pipe_scale;
  logic                  pipe_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < ROT_PIPES; p++) begin
        pipe_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < ROT_PIPES; p++) begin
        pipe_valid[p] <= feed_active && (int'(feed_step) * ROT_PIPES + p < 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_step <= feed_step;
    pipe_column <= feed_column;
    pipe_w <= feed_w;
    pipe_pair <= feed_pair;
    pipe_scale <= feed_scale;
    pipe_last <= feed_step == 3'(SLOT_CYCLES - 1);
  end

  for (genvar p = 0; p < ROT_PIPES; p++) begin : g_feed
    logic [2:0] index;
    logic [3:0] column_position;
    assign index = 3'((int'(feed_step) * ROT_PIPES + p) % 8);
    assign column_position = {index, 1'b0};
    always_ff @(posedge clk) begin
      if (feed_column) begin
        pipe_x[p] <= column_position[3] ? element(operand_odd, int'(column_position[2:0])) : element(operand_even, int'(column_position[2:0]));
      end else begin
        pipe_x[p] <= element(operand_even, int'(index));
      end
    end
  end

  // ---------------------------------------------------------------
  // rotation pipelines on their own gated clock
  logic [8*ENTRY_BITS-1:0] directions;
  logic                    pipes_clock;
  logic                    pipes_enable;
  logic                    out_valid [0:ROT_PIPES-1];
  logic [31:0]             out_x     [0:ROT_PIPES-1];
  logic [31:0]             out_y     [0:ROT_PIPES-1];
  logic [TAG_BITS-1:0]     out_tag   [0:ROT_PIPES-1];
  logic [ROT_PIPES-1:0]    pipes_busy;
  logic                    feeding;

  assign directions = round[0] ? angle_table[1] : angle_table[0];

  always_comb begin
    feeding = 1'b0;
    for (int p = 0; p < ROT_PIPES; p++) begin
      feeding = feeding | pipe_valid[p];
    end
  end

  assign pipes_enable = feeding || (|pipes_busy) || reset;

  spe_clock_gate u_pipes_gate (
    .clk        (clk),
    .enable     (pipes_enable),
    .test_enable(scan_en),
    .gated_clk  (pipes_clock)
  );

  for (genvar p = 0; p < ROT_PIPES; p++) begin : g_pipe
    logic [2:0]  index;
    logic [3:0]  column_position;
    logic [31:0] y_word;
    assign index = 3'((int'(pipe_step) * ROT_PIPES + p) % 8);
    assign column_position = {index, 1'b1};
    assign y_word = pipe_column
                    ? (column_position[3] ? element(operand_odd, int'(column_position[2:0])) : element(operand_even, int'(column_position[2:0])))
                    : element(operand_odd, int'(index));

    spe_eigen_rotator #(
      .TAG_BITS(TAG_BITS)
    ) u_rotator (
      .clk         (pipes_clock),
      .reset       (reset),
      .directions  (directions),
      .in_valid    (pipe_valid[p]),
      .in_x_re     (pipe_x[p][31:16]),
      .in_x_im     (pipe_x[p][15:0]),
      .in_y_re     (y_word[31:16]),
      .in_y_im     (y_word[15:0]),
      .in_rotation (pipe_column ? index : pipe_pair),
      .in_conjugate(!pipe_column && !pipe_w),
      .in_scale    (pipe_scale),
      .in_tag      ({pipe_last, pipe_column, pipe_step}),
      .out_valid   (out_valid[p]),
      .out_x_re    (out_x[p][31:16]),
      .out_x_im    (out_x[p][15:0]),
      .out_y_re    (out_y[p][31:16]),
      .out_y_im    (out_y[p][15:0]),
      .out_tag     (out_tag[p]),
      .busy        (pipes_busy[p])
    );
  end

  // ---------------------------------------------------------------
  // result assembly: a row pair of words, or one full row before the move
  logic [15:0][31:0] result;
  logic [31:0]  late_y       [0:ROT_PIPES-1];
  logic         late_valid   [0:ROT_PIPES-1];
  logic [2:0]   late_index   [0:ROT_PIPES-1];
  logic         slot_written;

  always_ff @(posedge clk) begin
    for (int p = 0; p < ROT_PIPES; p++) begin
      late_y[p] <= out_y[p];
      late_index[p] <= 3'((int'(out_tag[p][2:0]) * ROT_PIPES + p) % 8);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < ROT_PIPES; p++) begin
        late_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < ROT_PIPES; p++) begin
        late_valid[p] <= out_valid[p] && !out_tag[p][3];
      end
    end
  end

  // in a row slot y is written one cycle late, so the odd word stays whole
  // for one more cycle while the next slot starts filling the even word
  logic        result_load [0:15];
  logic [31:0] result_next [0:15];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      result_load[e] = 1'b0;
      result_next[e] = out_x[0];
      for (int p = 0; p < ROT_PIPES; p++) begin
        if (out_valid[p] && out_tag[p][3] && e == 2 * ((int'(out_tag[p][2:0]) * ROT_PIPES + p) % 8)) begin
          result_load[e] = 1'b1;
          result_next[e] = out_x[p];
        end
        if (out_valid[p] && out_tag[p][3] && e == 2 * ((int'(out_tag[p][2:0]) * ROT_PIPES + p) % 8) + 1) begin
          result_load[e] = 1'b1;
          result_next[e] = out_y[p];
        end
        if (out_valid[p] && !out_tag[p][3] && e == (int'(out_tag[p][2:0]) * ROT_PIPES + p) % 8) begin
          result_load[e] = 1'b1;
          result_next[e] = out_x[p];
        end
        if (late_valid[p] && e == 8 + int'(late_index[p])) begin
          result_load[e] = 1'b1;
          result_next[e] = late_y[p];
        end
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_result
    logic element_clock;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (result_load[e] || reset),
      .test_enable(scan_en),
      .gated_clk  (element_clock)
    );

    logic [31:0] value;

    always_ff @(posedge element_clock) begin
      value <= result_next[e];
    end

    assign result[e] = value;
  end

  assign slot_written = out_valid[0] && out_tag[0][4];

  logic [255:0] result_even;
  logic [255:0] result_odd;
  logic [255:0] moved_even;
  logic [255:0] moved_odd;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      result_even[32*e +: 32] = result[e];
      result_odd[32*e +: 32] = result[8 + e];
      moved_even[32*e +: 32] = result[source_of(4'(e))];
      moved_odd[32*e +: 32] = result[source_of(4'(8 + e))];
    end
  end

  // ---------------------------------------------------------------
  // write side
  logic [255:0] identity_word;
  logic [255:0] next_write_data;
  logic [5:0]   write_address;
  logic         capture;
  logic [3:0]   capture_row;
  logic [127:0] capture_quad;

  always_comb begin
    identity_word = '0;
    for (int e = 0; e < 8; e++) begin
      if ({beat[1], 3'(e)} == beat[5:2]) begin
        identity_word[32*e + 16 +: 16] = 16'd16384;
      end
    end
  end

  always_comb begin
    if (done_column) begin
      write_address = {1'b0, done_row, write_phase == 2'd2};
    end else if (write_phase == 2'd2) begin
      write_address = {done_w, moved({done_pair, 1'b1}), done_half};
    end else begin
      write_address = {done_w, moved({done_pair, 1'b0}), done_half};
    end
  end

  always_comb begin
    if (state == LOAD) begin
      next_write_data = beat[0] ? {cov_word, low_beat} : identity_word;
    end else if (done_column) begin
      next_write_data = (write_phase == 2'd2) ? moved_odd : moved_even;
    end else begin
      next_write_data = (write_phase == 2'd2) ? result_odd : result_even;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      write_phase <= 2'd0;
      write_slot <= 6'd0;
    end else if (pass_finished) begin
      write_slot <= 6'd0;
    end else if (write_phase == 2'd0) begin
      if (slot_written) begin
        write_phase <= 2'd1;
      end
    end else if (write_phase == 2'd1) begin
      write_phase <= 2'd2;
    end else begin
      write_phase <= 2'd0;
      write_slot <= write_slot + 6'd1;
    end
  end

  logic write_clock;

  spe_clock_gate u_write_gate (
    .clk        (clk),
    .enable     ((state == LOAD && cov_taken) || (state == RUN && write_phase != 2'd0) || reset),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= next_write_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram0_enable <= 1'b0;
      sram0_write <= 1'b0;
      sram1_enable <= 1'b0;
      sram1_write <= 1'b0;
    end else begin
      sram0_enable <= 1'b0;
      sram0_write <= 1'b0;
      sram1_enable <= 1'b0;
      sram1_write <= 1'b0;
      if (state == LOAD && cov_taken) begin
        sram0_enable <= 1'b1;
        sram0_write <= 1'b1;
      end
      if (unload_read || (state == RUN && (issue || first_at_pins) && !pass)) begin
        sram0_enable <= 1'b1;
      end
      if (state == RUN && (issue || first_at_pins) && pass) begin
        sram1_enable <= 1'b1;
      end
      if (state == RUN && write_phase != 2'd0) begin
        if (pass) begin
          sram0_enable <= 1'b1;
          sram0_write <= 1'b1;
        end else begin
          sram1_enable <= 1'b1;
          sram1_write <= 1'b1;
        end
      end
    end
  end

  // a pass reads one SRAM and writes the other, so the addresses never meet
  logic [5:0] first_address;
  assign first_address = slot_column ? {1'b0, slot_row, 1'b0} : {slot_w, slot_pair, 1'b0, slot_half};

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      sram0_address <= {~beat[0], beat[5:2], beat[1]};
    end else if (unload_read) begin
      sram0_address <= unload_address;
    end else if (!pass && issue) begin
      sram0_address <= first_address;
    end else if (!pass && first_at_pins) begin
      sram0_address <= second_address;
    end else if (pass) begin
      sram0_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (pass && issue) begin
      sram1_address <= first_address;
    end else if (pass && first_at_pins) begin
      sram1_address <= second_address;
    end else if (!pass) begin
      sram1_address <= write_address;
    end
  end

  // ---------------------------------------------------------------
  // diagonal blocks for the next angles, from the load or the column pass
  // packed, so that the per-entry clock gates do not turn them into memories
  logic [15:0][15:0] diagonal;
  logic [7:0][16:0]  pair_re;
  logic [7:0][16:0]  pair_im;
  logic [4:0]   captured_rows;
  logic [31:0]  diagonal_element;
  logic [31:0]  partner_element;

  // a column row is captured from the write register, the cycle after it
  // takes the word that holds the row's diagonal entry
  logic         capture_written;
  logic [3:0]   written_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_written <= 1'b0;
    end else begin
      capture_written <= state == RUN && pass && done_column && write_phase != 2'd0
                         && (write_phase == 2'd2) == done_row[3];
    end
  end

  always_ff @(posedge clk) begin
    written_row <= done_row;
  end

  assign capture = (state == LOAD && cov_taken && beat[1:0] == beat[5:4]) || capture_written;
  assign capture_row = (state == LOAD) ? beat[5:2] : written_row;
  assign capture_quad = (state == LOAD) ? cov_word
                        : (written_row[2] ? write_data[255:128] : write_data[127:0]);
  assign diagonal_element = capture_quad[32*capture_row[1:0] +: 32];
  assign partner_element = capture_quad[32*{capture_row[1], ~capture_row[0]} +: 32];

  for (genvar row = 0; row < 16; row++) begin : g_diagonal
    logic diagonal_clock;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((capture && capture_row == 4'(row)) || reset),
      .test_enable(scan_en),
      .gated_clk  (diagonal_clock)
    );

    logic [15:0] value;

    always_ff @(posedge diagonal_clock) begin
      value <= diagonal_element[31:16];
    end

    assign diagonal[row] = value;
  end

  // u = a_pq + conj(a_qp): the even row starts it, the odd row adds to it
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic pair_clock;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((capture && capture_row[3:1] == 3'(pair)) || reset),
      .test_enable(scan_en),
      .gated_clk  (pair_clock)
    );

    logic [16:0] value_re;
    logic [16:0] value_im;

    always_ff @(posedge pair_clock) begin
      if (!capture_row[0]) begin
        value_re <= 17'(signed'(partner_element[31:16]));
        value_im <= 17'(signed'(partner_element[15:0]));
      end else begin
        value_re <= value_re + 17'(signed'(partner_element[31:16]));
        value_im <= value_im - 17'(signed'(partner_element[15:0]));
      end
    end

    assign pair_re[pair] = value_re;
    assign pair_im[pair] = value_im;
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      trace <= '0;
    end else if (state == LOAD && capture) begin
      trace <= trace + 20'(signed'(diagonal_element[31:16]));
    end
  end


  // ---------------------------------------------------------------
  // angle unit and its two-bank table
  logic         angle_start;
  logic         angle_start_ready;
  logic [3:0]   angle_next;
  logic         angle_bank;
  logic         angle_wanted;
  logic         angle_done;
  logic [3:0]   angle_done_tag;
  logic [ENTRY_BITS-1:0] angle_done_bits;

  assign angle_start = angle_wanted && angle_next != 4'd8 && angle_start_ready
                       && captured_rows >= 5'({angle_next[2:0], 1'b1}) + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_rows <= 5'd0;
      angle_next <= 4'd0;
      angle_wanted <= 1'b0;
      angle_bank <= 1'b0;
    end else if (job_accept) begin
      captured_rows <= 5'd0;
      angle_next <= 4'd0;
      angle_wanted <= 1'b1;
      angle_bank <= 1'b0;
    end else if (pass_finished && !pass) begin
      captured_rows <= 5'd0;
      angle_next <= 4'd0;
      angle_wanted <= round != 7'(LAST_ROUND);
      angle_bank <= ~round[0];
    end else begin
      if (capture && capture_row[0]) begin
        captured_rows <= captured_rows + 5'd2;
      end
      if (angle_start) begin
        angle_next <= angle_next + 4'd1;
      end
    end
  end

  spe_eigen_angle u_angle (
    .clk             (clk),
    .reset           (reset),
    .start_valid     (angle_start),
    .start_ready     (angle_start_ready),
    .start_diagonal_p(diagonal[{angle_next[2:0], 1'b0}]),
    .start_diagonal_q(diagonal[{angle_next[2:0], 1'b1}]),
    .start_pair_re   (pair_re[angle_next[2:0]]),
    .start_pair_im   (pair_im[angle_next[2:0]]),
    .start_tag       ({angle_bank, angle_next[2:0]}),
    .done            (angle_done),
    .done_tag        (angle_done_tag),
    .done_bits       (angle_done_bits)
  );

  for (genvar entry = 0; entry < 16; entry++) begin : g_table
    logic entry_clock;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((angle_done && angle_done_tag == 4'(entry)) || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= angle_done_bits;
    end

    assign angle_table[entry / 8][entry % 8] = value;
  end

  always_ff @(posedge clk) begin
    if (reset || job_accept) begin
      ready[0] <= 8'h00;
      ready[1] <= 8'h00;
    end else begin
      if (pass_finished && pass) begin
        ready[round[0]] <= 8'h00;
      end
      if (angle_done) begin
        ready[angle_done_tag[3]][angle_done_tag[2:0]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // top-four selection and unload
  logic [16*16-1:0] diagonal_bits;
  logic [15:0]      order;
  logic [3:0]       unload_word;
  logic [1:0]       unload_step;
  logic             unload_half;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      diagonal_bits[16*i +: 16] = diagonal[i];
    end
  end

  spe_eigen_select u_select (
    .clk     (clk),
    .reset   (reset),
    .start   (select_start),
    .diagonal(diagonal_bits),
    .done    (select_done),
    .order   (order)
  );

  // per word: read, wait for the operand register, then two beats
  assign unload_read = state == UNLOAD && unload_step == 2'd0 && !unload_word[3];
  always_comb begin
    case (unload_word[2:1])
      2'd0: unload_row = order[3:0];
      2'd1: unload_row = order[7:4];
      2'd2: unload_row = order[11:8];
      default: unload_row = order[15:12];
    endcase
  end

  assign unload_address = {1'b1, unload_row, unload_word[0]};
  assign unload_finished = unload_word[3] && !evo_valid;

  always_ff @(posedge clk) begin
    if (reset || state != UNLOAD) begin
      unload_word <= 4'd0;
      unload_step <= 2'd0;
      unload_half <= 1'b0;
    end else if (unload_step == 2'd0) begin
      if (!unload_word[3]) begin
        unload_step <= 2'd1;
      end
    end else if (unload_step == 2'd1) begin
      if (take_even) begin
        unload_step <= 2'd2;
      end
    end else if (!evo_valid) begin
      unload_half <= ~unload_half;
      if (unload_half) begin
        unload_step <= 2'd0;
        unload_word <= unload_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evo_valid <= 1'b0;
    end else if (state == UNLOAD && unload_step == 2'd2 && !evo_valid) begin
      evo_valid <= 1'b1;
    end else if (evo_ready) begin
      evo_valid <= 1'b0;
    end
  end

  logic evo_clock;

  spe_clock_gate u_evo_gate (
    .clk        (clk),
    .enable     ((state == UNLOAD && unload_step == 2'd2 && !evo_valid) || reset),
    .test_enable(scan_en),
    .gated_clk  (evo_clock)
  );

  always_ff @(posedge evo_clock) begin
    evo_data <= unload_half ? operand_even[255:128] : operand_even[127:0];
  end

  always_ff @(posedge evo_clock) begin
    if (reset) begin
      evo_last <= 1'b0;
      evo_user <= 5'd0;
    end else begin
      evo_last <= unload_half && unload_word == 4'd7;
      evo_user <= user;
    end
  end

endmodule
