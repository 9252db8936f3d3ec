// Unit testbench of the lane partition, driven from a case file written by make_cases.py
`timescale 1ns / 1ps

module spe_lane_tb;

  localparam int LATENCY_LIMIT = 118;
  localparam int INTERVAL_LIMIT = 256;
  localparam int CONFIG_READ_LIMIT = 8;
  localparam int QUIET_CYCLES = 300;
  localparam int PHASE_TIMEOUT = 40000;

  // Clock, reset and ports
  real    period_ns;
  logic   clk;
  logic   rst_n;
  logic   scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  logic         vin_valid;
  logic         vin_ready;
  logic [127:0] vin_data;
  logic [2:0]   vin_slot;
  logic [4:0]   vin_user;
  logic         vin_last;
  logic         vout_valid;
  logic         vout_ready;
  logic [127:0] vout_data;
  logic [4:0]   vout_user;
  logic         vout_last;
  logic         cov_req_valid;
  logic         cov_req_ready;
  logic [2:0]   cov_req_slot;
  logic         cov_rsp_valid;
  logic         cov_rsp_ready;
  logic [127:0] cov_rsp_data;
  logic         cov_rsp_last;
  logic         evw_valid;
  logic         evw_ready;
  logic [127:0] evw_data;
  logic [2:0]   evw_slot;
  logic [4:0]   evw_word;
  logic         evw_last;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;

  spe_lane dut (.*);

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.017;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pseudo-random stalls and gaps
  logic [63:0] random_state;
  int          stall_percent;
  int          gap_percent;
  logic        stalls_on;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  int errors;
  int readout_cycles_max;
  int readout_cycles_sum;
  int readouts_done;
  int config_wait_max;
  int raced_old;
  int raced_new;
  int readout_later_state;
  int cycle;
  logic abort;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Phase contents
  typedef struct packed {
    logic [2:0]   slot;
    logic [4:0]   user;
    logic [511:0] beats;
  } vector_item;

  typedef struct packed {
    logic [2:0]    count;
    logic [4:0]    user;
    logic [2047:0] vectors;
  } output_item;

  typedef struct packed {
    logic         marker;
    logic [2:0]   slot;
    logic [4:0]   word;
    logic         last;
    logic [127:0] data;
  } write_item;

  // order: 0 free, 1 once the write-back stream has reached its marker, 2 once every vector is sent
  typedef struct packed {
    logic [1:0]  order;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } config_item;

  logic writes_at_marker;
  logic marker_released;
  logic vectors_done;

  vector_item   vector_queue [$];
  output_item   expect_queue [$];
  write_item    write_queue [$];
  config_item   config_queue [$];
  logic [2:0]   readout_slots [$];
  int           readout_alternatives [$];
  logic         readout_ordered [$];
  logic [127:0] readout_words [$];

  int phase_kind;
  int reset_cycle;

  // Case file reader
  int    case_file;
  string token;

  task automatic read_phase(output logic found);
    logic [127:0] word;
    int           count;
    int           value;
    int           slot_value;
    int           word_value;
    int           last_value;
    int           user_value;
    int           address_value;
    int           data_value;
    vector_item   vector;
    output_item   expected;
    write_item    write;
    config_item   config_access;

    found = 1'b0;
    if ($fscanf(case_file, " %s", token) != 1) begin
      return;
    end
    while (token == "#") begin
      void'($fgets(token, case_file));
      if ($fscanf(case_file, " %s", token) != 1) begin
        return;
      end
    end
    if (token != "P") begin
      fail($sformatf("case file: expected a phase, read %s", token));
      return;
    end
    void'($fscanf(case_file, " %h %h", phase_kind, reset_cycle));
    found = 1'b1;
    forever begin
      if ($fscanf(case_file, " %s", token) != 1) begin
        fail("case file: phase without end");
        return;
      end
      if (token == "E") begin
        return;
      end
      if (token == "V") begin
        void'($fscanf(case_file, " %h %h", slot_value, user_value));
        vector.slot = 3'(slot_value);
        vector.user = 5'(user_value);
        for (int beat = 0; beat < 4; beat++) begin
          void'($fscanf(case_file, " %h", word));
          vector.beats[128 * beat +: 128] = word;
        end
        vector_queue.push_back(vector);
      end else if (token == "O") begin
        void'($fscanf(case_file, " %h %h", count, user_value));
        expected.user = 5'(user_value);
        expected.count = 3'(count);
        expected.vectors = '0;
        for (int index = 0; index < 4 * count; index++) begin
          void'($fscanf(case_file, " %h", word));
          expected.vectors[128 * index +: 128] = word;
        end
        expect_queue.push_back(expected);
      end else if (token == "W") begin
        void'($fscanf(case_file, " %h %h %h %h", slot_value, word_value, last_value, word));
        write.marker = 1'b0;
        write.slot = 3'(slot_value);
        write.word = 5'(word_value);
        write.last = last_value != 0;
        write.data = word;
        write_queue.push_back(write);
      end else if (token == "R" || token == "S") begin
        void'($fscanf(case_file, " %h %h", value, count));
        readout_slots.push_back(3'(value));
        readout_ordered.push_back(token == "S");
        readout_alternatives.push_back(count);
        for (int index = 0; index < 64 * count; index++) begin
          void'($fscanf(case_file, " %h", word));
          readout_words.push_back(word);
        end
      end else if (token == "M") begin
        write = '0;
        write.marker = 1'b1;
        write_queue.push_back(write);
      end else if (token == "C" || token == "Q" || token == "A" || token == "B") begin
        void'($fscanf(case_file, " %h %h", address_value, data_value));
        config_access.address = 8'(address_value);
        config_access.data = data_value;
        config_access.write = token != "Q";
        config_access.order = (token == "A") ? 2'd1 : (token == "B") ? 2'd2 : 2'd0;
        config_queue.push_back(config_access);
      end else begin
        fail($sformatf("case file: unknown line %s", token));
        return;
      end
    end
  endtask

  // Vector driver
  int vectors_sent;
  int first_beat_cycle [$];
  int last_beat_cycle;

  task automatic drive_vectors();
    vector_item vector;
    while (vector_queue.size() != 0 && !abort) begin
      vector = vector_queue.pop_front();
      for (int beat = 0; beat < 4 && !abort; beat++) begin
        while (stalls_on && chance(gap_percent) && !abort) begin
          @(negedge clk);
        end
        vin_valid = 1'b1;
        vin_data = vector.beats[128 * beat +: 128];
        vin_slot = vector.slot;
        vin_user = vector.user;
        vin_last = beat == 3;
        while (!vin_ready && !abort) begin
          @(negedge clk);
        end
        if (!abort && beat == 0) begin
          first_beat_cycle.push_back(cycle);
        end
        if (!abort && beat == 3) begin
          last_beat_cycle = cycle;
        end
        @(negedge clk);
        vin_valid = 1'b0;
      end
      vectors_sent++;
    end
    vin_valid = 1'b0;
    vectors_done = 1'b1;
  endtask

  // Write-back driver
  // Write-back, readouts and configuration start at a random point of the vector stream
  task automatic random_start();
    int delay;
    delay = stalls_on ? int'(next_random() % 400) : 0;
    repeat (delay) @(negedge clk);
  endtask

  task automatic drive_writes();
    write_item write;
    random_start();
    while (write_queue.size() != 0 && !abort) begin
      write = write_queue.pop_front();
      if (write.marker) begin
        writes_at_marker = 1'b1;
        while (!marker_released && !abort) begin
          @(negedge clk);
        end
        continue;
      end
      while (stalls_on && chance(gap_percent) && !abort) begin
        @(negedge clk);
      end
      evw_valid = 1'b1;
      evw_data = write.data;
      evw_slot = write.slot;
      evw_word = write.word;
      evw_last = write.last;
      while (!evw_ready && !abort) begin
        @(negedge clk);
      end
      @(negedge clk);
      evw_valid = 1'b0;
    end
    evw_valid = 1'b0;
    writes_at_marker = 1'b1;
  endtask

  // Configuration driver; a read must answer within eight cycles
  int config_reads;
  int config_answers;

  always @(negedge clk) begin
    if (rst_n && cfg_rvalid) begin
      config_answers++;
    end
  end

  task automatic drive_configs();
    config_item access;
    int         waited;
    if (config_queue.size() != 0 && config_queue[0].order == 2'd0) begin
      random_start();
    end
    while (config_queue.size() != 0 && !abort) begin
      access = config_queue.pop_front();
      // An ordered write follows its event in the very next cycle
      while (((access.order == 2'd1 && !writes_at_marker) || (access.order == 2'd2 && !vectors_done))
             && !abort) begin
        @(negedge clk);
        #(period_ns / 16.0);
      end
      while (stalls_on && access.order == 2'd0 && chance(gap_percent) && !abort) begin
        @(negedge clk);
      end
      cfg_valid = 1'b1;
      cfg_write = access.write;
      cfg_addr = access.address;
      cfg_wdata = access.write ? access.data : next_random();
      while (!cfg_ready && !abort) begin
        @(negedge clk);
      end
      @(negedge clk);
      cfg_valid = 1'b0;
      if (access.order == 2'd1) begin
        marker_released = 1'b1;
      end
      if (!access.write && !abort) begin
        config_reads++;
        waited = 1;
        while (!cfg_rvalid && waited < CONFIG_READ_LIMIT && !abort) begin
          @(negedge clk);
          waited++;
        end
        if (waited > config_wait_max) begin
          config_wait_max = waited;
        end
        if (!abort) begin
          if (!cfg_rvalid) begin
            fail($sformatf("configuration read of %0h not answered", access.address));
          end else if (cfg_rdata != access.data) begin
            fail($sformatf("configuration read of %0h: %0h, expected %0h",
                           access.address, cfg_rdata, access.data));
          end
        end
      end
    end
    cfg_valid = 1'b0;
  endtask

  // Readout driver; the response monitor checks the words
  int           readout_words_seen;
  logic [127:0] readout_received [64];
  logic         readout_running;

  function automatic int readout_state(int count, int length);
    for (int alternative = 0; alternative < count; alternative++) begin
      logic same = 1'b1;
      for (int index = 0; index < length; index++) begin
        if (readout_received[index] != readout_words[64 * alternative + index]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return alternative;
      end
    end
    return -1;
  endfunction

  function automatic logic readout_matches(int count, int base, int length);
    for (int alternative = 0; alternative < count; alternative++) begin
      logic same = 1'b1;
      for (int index = 0; index < length; index++) begin
        if (readout_received[index] != readout_words[base + 64 * alternative + index]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_readouts();
    int count;
    int request_cycle;
    if (readout_ordered.size() != 0 && !readout_ordered[0]) begin
      random_start();
    end
    while (readout_slots.size() != 0 && !abort) begin
      // An ordered readout is requested in the cycle after the last vector's fourth beat
      while (readout_ordered[0] && !vectors_done && !abort) begin
        @(negedge clk);
        #(period_ns / 16.0);
      end
      while (stalls_on && !readout_ordered[0] && chance(gap_percent) && !abort) begin
        @(negedge clk);
      end
      count = readout_alternatives[0];
      cov_req_valid = 1'b1;
      cov_req_slot = readout_slots[0];
      while (!cov_req_ready && !abort) begin
        @(negedge clk);
      end
      request_cycle = cycle;
      readout_words_seen = 0;
      readout_running = 1'b1;
      @(negedge clk);
      cov_req_valid = 1'b0;
      while (readout_words_seen < 64 && !abort) begin
        @(negedge clk);
      end
      readout_running = 1'b0;
      if (!abort && !stalls_on) begin
        $display("readout of slot %0d: 64th word %0d cycles after the request", readout_slots[0],
                 cycle - 1 - request_cycle);
      end
      if (!abort) begin
        readouts_done++;
        readout_cycles_sum += cycle - 1 - request_cycle;
        if (cycle - 1 - request_cycle > readout_cycles_max) begin
          readout_cycles_max = cycle - 1 - request_cycle;
        end
      end
      if (readout_state(count, readout_words_seen) > 0) begin
        readout_later_state++;
      end
      if (!readout_matches(count, 0, readout_words_seen)) begin
        fail($sformatf("readout of slot %0d: %0d words match none of %0d states",
                       readout_slots[0], readout_words_seen, count));
        for (int index = 0; index < readout_words_seen; index++) begin
          if (readout_received[index] != readout_words[index]) begin
            $display("  word %0d: got %h, first state %h", index, readout_received[index],
                     readout_words[index]);
            break;
          end
        end
      end
      void'(readout_slots.pop_front());
      void'(readout_alternatives.pop_front());
      void'(readout_ordered.pop_front());
      for (int index = 0; index < 64 * count; index++) begin
        void'(readout_words.pop_front());
      end
    end
    cov_req_valid = 1'b0;
  endtask

  // Output monitors
  logic [511:0] output_beats;
  int           output_beat;
  int           latency_seen;
  output_item   expected_output;
  int           matched;
  int           race_floor [32];

  always @(negedge clk) begin
    if (rst_n && vout_valid && vout_ready) begin
      output_beats[128 * output_beat +: 128] = vout_data;
      if (vout_last != (output_beat == 3)) begin
        fail("vout_last not on the fourth beat");
      end
      if (output_beat == 3) begin
        output_beat = 0;
        if (expect_queue.size() == 0) begin
          fail("output vector without an input");
        end else begin
          expected_output = expect_queue.pop_front();
          if (vout_user != expected_output.user) begin
            fail($sformatf("output user %0d, expected %0d", vout_user, expected_output.user));
          end
          matched = -1;
          for (int alternative = 0; alternative < 4; alternative++) begin
            if (matched < 0 && alternative >= race_floor[vout_user] && alternative < expected_output.count
                && output_beats == expected_output.vectors[512 * alternative +: 512]) begin
              matched = alternative;
            end
          end
          for (int alternative = 0; alternative < 4; alternative++) begin
            if (matched < 0 && alternative < expected_output.count
                && output_beats == expected_output.vectors[512 * alternative +: 512]) begin
              matched = alternative;
            end
          end
          // A slot's raced vectors see its states in order, never an earlier one after a later
          if (expected_output.count > 1) begin
            if (matched == 0) begin
              raced_old++;
            end else if (matched > 0) begin
              raced_new++;
            end
            if (matched >= 0 && matched < race_floor[vout_user]) begin
              fail($sformatf("user %0d saw state %0d after state %0d", vout_user, matched,
                             race_floor[vout_user]));
            end
            if (matched > race_floor[vout_user]) begin
              race_floor[vout_user] = matched;
            end
          end
          if (matched < 0) begin
            fail($sformatf("output vector differs from the model (%0d alternatives)\n  got  %0h\n  want %0h",
                           expected_output.count, output_beats, expected_output.vectors[511:0]));
          end
        end
      end else begin
        output_beat++;
      end
    end
    if (rst_n && vout_valid && vout_last && latency_seen < 0) begin
      latency_seen = cycle - last_beat_cycle;
    end
    if (rst_n && cov_rsp_valid && cov_rsp_ready) begin
      if (!readout_running) begin
        fail("covariance word without a request");
      end else begin
        if (cov_rsp_last != (readout_words_seen == 63)) begin
          fail("cov_rsp_last not on the 64th word");
        end
        readout_received[readout_words_seen] = cov_rsp_data;
        readout_words_seen++;
      end
    end
  end

  // Handshake rules: valid and data hold while ready is low
  logic         vout_waiting;
  logic [133:0] vout_held;
  logic         rsp_waiting;
  logic [128:0] rsp_held;
  logic [2:0]   reset_age;

  always @(negedge clk) begin
    if (rst_n && vout_waiting && (!vout_valid || {vout_data, vout_user, vout_last} != vout_held)) begin
      fail("vout changed while waiting for ready");
    end
    if (rst_n && rsp_waiting && (!cov_rsp_valid || {cov_rsp_data, cov_rsp_last} != rsp_held)) begin
      fail("cov_rsp changed while waiting for ready");
    end
    vout_waiting = rst_n && vout_valid && !vout_ready;
    vout_held = {vout_data, vout_user, vout_last};
    rsp_waiting = rst_n && cov_rsp_valid && !cov_rsp_ready;
    rsp_held = {cov_rsp_data, cov_rsp_last};
  end

  // Beats of one output vector are back to back: after a beat other than the
  // fourth has been taken, the next beat must be valid in the following cycle.
  logic vout_inside;

  always @(negedge clk) begin
    if (rst_n && vout_inside && !vout_valid) begin
      fail("gap between the beats of an output vector");
    end
    vout_inside = rst_n && vout_valid && vout_ready && !vout_last;
  end

  // No port takes or offers a transfer while the lane is in reset
  always @(negedge clk) begin
    reset_age = rst_n ? 3'd0 : (reset_age == 3'd7 ? 3'd7 : reset_age + 3'd1);
    if (reset_age >= 3'd3) begin
      if (vin_ready || cov_req_ready || evw_ready || cfg_ready) begin
        fail("a ready output is high in reset");
      end
      if (vout_valid || cov_rsp_valid || cfg_rvalid) begin
        fail("a valid output is high in reset");
      end
    end
  end

  // The update engine's clock gate must stay shut while the engine is idle, or
  // the idle lane burns clock power in its widest registers. The condition is
  // taken at the falling edge, where the gate's latch opens.
  logic update_clock_wanted;

  always @(negedge clk) begin
    update_clock_wanted = dut.u_update.busy || dut.u_update.start || dut.rst;
  end

  always @(posedge dut.u_update.datapath_clk) begin
    if (!update_clock_wanted) begin
      fail("update engine clock ticks while the engine is idle");
    end
  end

  // Readies change just after a rising edge and hold for the whole cycle. Now and then
  // a long stall holds one of them low for a few hundred cycles.
  int vout_hold;
  int rsp_hold;

  always @(posedge clk) begin
    #(period_ns / 8.0);
    if (stalls_on && vout_hold == 0 && next_random() % 1000 < 3) begin
      vout_hold = 100 + int'(next_random() % 300);
    end
    if (stalls_on && rsp_hold == 0 && next_random() % 1000 < 3) begin
      rsp_hold = 100 + int'(next_random() % 300);
    end
    vout_ready = !stalls_on || (vout_hold == 0 && !chance(stall_percent));
    cov_rsp_ready = !stalls_on || (rsp_hold == 0 && !chance(stall_percent));
    vout_hold = (vout_hold > 0) ? vout_hold - 1 : 0;
    rsp_hold = (rsp_hold > 0) ? rsp_hold - 1 : 0;
  end

  // Phases
  task automatic reset_lane(int cycles);
    abort = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    vin_valid = 1'b0;
    evw_valid = 1'b0;
    cfg_valid = 1'b0;
    cov_req_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic discard_phase();
    if (readout_running && readout_alternatives.size() != 0
        && !readout_matches(readout_alternatives[0], 0, readout_words_seen)) begin
      fail($sformatf("readout cut by reset: %0d words match no state", readout_words_seen));
    end
    readout_running = 1'b0;
    vector_queue.delete();
    expect_queue.delete();
    write_queue.delete();
    config_queue.delete();
    readout_slots.delete();
    readout_alternatives.delete();
    readout_ordered.delete();
    readout_words.delete();
    output_beat = 0;
  endtask

  task automatic run_phase(int index);
    int start_cycle;
    int vectors_in_phase;
    int interval_sum;
    int interval_max;
    stalls_on = phase_kind == 0 || phase_kind == 1;
    vectors_in_phase = vector_queue.size();
    first_beat_cycle.delete();
    latency_seen = phase_kind == 2 ? -1 : 0;
    start_cycle = cycle;
    writes_at_marker = 1'b0;
    marker_released = 1'b0;
    vectors_done = 1'b0;
    for (int user = 0; user < 32; user++) begin
      race_floor[user] = 0;
    end
    fork
      drive_vectors();
      drive_writes();
      drive_configs();
      drive_readouts();
      begin
        if (phase_kind == 1) begin
          repeat (reset_cycle) @(negedge clk);
          reset_lane(6);
        end
      end
      begin
        while (!abort && cycle - start_cycle < PHASE_TIMEOUT
               && (vector_queue.size() != 0 || expect_queue.size() != 0 || write_queue.size() != 0
                   || config_queue.size() != 0 || readout_slots.size() != 0)) begin
          @(negedge clk);
        end
        if (!abort && cycle - start_cycle >= PHASE_TIMEOUT) begin
          fail($sformatf("phase %0d stopped: %0d vectors, %0d outputs, %0d words, %0d accesses, %0d readouts left",
                         index, vector_queue.size(), expect_queue.size(), write_queue.size(),
                         config_queue.size(), readout_slots.size()));
          abort = 1'b1;
        end
      end
    join
    if (phase_kind == 1) begin
      discard_phase();
      repeat (2) @(negedge clk);
      config_answers = config_reads;
      abort = 1'b0;
      $display("phase %0d: reset after %0d cycles", index, reset_cycle);
      return;
    end
    if (abort) begin
      discard_phase();
      return;
    end
    if (phase_kind == 2) begin
      $display("phase %0d: latency %0d cycles", index, latency_seen);
      if (latency_seen < 0 || latency_seen > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles over %0d", latency_seen, LATENCY_LIMIT));
      end
    end
    if (phase_kind == 3 && first_beat_cycle.size() > 1) begin
      interval_sum = first_beat_cycle[first_beat_cycle.size() - 1] - first_beat_cycle[0];
      interval_max = 0;
      for (int vector = 1; vector < first_beat_cycle.size(); vector++) begin
        if (first_beat_cycle[vector] - first_beat_cycle[vector - 1] > interval_max) begin
          interval_max = first_beat_cycle[vector] - first_beat_cycle[vector - 1];
        end
      end
      $display("phase %0d: %0d vectors, mean interval %0d.%02d cycles, longest %0d", index,
               vectors_in_phase, interval_sum / (first_beat_cycle.size() - 1),
               (100 * interval_sum / (first_beat_cycle.size() - 1)) % 100, interval_max);
      if (interval_sum > INTERVAL_LIMIT * (first_beat_cycle.size() - 1)) begin
        fail("sustained interval over 256 cycles");
      end
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (config_answers != config_reads) begin
      fail($sformatf("%0d read answers for %0d reads", config_answers, config_reads));
      config_answers = config_reads;
    end
  endtask

  string case_name;
  int    seed;
  logic  found;
  int    phase_index;

  initial begin
    errors = 0;
    cycle = 0;
    config_reads = 0;
    config_answers = 0;
    raced_old = 0;
    raced_new = 0;
    readout_cycles_max = 0;
    readout_cycles_sum = 0;
    readouts_done = 0;
    config_wait_max = 0;
    readout_later_state = 0;
    abort = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    vin_valid = 1'b0;
    vin_data = '0;
    vin_slot = '0;
    vin_user = '0;
    vin_last = 1'b0;
    evw_valid = 1'b0;
    evw_data = '0;
    evw_slot = '0;
    evw_word = '0;
    evw_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cov_req_valid = 1'b0;
    cov_req_slot = '0;
    readout_running = 1'b0;
    output_beat = 0;
    stalls_on = 1'b0;
    vout_hold = 0;
    rsp_hold = 0;
    vout_inside = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    gap_percent = stall_percent / 2;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(next_random());
    case_file = $fopen($sformatf("tests/cases/lane/%s.txt", case_name), "r");
    if (case_file == 0) begin
      $display("BENCH FAIL: no case file tests/cases/lane/%s.txt", case_name);
      $finish;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    phase_index = 0;
    forever begin
      read_phase(found);
      if (!found) begin
        break;
      end
      run_phase(phase_index);
      phase_index++;
    end

    $display("case %s, seed %0d: %0d phases, %0d vectors, %0d cycles, %0d errors",
             case_name, seed, phase_index, vectors_sent, cycle, errors);
    $display("raced projections: %0d saw the old set, %0d the new; %0d readouts saw a later state",
             raced_old, raced_new, readout_later_state);
    if (readouts_done > 0) begin
      $display("readouts: %0d, request to 64th word %0d cycles on average, %0d at most",
               readouts_done, readout_cycles_sum / readouts_done, readout_cycles_max);
    end
    $display("configuration reads answered after %0d cycles at most", config_wait_max);
    if (errors == 0 && phase_index > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
