// Unit bench of the top level with behavioural lane and eigen stand-ins
`timescale 1ps/1ps

module tb_top;

  import top_bench_pkg::*;

  localparam int CLK_LOW = 508;
  localparam int CLK_HIGH = 509;
  localparam int HCLK_LOW = 2034;
  localparam int HCLK_HIGH = 2035;

  localparam logic [12:0] ID_ADDR = 13'h000;
  localparam logic [12:0] CTRL_ADDR = 13'h004;
  localparam logic [12:0] STATUS_ADDR = 13'h008;
  localparam logic [12:0] ENABLE_ADDR = 13'h00C;
  localparam logic [12:0] FRAME_ADDR = 13'h010;
  localparam logic [12:0] DROPS_ADDR = 13'h014;
  localparam logic [12:0] COUNT_ADDR = 13'h018;
  localparam logic [12:0] CYCLES_ADDR = 13'h01C;
  localparam logic [12:0] VOID_ADDR = 13'h020;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [127:0] ing_data = '0;
  logic [4:0]   ing_user = '0;
  logic         ing_last = 1'b0;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [127:0] egr_data;
  logic [4:0]   egr_user;
  logic         egr_last;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  spe_top dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_user     (ing_user),
    .ing_last     (ing_last),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_user     (egr_user),
    .egr_last     (egr_last),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always begin
    #HCLK_LOW hclk = 1'b1;
    #HCLK_HIGH hclk = 1'b0;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // checking
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // register model
  logic [4:0]  model_steer [32];
  logic [4:0]  model_pair [32];
  logic [31:0] model_enable;

  function automatic void model_reset();
    for (int user = 0; user < 32; user++) begin
      model_steer[user] = 5'(user);
      model_pair[user] = 5'(user);
    end
    model_enable = 32'd0;
  endfunction

  // ingress driver
  typedef struct {
    logic [127:0] data;
    logic [4:0]   user;
    logic         last;
  } beat_t;

  beat_t  send_queue [$];
  longint ingress_last_cycle [$];
  bit     ingress_predicted = 1'b0;
  int     ingress_gap_percent = 0;

  always @(negedge clk) begin
    if (ingress_predicted) begin
      void'(send_queue.pop_front());
    end
    if (send_queue.size() > 0 && !(ing_valid == 1'b0 && $urandom_range(99) < ingress_gap_percent)) begin
      ing_valid = 1'b1;
      ing_data = send_queue[0].data;
      ing_user = send_queue[0].user;
      ing_last = send_queue[0].last;
    end else begin
      ing_valid = 1'b0;
    end
    ingress_predicted = ing_valid && ing_ready;
    if (ingress_predicted && ing_last) begin
      ingress_last_cycle.push_back(cycle + 1);
    end
  end

  // no port takes a transfer while rst_n is low
  always @(posedge clk) begin
    if (!rst_n && ing_ready) begin
      fail("ing_ready high while rst_n is low");
    end
    if (!rst_n && egr_valid) begin
      fail("egr_valid high while rst_n is low");
    end
  end

  // Expected vectors are those sent as good vectors of enabled users.
  typedef struct {
    logic [127:0] beat [4];
    int           user;
    int           lane;
    int           slot;
  } expected_t;

  expected_t expected [$];

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic send_vector(int user);
    expected_t entry;
    for (int index = 0; index < 4; index++) begin
      beat_t beat;
      beat.data = random_beat();
      beat.user = 5'(user);
      beat.last = (index == 3);
      entry.beat[index] = beat.data;
      send_queue.push_back(beat);
    end
    entry.user = user;
    entry.lane = model_steer[user][4:3];
    entry.slot = model_steer[user][2:0];
    if (model_enable[user]) begin
      expected.push_back(entry);
    end
  endtask

  // Bad vectors of each kind: last early, no last on the fourth beat, and a
  // user that changes inside the vector.
  task automatic send_bad_vector(int kind, int user);
    int beats;
    beats = (kind == 0) ? 2 : 4;
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      beat.data = random_beat();
      beat.user = 5'(user);
      beat.last = (kind == 0) ? (index == 1) : ((kind == 1) ? 1'b0 : (index == 3));
      if (kind == 2 && index == 2) begin
        beat.user = 5'(user + 1);
      end
      send_queue.push_back(beat);
    end
  endtask

  task automatic wait_ingress_idle();
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // egress sink
  int           egress_ready_percent = 100;
  bit           egress_predicted = 1'b0;
  int           egress_beat = 0;
  logic [127:0] egress_vector [4];
  int           egress_user;
  int           received_vectors = 0;
  longint       egress_last_cycle [$];
  int           lane_order [4];
  int           lane_served [$];
  logic [127:0] egress_seen_data;
  logic [4:0]   egress_seen_user;
  logic         egress_seen_last;

  function automatic void match_output();
    for (int index = 0; index < vin_log.size(); index++) begin
      bit same;
      same = 1'b1;
      for (int beat = 0; beat < 4; beat++) begin
        if (egress_vector[beat] != ~vin_log[index].beat[beat]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        int lane;
        int position;
        lane = vin_log[index].lane;
        position = 0;
        for (int earlier = 0; earlier < index; earlier++) begin
          if (vin_log[earlier].lane == lane) begin
            position++;
          end
        end
        if (position != lane_order[lane]) begin
          fail($sformatf("lane %0d output %0d left as number %0d", lane, position, lane_order[lane]));
        end
        if (vin_log[index].user != egress_user) begin
          fail("egress user differs from the vector's user");
        end
        lane_order[lane]++;
        lane_served.push_back(lane);
        return;
      end
    end
    fail("egress vector matches no vector given to a lane");
  endfunction

  always @(negedge clk) begin
    if (egress_predicted) begin
      if (egress_beat == 0) begin
        egress_user = egress_seen_user;
      end else if (egress_seen_user != 5'(egress_user)) begin
        fail("egress user changed inside a vector");
      end
      if (egress_seen_last != (egress_beat == 3)) begin
        fail("egr_last out of place");
      end
      egress_vector[egress_beat] = egress_seen_data;
      if (egress_beat == 3) begin
        egress_last_cycle.push_back(cycle);
        match_output();
        received_vectors++;
        egress_beat = 0;
      end else begin
        egress_beat++;
      end
    end
    egr_ready = ($urandom_range(99) < egress_ready_percent);
    egress_predicted = egr_valid && egr_ready;
    egress_seen_data = egr_data;
    egress_seen_user = egr_user;
    egress_seen_last = egr_last;
  end

  // AHB master
  int ahb_last_cycles;

  task automatic ahb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    int wait_cycles;
    // address phase
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    // data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    wait_cycles = 1;
    error = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error = 1'b1;
      end
      @(negedge hclk);
      wait_cycles++;
    end
    if (ahb_hresp && !error) begin
      fail("ERROR response without its first cycle");
    end
    if (ahb_hresp) begin
      error = 1'b1;
    end
    rdata = ahb_hrdata;
    ahb_last_cycles = wait_cycles;
  endtask

  task automatic ahb_write(logic [12:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error != expect_error) begin
      fail($sformatf("write of %h: response %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic ahb_read(logic [12:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    ahb_access(1'b0, addr, 32'd0, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %h: response %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic ahb_check(logic [12:0] addr, logic [31:0] value);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
    end
  endtask

  task automatic set_enable(logic [31:0] value);
    ahb_write(ENABLE_ADDR, value);
    model_enable = value;
  endtask

  task automatic set_steer(int user, int value);
    ahb_write(13'h100 + 13'(4 * user), 32'(value));
    model_steer[user] = 5'(value);
  endtask

  task automatic set_pair(int user, int value);
    ahb_write(13'h200 + 13'(4 * user), 32'(value));
    model_pair[user] = 5'(value);
  endtask

  // reset
  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (32) @(negedge clk);
    repeat (2) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    model_reset();
    repeat (12) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_outputs(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (received_vectors < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (received_vectors < count) begin
      fail($sformatf("%0d of %0d output vectors arrived", received_vectors, count));
    end
  endtask

  // write-back check against the jobs that the eigen stand-in logged
  int evw_checked = 0;

  task automatic check_job(int job_index, bit voided);
    job_entry_t job;
    int lane;
    int slot;
    job = job_log[job_index];
    if (voided) begin
      return;
    end
    lane = model_steer[job.user][4:3];
    slot = model_steer[job.user][2:0];
    if (job.lane != lane || job.slot != slot) begin
      fail($sformatf("job of user %0d read lane %0d slot %0d", job.user, job.lane, job.slot));
    end
    for (int word = 0; word < 16; word++) begin
      if (evw_checked >= evw_log.size()) begin
        fail("own burst incomplete");
        return;
      end
      if (evw_log[evw_checked].lane != lane || evw_log[evw_checked].slot != slot || evw_log[evw_checked].word != word
          || evw_log[evw_checked].data != job.words[word]) begin
        fail($sformatf("own burst of user %0d word %0d wrong", job.user, word));
      end
      evw_checked++;
    end
    for (int user = 0; user < 32; user++) begin
      if (model_enable[user] && model_pair[user] == 5'(job.user) && user != job.user) begin
        for (int word = 0; word < 8; word++) begin
          if (evw_checked >= evw_log.size()) begin
            fail("interferer burst incomplete");
            return;
          end
          if (evw_log[evw_checked].lane != model_steer[user][4:3] || evw_log[evw_checked].slot != model_steer[user][2:0]
              || evw_log[evw_checked].word != 16 + word || evw_log[evw_checked].data != job.words[word]) begin
            fail($sformatf("interferer burst of user %0d to user %0d word %0d wrong", job.user, user, word));
          end
          evw_checked++;
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // tests

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    ahb_check(ID_ADDR, 32'h5350_4501);
    ahb_check(CTRL_ADDR, 32'd0);
    ahb_write(CTRL_ADDR, 32'hFFFF_FFFF);
    ahb_check(CTRL_ADDR, 32'd1);
    ahb_write(CTRL_ADDR, 32'd0);
    ahb_check(STATUS_ADDR, 32'd0);
    ahb_check(ENABLE_ADDR, 32'd0);
    set_enable(32'hA5C3_0F96);
    ahb_check(ENABLE_ADDR, 32'hA5C3_0F96);
    ahb_check(FRAME_ADDR, 32'd0);
    ahb_check(DROPS_ADDR, 32'd0);
    ahb_check(COUNT_ADDR, 32'd0);
    ahb_check(CYCLES_ADDR, 32'd0);
    ahb_check(VOID_ADDR, 32'd0);
    ahb_write(FRAME_ADDR, 32'd7);
    ahb_check(FRAME_ADDR, 32'd0);
    for (int user = 0; user < 32; user++) begin
      ahb_check(13'h100 + 13'(4 * user), 32'(user));
      ahb_check(13'h200 + 13'(4 * user), 32'(user));
    end
    for (int user = 0; user < 32; user++) begin
      set_steer(user, 31 - user);
      set_pair(user, (user + 5) % 32);
    end
    for (int user = 0; user < 32; user++) begin
      ahb_check(13'h100 + 13'(4 * user), 32'(31 - user));
      ahb_check(13'h200 + 13'(4 * user), 32'((user + 5) % 32));
    end
    ahb_write(13'h100, 32'hFFFF_FFE3);
    ahb_check(13'h100, 32'h03);
    // reserved words
    ahb_check(13'h024, 32'd0);
    ahb_check(13'h0FC, 32'd0);
    ahb_check(13'h180, 32'd0);
    ahb_check(13'h300, 32'd0);
    ahb_write(13'h300, 32'h1234_5678);
    ahb_check(13'h1400, 32'd0);
    ahb_check(13'h1FFC, 32'd0);
    ahb_write(13'h1800, 32'h1);
    // lane windows
    for (int lane = 0; lane < 4; lane++) begin
      logic [12:0] base;
      base = 13'h400 + 13'(lane * 13'h400);
      ahb_check(base, 32'h0000_0801);
      ahb_check(base + 13'h004, 32'd6);
      ahb_write(base + 13'h004, 32'(lane + 9));
      ahb_check(base + 13'h004, 32'(lane + 9));
      ahb_check(base + 13'h3FC, {16'hC0DE, 4'(lane), 4'd0, 8'hFF});
      ahb_write(base + 13'h040, 32'hCAFE_0000 + lane);
    end
    foreach (cfg_log[index]) begin
      if (cfg_log[index].write && cfg_log[index].addr == 8'h10 && cfg_log[index].data != 32'hCAFE_0000 + cfg_log[index].lane) begin
        fail("forwarded lane write carries the wrong data");
      end
    end
    // transfers that are not supported, and idle ones
    ahb_access(1'b0, 13'h004, 32'd0, data, error, 3'd1);
    if (!error) begin
      fail("halfword read not answered with ERROR");
    end
    ahb_access(1'b1, 13'h00C, 32'd0, data, error, 3'd0);
    if (!error) begin
      fail("byte write not answered with ERROR");
    end
    ahb_access(1'b0, 13'h006, 32'd0, data, error);
    if (!error) begin
      fail("unaligned read not answered with ERROR");
    end
    ahb_check(ENABLE_ADDR, 32'hA5C3_0F96);
    ahb_access(1'b0, 13'h000, 32'd0, data, error, 3'd2, 2'b00);
    if (error || ahb_last_cycles != 1) begin
      fail("IDLE transfer not a zero-wait OKAY");
    end
    ahb_access(1'b0, 13'h000, 32'd0, data, error, 3'd2, 2'b01);
    if (error || ahb_last_cycles != 1) begin
      fail("BUSY transfer not a zero-wait OKAY");
    end
    // data-phase lengths over many clock phases
    measure_access(1'b0, ID_ADDR, "top_read");
    measure_access(1'b1, CTRL_ADDR, "top_write");
    measure_access(1'b0, 13'h404, "lane_read");
    measure_access(1'b1, 13'h444, "lane_write");
    measure_access(1'b1, 13'h200 + 13'(4 * 7), "pair_write");
    measure_access(1'b1, 13'h100 + 13'(4 * 7), "steer_write");
  endtask

  task automatic measure_access(bit write, logic [12:0] addr, string name);
    logic [31:0] data;
    bit error;
    int shortest;
    int longest;
    shortest = 1000;
    longest = 0;
    for (int trial = 0; trial < 40; trial++) begin
      wait_cycles($urandom_range(7));
      ahb_access(write, addr, write ? 32'd7 : 32'd0, data, error);
      shortest = (ahb_last_cycles < shortest) ? ahb_last_cycles : shortest;
      longest = (ahb_last_cycles > longest) ? ahb_last_cycles : longest;
    end
    $display("FIGURE ahb_%s_hclk_cycles %0d to %0d", name, shortest, longest);
  endtask

  task automatic test_traffic(bit stalls);
    int sent;
    logic [31:0] data;
    set_enable(32'hFFFF_FF7F);
    if (stalls) begin
      lane_stall_percent = 40;
      egress_ready_percent = 60;
      ingress_gap_percent = 30;
    end
    sent = 0;
    for (int round = 0; round < 3; round++) begin
      for (int user = 0; user < 32; user++) begin
        send_vector(user);
        if (model_enable[user]) begin
          sent++;
        end
      end
    end
    send_bad_vector(0, 3);
    send_bad_vector(1, 4);
    send_bad_vector(2, 5);
    send_vector(9);
    sent++;
    wait_ingress_idle();
    wait_outputs(sent);
    wait_cycles(50);
    if (received_vectors != sent) begin
      fail($sformatf("%0d outputs for %0d vectors", received_vectors, sent));
    end
    foreach (vin_log[index]) begin
      if (index < expected.size()) begin
        if (vin_log[index].lane != expected[index].lane || vin_log[index].slot != expected[index].slot
            || vin_log[index].user != expected[index].user || vin_log[index].beat[0] != expected[index].beat[0]) begin
          fail($sformatf("vector %0d reached lane %0d slot %0d", index, vin_log[index].lane, vin_log[index].slot));
        end
      end
    end
    if (vin_log.size() != expected.size()) begin
      fail($sformatf("%0d vectors reached the lanes, %0d expected", vin_log.size(), expected.size()));
    end
    ahb_check(FRAME_ADDR, 32'd3);
    ahb_check(DROPS_ADDR, 32'd3);
    lane_stall_percent = 0;
    egress_ready_percent = 100;
    ingress_gap_percent = 0;
  endtask

  task automatic test_latency();
    int worst_in;
    int worst_out;
    set_enable(32'hFFFF_FFFF);
    worst_in = 0;
    worst_out = 0;
    for (int user = 0; user < 32; user += 7) begin
      int lane;
      flush_logs();
      ingress_last_cycle.delete();
      egress_last_cycle.delete();
      received_vectors = 0;
      lane_order = '{0, 0, 0, 0};
      lane = model_steer[user][4:3];
      send_vector(user);
      wait_outputs(1);
      wait_cycles(5);
      if (vin_log.size() == 1 && ingress_last_cycle.size() == 1 && egress_last_cycle.size() == 1 && vout_last_cycle[lane].size() == 1) begin
        int in_latency;
        int out_latency;
        in_latency = int'(vin_log[0].cycle - ingress_last_cycle[0]);
        out_latency = int'(egress_last_cycle[0] - vout_last_cycle[lane][0]);
        $display("latency user %0d lane %0d: ingress %0d, egress %0d, total %0d", user, lane, in_latency, out_latency,
                 egress_last_cycle[0] - ingress_last_cycle[0]);
        worst_in = (in_latency > worst_in) ? in_latency : worst_in;
        worst_out = (out_latency > worst_out) ? out_latency : worst_out;
      end else begin
        fail("latency run lost its vector");
      end
    end
    $display("FIGURE ingress_latency_cycles %0d", worst_in);
    $display("FIGURE egress_latency_cycles %0d", worst_out);
    if (worst_in > 10) begin
      fail("ingress latency over 10 cycles");
    end
    if (worst_out > 6) begin
      fail("egress latency over 6 cycles");
    end
  endtask

  task automatic test_merge();
    int counts [4];
    set_enable(32'hFFFF_FFFF);
    lane_latency = 40;
    egress_ready_percent = 30;
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        send_vector(8 * lane + round);
      end
    end
    wait_ingress_idle();
    wait_outputs(24);
    for (int index = 0; index < lane_served.size(); index++) begin
      counts[lane_served[index]]++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (counts[lane] != 6) begin
        fail($sformatf("lane %0d gave %0d of 6 vectors", lane, counts[lane]));
      end
    end
    egress_ready_percent = 100;
    lane_latency = 112;
  endtask

  task automatic run_jobs(int jobs, int limit = 200000);
    int waited;
    waited = 0;
    while (job_log.size() < jobs && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (job_log.size() < jobs) begin
      fail($sformatf("%0d of %0d jobs ran", job_log.size(), jobs));
    end
  endtask

  task automatic test_scheduler();
    logic [31:0] data;
    lane_stall_percent = 30;
    eigen_stall_percent = 30;
    set_enable(32'h0000_F0FF);
    set_steer(2, 27);
    set_pair(1, 2);
    set_pair(5, 2);
    set_pair(13, 2);
    set_pair(14, 2);
    set_pair(2, 1);
    set_pair(3, 9);
    set_pair(12, 0);
    for (int user = 0; user < 32; user++) begin
      if (model_enable[user]) begin
        send_vector(user);
      end
    end
    wait_ingress_idle();
    wait_cycles(300);
    ahb_write(CTRL_ADDR, 32'd1);
    run_jobs(12);
    ahb_write(CTRL_ADDR, 32'd0);
    wait_cycles(2000);
    for (int index = 0; index < job_log.size(); index++) begin
      check_job(index, 1'b0);
    end
    if (evw_checked != evw_log.size()) begin
      fail($sformatf("%0d write-back words beyond the expected ones", evw_log.size() - evw_checked));
    end
    for (int index = 1; index < job_log.size(); index++) begin
      int previous;
      int next;
      previous = job_log[index - 1].user;
      next = job_log[index].user;
      for (int user = (previous + 1) % 32; user != next; user = (user + 1) % 32) begin
        if (model_enable[user]) begin
          fail($sformatf("scheduler skipped user %0d between %0d and %0d", user, previous, next));
        end
      end
    end
    ahb_read(COUNT_ADDR, data);
    if (data != 32'(job_log.size())) begin
      fail($sformatf("DECOMP_COUNT %0d after %0d jobs", data, job_log.size()));
    end
    ahb_read(CYCLES_ADDR, data);
    if (data != 32'(job_log[job_log.size() - 1].last_evo_cycle - job_log[job_log.size() - 1].first_cov_cycle)) begin
      fail($sformatf("DECOMP_CYCLES %0d, stand-in measured %0d", data,
                     job_log[job_log.size() - 1].last_evo_cycle - job_log[job_log.size() - 1].first_cov_cycle));
    end
    $display("FIGURE decomposition_cycles %0d", data);
    lane_stall_percent = 0;
    eigen_stall_percent = 0;
  endtask

  task automatic test_void();
    logic [31:0] data;
    set_enable(32'h0000_000F);
    set_pair(1, 0);
    set_pair(2, 0);
    for (int user = 0; user < 4; user++) begin
      send_vector(user);
    end
    wait_ingress_idle();
    wait_cycles(300);
    eigen_delay = 3000;
    ahb_write(CTRL_ADDR, 32'd1);
    // the first job is user 0; disable it while the eigen stand-in works
    wait_cycles(500);
    ahb_read(STATUS_ADDR, data);
    if (data != 32'd3) begin
      fail($sformatf("STATUS %h during a job", data));
    end
    set_enable(32'h0000_000E);
    ahb_write(CTRL_ADDR, 32'd0);
    run_jobs(1);
    wait_cycles(2000);
    if (job_log[0].user != 0) begin
      fail("first job not user 0");
    end
    ahb_check(VOID_ADDR, 32'd1);
    ahb_check(COUNT_ADDR, 32'd0);
    if (evw_log.size() != 0) begin
      fail("a void job wrote eigenvectors");
    end
    ahb_check(STATUS_ADDR, 32'd0);
    // steering write of a running job's user
    flush_logs();
    ahb_write(CTRL_ADDR, 32'd1);
    wait_cycles(500);
    set_steer(1, 20);
    ahb_write(CTRL_ADDR, 32'd0);
    run_jobs(1);
    wait_cycles(4000);
    ahb_check(VOID_ADDR, 32'd2);
    if (evw_log.size() != 0) begin
      fail("a job voided by STEER wrote eigenvectors");
    end
    eigen_delay = 300;
  endtask

  task automatic check_clears(logic [31:0] values [4]);
    int seen [4];
    foreach (cfg_log[index]) begin
      if (!cfg_log[index].write || cfg_log[index].addr != 2) begin
        fail("configuration access other than SLOT_CLEAR");
      end else begin
        seen[cfg_log[index].lane]++;
        if (cfg_log[index].data != values[cfg_log[index].lane]) begin
          fail($sformatf("lane %0d cleared with %h, expected %h", cfg_log[index].lane, cfg_log[index].data,
                         values[cfg_log[index].lane]));
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (seen[lane] != ((values[lane] != 0) ? 1 : 0)) begin
        fail($sformatf("lane %0d got %0d clears", lane, seen[lane]));
      end
    end
  endtask

  task automatic test_clears();
    int clears;
    int burst_end;
    int clear_at;
    logic [31:0] data;
    lane_stall_percent = 85;
    set_enable(32'h0000_0303);
    set_pair(1, 0);
    set_pair(8, 0);
    set_pair(9, 0);
    for (int user = 0; user < 10; user++) begin
      if (model_enable[user]) begin
        send_vector(user);
      end
    end
    wait_ingress_idle();
    wait_cycles(2000);
    flush_logs();
    ahb_write(CTRL_ADDR, 32'd1);
    // wait for the own burst of user 0 to lane 0 to start, then re-pair user 1
    while (evw_log.size() == 0) begin
      @(negedge clk);
    end
    ahb_write(CTRL_ADDR, 32'd0);
    set_pair(1, 9);
    run_jobs(1);
    wait_cycles(3000);
    clears = 0;
    foreach (cfg_log[index]) begin
      if (cfg_log[index].write && cfg_log[index].addr == 2) begin
        clears++;
        clear_at = index;
        if (cfg_log[index].lane != 0 || cfg_log[index].data != 32'h0000_0200) begin
          fail($sformatf("PAIR[1] clear is lane %0d value %h", cfg_log[index].lane, cfg_log[index].data));
        end
        foreach (evw_log[word]) begin
          if (evw_log[word].lane == 0 && evw_log[word].word == 15 && evw_log[word].cycle > cfg_log[index].cycle) begin
            fail("clear entered the lane before the burst's last word");
          end
        end
      end
    end
    if (clears != 1) begin
      fail($sformatf("%0d clears for one PAIR write", clears));
    end
    // Disabling user 0 clears its own slot in lane 0 and the interferer bits
    // of users 0, 8 and 9, which are paired with it. Re-steering user 9
    // clears its old and new slots and the interferer bit of user 1, which is
    // now paired with 9.
    cfg_log.delete();
    set_enable(32'h0000_0302);
    check_clears('{32'h0000_0101, 32'h0000_0300, 32'h0, 32'h0});
    cfg_log.delete();
    set_steer(9, 5'b11_110);
    check_clears('{32'h0000_0200, 32'h0000_0002, 32'h0, 32'h0000_0040});
    lane_stall_percent = 0;
  endtask

  // Table writes during the interferer walk. User 15 (lane 1, slot 7) has two
  // partners in each lane. The write is issued a fixed number of hclk cycles
  // after SCHED_ENABLE is set, and the eigen stand-in's delay sets where in
  // the walk it lands. The landing cycle is counted from the stand-in's first
  // covariance word plus its delay (the own burst starts at about 140, the
  // walk at 171 and the job ends at 370), and the delay is chosen trial by
  // trial until every cycle from 120 to 400 has been hit, because the hclk to
  // clk crossing moves the landing by a cycle now and then. The scheduler's
  // state at the landing is counted as well.
  typedef enum int {
    RACE_STEER,
    RACE_DISABLE,
    RACE_PAIR,
    RACE_PARTNER_STEER,
    RACE_PARTNER_DISABLE
  } race_t;

  localparam int RACE_USER = 15;
  localparam int RACE_FIRST = 120;
  localparam int RACE_LAST = 400;
  localparam int RACE_SPARE_SLOT = 23;
  localparam logic [31:0] RACE_ENABLE = ~(32'd1 << RACE_SPARE_SLOT);
  localparam int SCHED_LOOK = 4;
  localparam int SCHED_CHECK = 5;
  localparam int SCHED_BURST = 6;

  int     race_partners [8] = '{2, 6, 9, 14, 17, 22, 25, 30};
  bit     gathering_before = 1'b0;
  bit     write_seen;
  longint write_cycle;
  int     write_state;
  int     write_walk_user;
  bit     write_waiting;

  always @(negedge clk) begin
    if (dut.clear_gathering && !gathering_before) begin
      write_seen = 1'b1;
      write_cycle = cycle;
      write_state = int'(dut.u_scheduler.state);
      write_walk_user = int'(dut.u_scheduler.walk_user);
      write_waiting = (dut.u_scheduler.word_count == 4'd0);
    end
    gathering_before = dut.clear_gathering;
  end

  // The job of user 15 is void after RACE_STEER and RACE_DISABLE, and then no
  // partner may keep its interferer-valid bit. After the other writes the job
  // still runs, and only the written partner's old slot must end up clear.
  task automatic test_walk_race(race_t kind, int partner = 6);
    logic [31:0] data;
    logic [31:0] status [4];
    logic [31:0] voids_before;
    logic [31:0] jobs_before;
    bit          job_void;
    bit          covered [RACE_LAST - RACE_FIRST + 1];
    int          offset;
    int          target;
    int          attempts;
    int          trial;
    int          hits [5];
    string       watched_users;
    job_void = (kind == RACE_STEER) || (kind == RACE_DISABLE);
    watched_users = job_void ? "any partner" : $sformatf("partner %0d", partner);
    set_enable(RACE_ENABLE);
    foreach (race_partners[index]) begin
      set_pair(race_partners[index], RACE_USER);
    end
    ahb_read(VOID_ADDR, voids_before);
    ahb_read(COUNT_ADDR, jobs_before);
    offset = 440;
    target = RACE_FIRST;
    attempts = 0;
    trial = 0;
    while (target <= RACE_LAST) begin
      bit          watched;
      bit          in_walk;
      int          position;
      logic [31:0] voids;
      logic [31:0] jobs;

      // next landing cycle not yet hit
      if (covered[target - RACE_FIRST]) begin
        target++;
        attempts = 0;
        continue;
      end
      if (attempts == 4) begin
        fail($sformatf("no write landed at cycle %0d of the walk", target));
        target++;
        attempts = 0;
        continue;
      end
      attempts++;
      trial++;

      // clear every partner's interferer bit, then one vector of u
      set_enable(RACE_ENABLE & ~(32'd1 << RACE_USER));
      set_enable(RACE_ENABLE);
      send_vector(RACE_USER);
      wait_ingress_idle();
      wait_cycles(40);

      // job with the write at a fixed time after its start
      eigen_delay = offset - target;
      ahb_write(CTRL_ADDR, 32'd1);
      repeat (10) @(negedge hclk);
      ahb_write(CTRL_ADDR, 32'd0);
      repeat (100) @(negedge hclk);
      write_seen = 1'b0;
      case (kind)
        RACE_STEER: set_steer(RACE_USER, RACE_USER);
        RACE_DISABLE: set_enable(RACE_ENABLE & ~(32'd1 << RACE_USER));
        RACE_PAIR: set_pair(partner, partner);
        RACE_PARTNER_STEER: set_steer(partner, RACE_SPARE_SLOT);
        default: set_enable(RACE_ENABLE & ~(32'd1 << partner));
      endcase
      if (!write_seen) begin
        fail("table write not seen in the core");
      end
      watched = job_void || (write_walk_user == partner);
      in_walk = (write_state >= SCHED_LOOK) && (write_state <= SCHED_BURST);
      if (in_walk && watched && (write_state == SCHED_LOOK)) begin
        hits[0]++;
      end else if (in_walk && watched && (write_state == SCHED_CHECK)) begin
        hits[1]++;
      end else if (in_walk && watched && write_waiting) begin
        hits[2]++;
      end else if (in_walk) begin
        hits[3]++;
      end else begin
        hits[4]++;
      end

      // slot state after the job and the write
      do begin
        ahb_read(STATUS_ADDR, data);
      end while (data[0]);
      position = int'(write_cycle - job_log[job_log.size() - 1].first_cov_cycle) - eigen_delay;
      offset = position + eigen_delay;
      if ((position >= RACE_FIRST) && (position <= RACE_LAST)) begin
        covered[position - RACE_FIRST] = 1'b1;
      end
      wait_cycles(500);
      for (int lane = 0; lane < 4; lane++) begin
        ahb_read(13'h40C + 13'(lane * 13'h400), status[lane]);
      end
      foreach (race_partners[index]) begin
        int user;
        bit expected;
        user = race_partners[index];
        expected = !job_void && (user != partner);
        if (status[user / 8][16 + user % 8] != expected) begin
          fail($sformatf("trial %0d: interferer-valid bit of slot %0d is %0d after the write (state %0d, walk user %0d)",
                         trial, user, !expected, write_state, write_walk_user));
        end
      end
      if (status[RACE_USER / 8][8 + RACE_USER % 8] == job_void) begin
        fail($sformatf("trial %0d: eigenvector-valid bit of user %0d is %0d", trial, RACE_USER, job_void));
      end

      // the job is counted once, as void when the write met it before its end
      ahb_read(VOID_ADDR, voids);
      ahb_read(COUNT_ADDR, jobs);
      if ((voids - voids_before) + (jobs - jobs_before) != 32'd1) begin
        fail($sformatf("trial %0d: VOID_COUNT %0d and DECOMP_COUNT %0d for one job", trial, voids, jobs));
      end
      if (!job_void && (voids != voids_before)) begin
        fail($sformatf("trial %0d: the write voided the job", trial));
      end
      if (job_void && (write_state != 0) && ((write_state < SCHED_LOOK) || (in_walk && (write_walk_user < 31)))
          && (voids == voids_before)) begin
        fail($sformatf("trial %0d: job not void after a write in state %0d", trial, write_state));
      end
      voids_before = voids;
      jobs_before = jobs;

      // tables back
      if (kind == RACE_PAIR) begin
        set_pair(partner, RACE_USER);
      end else if (kind == RACE_PARTNER_STEER) begin
        set_steer(partner, partner);
      end
    end
    $display("%0d trials, write landed in LOOK %0d, CHECK %0d, waiting BURST %0d (of %s), elsewhere in the walk %0d, outside it %0d",
             trial, hits[0], hits[1], hits[2], watched_users, hits[3], hits[4]);
    for (int index = 0; index < 3; index++) begin
      if (hits[index] == 0) begin
        fail("the sweep missed a state of the walk");
      end
    end
    eigen_delay = 300;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int sent;
    set_enable(32'hFFFF_FFFF);
    egress_ready_percent = 50;
    for (int user = 0; user < 32; user++) begin
      send_vector(user);
    end
    wait_cycles(60);
    // core reset in mid-traffic and during an AHB access
    fork
      begin
        ahb_access(1'b0, ID_ADDR, 32'd0, data, error);
        if (!error) begin
          fail("access across a core reset ended with OKAY");
        end
      end
      begin
        wait_cycles(3);
        rst_n = 1'b0;
        wait_cycles(32);
        rst_n = 1'b1;
      end
    join
    send_queue.delete();
    expected.delete();
    flush_logs();
    received_vectors = 0;
    egress_beat = 0;
    lane_order = '{0, 0, 0, 0};
    model_reset();
    // the AHB side answers with ERROR, without wait states, until the core
    // is out of reset
    ahb_access(1'b0, ID_ADDR, 32'd0, data, error);
    while (error) begin
      if (ahb_last_cycles != 2) begin
        fail($sformatf("ERROR during core reset took %0d cycles", ahb_last_cycles));
      end
      ahb_access(1'b0, ID_ADDR, 32'd0, data, error);
    end
    if (data != 32'h5350_4501) begin
      fail("ID after core reset");
    end
    ahb_check(ENABLE_ADDR, 32'd0);
    set_enable(32'hFFFF_FFFF);
    sent = 0;
    for (int user = 0; user < 32; user += 3) begin
      send_vector(user);
      sent++;
    end
    wait_ingress_idle();
    wait_outputs(sent);
    egress_ready_percent = 100;
  endtask

  task automatic test_ahb_reset();
    logic [31:0] data;
    bit error;
    int sent;
    set_enable(32'h0000_FFFF);
    for (int user = 0; user < 16; user++) begin
      send_vector(user);
    end
    sent = 16;
    // AHB reset in the middle of a write, then an access in the first cycle after it
    fork
      begin
        ahb_access(1'b1, 13'h200 + 13'(4 * 4), 32'd7, data, error);
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join_any
    disable fork;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    if (!ahb_hreadyout) begin
      fail("hreadyout low while hresetn is low");
    end
    repeat (7) @(negedge hclk);
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 13'h200 + 13'(4 * 4);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    begin
      int extended;
      extended = 0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp) begin
          fail("hresp during the extended data phase");
        end
        @(negedge hclk);
        extended++;
      end
      if (ahb_hresp) begin
        fail("first access after hresetn ended with ERROR");
      end
      if (ahb_hrdata != 32'd7 && ahb_hrdata != 32'd4) begin
        fail($sformatf("first access after hresetn read %h", ahb_hrdata));
      end
      if (extended < 4) begin
        fail($sformatf("first access after hresetn ended after %0d cycles", extended));
      end
      $display("FIGURE ahb_first_access_after_reset_hclk_cycles %0d", extended + 1);
    end
    model_pair[4] = 5'(ahb_hrdata);
    ahb_check(ENABLE_ADDR, 32'h0000_FFFF);
    wait_ingress_idle();
    wait_outputs(sent);
    // An AHB reset while the core side still drains for a STEER write: the
    // write is finished in the core, and the first access after the reset
    // gets its own answer, not the write's acknowledge.
    lane_stall_percent = 97;
    for (int user = 0; user < 16; user++) begin
      send_vector(user);
    end
    sent += 16;
    wait_cycles(20);
    ahb_check(ID_ADDR, 32'h5350_4501);
    fork
      begin
        ahb_access(1'b1, 13'h100 + 13'(4 * 3), 32'd19, data, error);
      end
      begin
        repeat (6) @(negedge hclk);
        hresetn = 1'b0;
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_check(13'h200 + 13'(4 * 6), 32'd6);
    lane_stall_percent = 0;
    wait_ingress_idle();
    wait_outputs(sent);
    ahb_check(13'h100 + 13'(4 * 3), 32'd19);
  endtask

  // Transfers sampled while the AHB release is pending. A read left on the bus
  // as hresetn falls must not pull hreadyout low during the reset. A transfer in
  // the first cycle after hresetn rises, or in one of the next three, must get
  // wait states from its first data-phase cycle and end with OKAY and its own
  // data.
  bit ahb_reset_watch = 1'b0;

  always @(posedge hclk or negedge hclk) begin
    if (ahb_reset_watch && !hresetn && (!ahb_hreadyout || ahb_hresp)) begin
      fail("hreadyout low or hresp high while hresetn is low");
    end
  end

  task automatic test_ahb_release();
    logic [31:0] data;
    ahb_reset_watch = 1'b1;
    for (int delay = 0; delay < 4; delay++) begin
      for (int write = 0; write < 2; write++) begin
        logic [12:0] addr;
        logic [4:0]  value;
        int          waited;
        addr = 13'h200 + 13'(4 * (8 + 2 * delay + write));
        value = 5'(17 + 2 * delay + write);

        // reset entry with a read on the bus
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = ID_ADDR;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        #(300 + 500 * delay);
        hresetn = 1'b0;
        #1;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("hreadyout low or hresp high as hresetn falls");
        end
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (7) @(negedge hclk);

        // release, and a transfer after delay cycles
        hresetn = 1'b1;
        repeat (delay) @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = 2'b10;
        ahb_hwrite = write[0];
        ahb_hsize = 3'd2;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'(value);
        if (ahb_hreadyout) begin
          fail($sformatf("transfer %0d cycles after hresetn has no wait state", delay));
        end
        waited = 1;
        while (!ahb_hreadyout) begin
          if (ahb_hresp) begin
            fail($sformatf("ERROR in the data phase of a transfer %0d cycles after hresetn", delay));
          end
          @(negedge hclk);
          waited++;
        end
        if (ahb_hresp) begin
          fail($sformatf("transfer %0d cycles after hresetn ended with ERROR", delay));
        end
        if (write) begin
          model_pair[8 + 2 * delay + write] = value;
        end else if (ahb_hrdata !== 32'(model_pair[8 + 2 * delay])) begin
          fail($sformatf("read %0d cycles after hresetn returned %h", delay, ahb_hrdata));
        end
        $display("%s %0d cycles after hresetn: data phase of %0d cycles", write ? "write" : "read", delay, waited);
      end
    end
    ahb_reset_watch = 1'b0;
    for (int user = 8; user < 16; user++) begin
      ahb_check(13'h200 + 13'(4 * user), 32'(model_pair[user]));
    end
  endtask

  // Transfers on the bus as hresetn falls. The AHB side must not start or
  // change anything from its pins between the fall and ahb_reset, two edges
  // later. The master is reset too, so it drives IDLE from its next edge and
  // HWDATA is not driven from the fall (0x1E here).
  localparam logic [12:0] PAIR11_ADDR = 13'h200 + 13'(4 * 11);

  bit request_watch = 1'b0;

  always @(posedge dut.request) begin
    if (request_watch) begin
      fail("bridge request raised after hresetn fell");
    end
  end

  task automatic fall_in_cycle(int offset, bit watch);
    #(offset);
    hresetn = 1'b0;
    request_watch = watch;
    ahb_hwdata = 32'h1E;
    #1;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("hreadyout low or hresp high as hresetn falls");
    end
  endtask

  task automatic release_after_reset();
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    request_watch = 1'b0;
  endtask

  // idle bus, the previous acknowledge gone and the AHB side out of reset
  task automatic ahb_settle();
    ahb_check(ID_ADDR, 32'h5350_4501);
    repeat (4) @(negedge hclk);
  endtask

  task automatic drive_address(bit write, logic [12:0] addr);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // A write of 29 to PAIR[11]. First with its address phase ending at the
  // first edge after the fall: the register keeps its value and no clear is
  // sent. Then with the fall in its first data-phase cycle: the write is not
  // performed, or performed with 29.
  task automatic test_ahb_fall_write();
    logic [31:0] data;
    int clears;
    ahb_reset_watch = 1'b1;
    for (int offset = 300; offset < 2034; offset += 700) begin
      set_pair(11, 11);
      ahb_settle();
      flush_logs();
      @(negedge hclk);
      drive_address(1'b1, PAIR11_ADDR);
      fall_in_cycle(offset, 1'b1);
      @(negedge hclk);
      drive_idle();
      release_after_reset();
      ahb_read(PAIR11_ADDR, data);
      if (data !== 32'd11) begin
        fail($sformatf("PAIR[11] reads %0d after a write whose address phase ended in reset (offset %0d)", data, offset));
      end
      if (cfg_log.size() != 0) begin
        fail($sformatf("%0d lane accesses after a write whose address phase ended in reset", cfg_log.size()));
      end
      model_pair[11] = 5'(data);

      set_pair(11, 11);
      ahb_settle();
      flush_logs();
      @(negedge hclk);
      drive_address(1'b1, PAIR11_ADDR);
      @(negedge hclk);
      drive_idle();
      ahb_hwdata = 32'd29;
      fall_in_cycle(offset, 1'b0);
      release_after_reset();
      ahb_read(PAIR11_ADDR, data);
      if (data !== 32'd11 && data !== 32'd29) begin
        fail($sformatf("PAIR[11] reads %0d after a write with hresetn in its data phase (offset %0d)", data, offset));
      end
      clears = (data == 32'd11) ? 0 : 1;
      if (cfg_log.size() != clears) begin
        fail($sformatf("%0d lane accesses for PAIR[11] read as %0d", cfg_log.size(), data));
      end
      model_pair[11] = 5'(data);
    end
    ahb_reset_watch = 1'b0;
  endtask

  // A read of a lane word whose address phase ends at the first edge after
  // the fall raises no request and reaches no lane.
  task automatic test_ahb_fall_read();
    ahb_reset_watch = 1'b1;
    for (int offset = 300; offset < 2034; offset += 700) begin
      ahb_settle();
      flush_logs();
      @(negedge hclk);
      drive_address(1'b0, 13'h404);
      fall_in_cycle(offset, 1'b1);
      @(negedge hclk);
      drive_idle();
      release_after_reset();
      ahb_check(ID_ADDR, 32'h5350_4501);
      if (cfg_log.size() != 0) begin
        fail($sformatf("%0d lane accesses after a read whose address phase ended in reset", cfg_log.size()));
      end
    end
    ahb_reset_watch = 1'b0;
  endtask

  // hresetn falls again just after a release, with a read of ID on the bus:
  // its address phase from the first edge after the release (R1), from the
  // second (R2), or ending at R1, so that the transfer waits as hresetn falls.
  // hreadyout must be high at once and stay high until hresetn rises.
  task automatic test_ahb_refall();
    ahb_reset_watch = 1'b1;
    for (int start = 0; start < 3; start++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      if (start == 2) begin
        drive_address(1'b0, ID_ADDR);
      end
      @(negedge hclk);
      if (start == 0) begin
        drive_address(1'b0, ID_ADDR);
      end else if (start == 1) begin
        @(negedge hclk);
        drive_address(1'b0, ID_ADDR);
      end else begin
        drive_idle();
      end
      fall_in_cycle(300, 1'b0);
      @(negedge hclk);
      drive_idle();
      release_after_reset();
      ahb_check(ID_ADDR, 32'h5350_4501);
    end
    ahb_reset_watch = 1'b0;
  endtask

  // hresetn rises shortly before the edge R1, and the flops on it leave reset at
  // R1 or R2. The bench forces one group to stay in reset through R1: the port
  // release chain u_resets.ahb_closed (ahb_released then rises at R3), the AHB
  // slave's release_seen and early_transfer, or the first two stages of the
  // synchronizer u_ahb_sync that gives ahb_reset. The master, having seen hresetn high
  // at R1, starts a read of ID or a write to PAIR[3] 0 to 2 cycles later. Its
  // data phase must have a wait state, never end with hreadyout high before the
  // AHB side has left reset, and the transfer must be performed.
  task automatic test_ahb_release_skew();
    string late_group [3] = '{"ahb_closed", "u_ahb", "u_ahb_sync"};
    ahb_reset_watch = 1'b1;
    for (int late = 0; late < 3; late++) begin
      for (int delay = 0; delay < 3; delay++) begin
        for (int write = 0; write < 2; write++) begin
          logic [12:0] addr;
          logic [4:0]  value;
          int          waited;
          addr = write ? 13'h200 + 13'(4 * 3) : ID_ADDR;
          value = 5'(20 + 3 * late + delay);
          @(negedge hclk);
          hresetn = 1'b0;
          repeat (8) @(negedge hclk);
          hresetn = 1'b1;
          if (late == 0) begin
            force dut.u_resets.ahb_closed = 2'b11;
          end else if (late == 1) begin
            force dut.u_ahb.release_seen = 1'b0;
            force dut.u_ahb.early_transfer = 1'b0;
          end else begin
            force dut.u_resets.u_ahb_sync.stage1_n = 1'b0;
            force dut.u_resets.u_ahb_sync.stage2_n = 1'b0;
          end
          @(negedge hclk);
          release dut.u_resets.ahb_closed;
          release dut.u_ahb.release_seen;
          release dut.u_ahb.early_transfer;
          release dut.u_resets.u_ahb_sync.stage1_n;
          release dut.u_resets.u_ahb_sync.stage2_n;
          repeat (delay) @(negedge hclk);
          drive_address(write[0], addr);
          @(negedge hclk);
          drive_idle();
          ahb_hwdata = 32'(value);
          if (ahb_hreadyout) begin
            fail($sformatf("transfer %0d cycles after R1 (%s late) has no wait state", delay, late_group[late]));
          end
          waited = 1;
          while (!ahb_hreadyout) begin
            if (ahb_hresp) begin
              fail($sformatf("ERROR in the data phase of a transfer %0d cycles after R1", delay));
            end
            @(negedge hclk);
            waited++;
          end
          if (ahb_hresp || dut.u_resets.ahb_reset || !dut.u_resets.ahb_released) begin
            fail($sformatf("transfer %0d cycles after R1 (%s late) ended before the AHB side left reset or with ERROR",
                           delay, late_group[late]));
          end
          if (write) begin
            model_pair[3] = value;
          end else if (ahb_hrdata !== 32'h5350_4501) begin
            fail($sformatf("read of ID %0d cycles after R1 (%s late) returned %h", delay, late_group[late], ahb_hrdata));
          end
          ahb_check(13'h200 + 13'(4 * 3), 32'(model_pair[3]));
          $display("%s %0d cycles after R1, %s late: data phase of %0d cycles", write ? "write" : "read", delay,
                   late_group[late], waited);
        end
      end
    end
    ahb_reset_watch = 1'b0;
  endtask

  // Power-up with early_transfer at 1 and the release chain clear, then
  // hresetn asserted before the first hclk edge. Called at time zero.
  task automatic ahb_power_up_state();
    ahb_reset_watch = 1'b1;
    hresetn = 1'b1;
    force dut.u_ahb.early_transfer = 1'b1;
    #100;
    release dut.u_ahb.early_transfer;
    hresetn = 1'b0;
    #1;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("hreadyout low or hresp high as hresetn is asserted at power-up");
    end
  endtask

  task automatic test_ahb_power_up();
    ahb_reset_watch = 1'b0;
    ahb_check(ID_ADDR, 32'h5350_4501);
    ahb_check(PAIR11_ADDR, 32'd11);
  endtask

  // The egress flags come from registers. With a last beat waiting at the port,
  // egr_valid, egr_last, egr_user and egr_data hold still through the cycle while
  // egr_ready pulses between edges, and rst_n, dropped at any point of the cycle,
  // takes egr_valid and egr_last low at once.
  task automatic check_egress_still(logic [127:0] data, logic [4:0] user, string where);
    if (egr_valid !== 1'b1 || egr_last !== 1'b1 || egr_data !== data || egr_user !== user) begin
      fail($sformatf("waiting last beat changed %s", where));
    end
  endtask

  task automatic test_egress_release();
    logic [31:0] id;
    bit          error;
    for (int round = 0; round < 4; round++) begin
      logic [127:0] data;
      logic [4:0]   user;
      set_enable(32'hFFFF_FFFF);
      egress_ready_percent = 0;
      send_vector(8 * round + 3);
      wait_ingress_idle();

      // let three beats go, one a cycle, so that the last beat waits at the port
      for (int beat = 0; beat < 3; beat++) begin
        do begin
          @(posedge clk);
          #1;
        end while (!egr_valid);
        egress_ready_percent = 100;
        @(posedge clk);
        #1;
        egress_ready_percent = 0;
      end
      repeat (2) @(posedge clk);
      #1;
      data = egr_data;
      user = egr_user;
      if (!egr_valid || !egr_last) begin
        fail("last beat not waiting at the port");
      end

      // egr_ready pulses between edges
      for (int step = 0; step < 4; step++) begin
        @(posedge clk);
        #(100 + 100 * step);
        check_egress_still(data, user, "before an egr_ready pulse");
        egr_ready = 1'b1;
        #50;
        check_egress_still(data, user, "during an egr_ready pulse");
        egr_ready = 1'b0;
        @(negedge clk);
        #1;
        check_egress_still(data, user, "at the falling edge");
      end

      // rst_n at a point of the cycle that moves with the round
      @(posedge clk);
      #(150 + 250 * round);
      check_egress_still(data, user, "before rst_n");
      rst_n = 1'b0;
      #1;
      if (egr_valid !== 1'b0 || egr_last !== 1'b0) begin
        fail("egr_valid or egr_last still high after rst_n fell");
      end
      repeat (32) begin
        @(negedge clk);
        if (egr_valid !== 1'b0 || egr_last !== 1'b0) begin
          fail("egr_valid or egr_last high while rst_n is low");
        end
      end
      rst_n = 1'b1;
      repeat (8) begin
        @(negedge clk);
        if (egr_valid !== 1'b0 || egr_last !== 1'b0) begin
          fail("egr_valid or egr_last high as the core leaves reset");
        end
      end

      // the port works again
      send_queue.delete();
      expected.delete();
      flush_logs();
      received_vectors = 0;
      egress_beat = 0;
      lane_order = '{0, 0, 0, 0};
      model_reset();
      egress_ready_percent = 100;
      do begin
        ahb_access(1'b0, ID_ADDR, 32'd0, id, error);
      end while (error);
      set_enable(32'hFFFF_FFFF);
      send_vector(8 * round + 4);
      wait_ingress_idle();
      wait_outputs(1);
    end
  endtask

  task automatic test_reset_lengths();
    logic [31:0] data;
    bit error;
    // both resets together, at their minimum lengths, from the current state
    set_enable(32'hFFFF_FFFF);
    for (int user = 0; user < 8; user++) begin
      send_vector(user);
    end
    wait_cycles(7);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        wait_cycles(32);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    send_queue.delete();
    expected.delete();
    flush_logs();
    received_vectors = 0;
    egress_beat = 0;
    lane_order = '{0, 0, 0, 0};
    model_reset();
    begin
      int ready_after;
      ready_after = 0;
      while (!ing_ready && ready_after < 20) begin
        @(negedge clk);
        ready_after++;
      end
      $display("FIGURE ing_ready_after_reset_cycles %0d", ready_after);
    end
    ahb_check(ID_ADDR, 32'h5350_4501);
    ahb_check(13'h104, 32'd1);
    set_enable(32'h0000_0001);
    send_vector(0);
    wait_ingress_idle();
    wait_outputs(1);
  endtask

  // Each reset at its minimum length, asserted at every third clk cycle of a
  // bridged STEER write, which crosses both clocks and holds the bridge for
  // its drain, walk and clears.
  task automatic test_reset_sweep();
    logic [31:0] data;
    bit error;
    for (int offset = 0; offset < 72; offset += 3) begin
      // AHB reset alone: the write is done completely or not at all, and the
      // next access gets its own data
      fork
        begin
          ahb_access(1'b1, 13'h100 + 13'(4 * 5), 32'(offset % 32), data, error);
        end
        begin
          wait_cycles(offset);
          hresetn = 1'b0;
        end
      join
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      ahb_check(13'h200 + 13'(4 * 6), 32'd6);
      ahb_read(13'h100 + 13'(4 * 5), data);
      if (data != 32'(offset % 32) && data != 32'(model_steer[5])) begin
        fail($sformatf("STEER[5] reads %0d after an AHB reset at offset %0d", data, offset));
      end
      model_steer[5] = 5'(data);
      // core reset alone: the access ends, and the tables are back at reset
      fork
        begin
          ahb_access(1'b1, 13'h100 + 13'(4 * 5), 32'd17, data, error);
        end
        begin
          wait_cycles(offset);
          rst_n = 1'b0;
          wait_cycles(32);
          rst_n = 1'b1;
        end
      join
      ahb_access(1'b0, 13'h100 + 13'(4 * 5), 32'd0, data, error);
      while (error) begin
        if (ahb_last_cycles != 2) begin
          fail($sformatf("ERROR during core reset took %0d cycles", ahb_last_cycles));
        end
        ahb_access(1'b0, 13'h100 + 13'(4 * 5), 32'd0, data, error);
      end
      if (data != 32'd5) begin
        fail($sformatf("STEER[5] reads %0d after a core reset at offset %0d", data, offset));
      end
      model_steer[5] = 5'd5;
    end
  endtask

  //--------------------------------------------------------------------------

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    model_reset();
    lane_order = '{0, 0, 0, 0};
    if (test_name == "ahb_power_up") begin
      ahb_power_up_state();
    end
    reset_all();
    case (test_name)
      "registers": test_registers();
      "traffic": test_traffic(1'b1);
      "latency": test_latency();
      "merge": test_merge();
      "scheduler": test_scheduler();
      "void": test_void();
      "clears": test_clears();
      "walk_steer": test_walk_race(RACE_STEER);
      "walk_disable": test_walk_race(RACE_DISABLE);
      "walk_pair": begin
        test_walk_race(RACE_PAIR, 6);
        test_walk_race(RACE_PAIR, 25);
      end
      "walk_partner_steer": test_walk_race(RACE_PARTNER_STEER);
      "walk_partner_disable": test_walk_race(RACE_PARTNER_DISABLE);
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "ahb_release": test_ahb_release();
      "ahb_fall_write": test_ahb_fall_write();
      "ahb_fall_read": test_ahb_fall_read();
      "ahb_refall": test_ahb_refall();
      "ahb_release_skew": test_ahb_release_skew();
      "ahb_power_up": test_ahb_power_up();
      "egress_release": test_egress_release();
      "reset_lengths": test_reset_lengths();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (standin_errors != 0) begin
      fail($sformatf("%0d stand-in errors", standin_errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
