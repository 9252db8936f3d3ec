`timescale 1ns/1ps

// Self-checking testbench of spe_top.
//
// Each run reads a script from tests/cases/top/ and executes it: register
// accesses over AHB, vectors with their expected outputs, waits, resets and
// a few procedures that need cycle-exact control (reset sweeps, the random
// start state and the sustained workload). The egress monitor checks every
// output vector against a queue for its lane, so order within a lane is
// checked and order between lanes is left free.
module spe_top_tb;

  // A script line is 160 bits: the operation in [159:152], flags in
  // [151:144], an argument in [143:128] and four 32-bit fields below, the
  // first in [127:96]. A vector line is followed by its four input beats
  // and its four expected output beats, and a vector that may give either of
  // two outputs by the four beats of the other.
  localparam int SCRIPT_WORDS = 1 << 17;
  localparam logic [31:0] MAGIC = 32'h5350_4542;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_PHASE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_IDLE_TRANSFER = 8'h13;
  localparam logic [7:0] OP_PIPELINE = 8'h14;
  localparam logic [7:0] OP_VECTOR = 8'h20;
  localparam logic [7:0] OP_BEAT = 8'h21;
  localparam logic [7:0] OP_DRAIN = 8'h22;
  localparam logic [7:0] OP_WAIT = 8'h23;
  localparam logic [7:0] OP_MODE = 8'h24;
  localparam logic [7:0] OP_RESET = 8'h30;
  localparam logic [7:0] OP_SWEEP_AHB_RESET = 8'h31;
  localparam logic [7:0] OP_SWEEP_CORE_RESET = 8'h32;
  localparam logic [7:0] OP_RANDOM = 8'h33;
  localparam logic [7:0] OP_WORKLOAD = 8'h40;
  localparam logic [7:0] OP_FIGURE = 8'h41;

  localparam int KIND_EXACT = 0;
  localparam int KIND_DROP = 1;
  localparam int KIND_ANY = 2;
  localparam int KIND_EITHER = 3;

  localparam int PROP_REAL_AT_LEAST = 1;

  localparam int FIGURE_LATENCY = 1;
  localparam int FIGURE_DECOMPOSITION = 2;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_USER_ENABLE = 13'h00C;
  localparam logic [12:0] ADDR_DECOMP_COUNT = 13'h018;
  localparam logic [12:0] ADDR_STEER = 13'h100;
  localparam logic [12:0] ADDR_PAIR = 13'h200;
  localparam logic [12:0] ADDR_LANE = 13'h400;
  localparam logic [31:0] ID_VALUE = 32'h5350_4501;

  localparam int CORE_RESET_MIN = 32;
  localparam int AHB_RESET_MIN = 8;
  localparam int LANE_READY_AFTER_RESET = 8;
  // The lanes stay in reset through the synchronizer, its two extra stages
  // and the two registered partition stages, so ing_ready must stay low at
  // the first six clk edges after rst_n rises.
  localparam int LANE_RESET_EDGES = 6;
  // hclk cycles; the specification gives no bound for this one
  localparam int AHB_OKAY_AFTER_CORE_RESET = 16;
  localparam int AHB_MAX_WAITS = 256;
  localparam int JOB_INTERVAL_MAX = 65536 + 4096;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [127:0] ing_data = '0;
  logic [4:0] ing_user = '0;
  logic ing_last = 1'b0;

  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [127:0] egr_data;
  logic [4:0] egr_user;
  logic egr_last;

  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // a single slave, so the bus ready is this slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real clk_period = 1.0172;
  real hclk_period = 4.069;
  bit clocks_known = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0172;
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 4.069;
    clocks_known = 1'b1;
  end

  initial begin
    wait (clocks_known);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an odd phase so that its edges do not line up with clk's
  initial begin
    wait (clocks_known);
    #(0.313);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // bench state
  typedef struct packed {
    logic [127:0] data;
    logic [4:0] user;
    logic last;
    logic [2:0] lane_tag;
  } beat_t;

  typedef struct packed {
    logic [511:0] beats;
    logic [511:0] other_beats;
    logic [31:0] line;
    logic [31:0] prop_min;
    logic [7:0] prop_index;
    logic [7:0] prop;
    logic [7:0] kind;
    logic [4:0] user;
  } expect_t;

  logic [159:0] script [SCRIPT_WORDS];
  string test_name = "";
  logic [127:0] phase_label = "power-up";
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 0;
  int unsigned line_number = 0;

  beat_t ingress_queue [$];
  beat_t current_beat = '0;
  bit current_valid = 1'b0;
  bit current_taken = 1'b0;
  int gap_percent = 0;
  int ready_percent = 100;

  expect_t lane_expect [4][$];
  int unsigned lane_input_cycle [4][$];
  int unsigned lane_output_cycle [4][$];
  bit record_output_cycles = 1'b0;
  bit free_mode = 1'b0;

  bit core_reset_request = 1'b0;
  int core_reset_length = CORE_RESET_MIN;
  int core_reset_left = CORE_RESET_MIN;
  int unsigned core_release_cycle = 0;
  int unsigned first_accept_cycle = 0;
  bit watch_first_accept = 1'b0;
  bit watch_ahb_release = 1'b0;
  bit offered_after_ahb_release = 1'b0;
  bit port_checks_armed = 1'b0;
  bit ahb_checks_armed = 1'b0;

  int egress_index = 0;
  int egress_lane = -1;
  logic [4:0] egress_user = '0;
  logic [511:0] egress_beats = '0;
  logic [1:0] egress_matches = '0;
  bit egress_stalled = 1'b0;
  logic [127:0] held_data = '0;
  logic [4:0] held_user = '0;
  logic held_last = 1'b0;

  bit latency_on = 1'b0;
  int latency_max = -1;
  int latency_min = -1;
  int decomposition_max = -1;
  logic [31:0] remembered_value = '0;
  bit workload_active = 1'b0;
  int unsigned starved_cycles = 0;

  // failure

  task automatic finish_fail();
    $display("BENCH FAIL test=%s phase=%0s script line %0d cycle %0d", test_name, phase_label,
             line_number, cycle);
    $finish;
    // the caller must not go on to report more
    forever
      #1000;
  endtask

  // clk domain: sampling at the rising edge

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run still going after %0d cycles", watchdog_cycles);
      finish_fail();
    end

    if (watch_ahb_release) begin
      offered_after_ahb_release = ing_valid;
      watch_ahb_release = 1'b0;
    end

    if (!rst_n) begin
      if (core_reset_left > 0)
        core_reset_left = core_reset_left - 1;
      if (port_checks_armed && (ing_ready || egr_valid)) begin
        $display("BENCH FAIL cycle %0d: ing_ready=%0b egr_valid=%0b while rst_n is low", cycle,
                 ing_ready, egr_valid);
        finish_fail();
      end
      egress_index = 0;
      egress_stalled = 1'b0;
    end else begin
      if (port_checks_armed && ing_ready && cycle - core_release_cycle <= LANE_RESET_EDGES) begin
        $display("BENCH FAIL cycle %0d: ing_ready high %0d clk edges after rst_n rose, while the lanes are still in reset",
                 cycle, cycle - core_release_cycle);
        finish_fail();
      end
      sample_ingress();
      sample_egress();
    end

    if (workload_active && !current_valid && ingress_queue.size() == 0)
      starved_cycles = starved_cycles + 1;
  end

  task automatic sample_ingress();
    if (ing_valid && ing_ready) begin
      current_taken = 1'b1;
      if (current_beat.lane_tag != 0)
        lane_input_cycle[current_beat.lane_tag - 1].push_back(cycle);
      if (watch_first_accept) begin
        first_accept_cycle = cycle;
        watch_first_accept = 1'b0;
      end
    end
  endtask

  task automatic sample_egress();
    if (egress_stalled) begin
      if (!egr_valid || egr_data != held_data || egr_user != held_user || egr_last != held_last) begin
        $display("BENCH FAIL cycle %0d: egress beat changed or withdrawn while egr_ready was low",
                 cycle);
        finish_fail();
      end
    end
    if (egress_index != 0 && !egr_valid) begin
      $display("BENCH FAIL cycle %0d: egress vector of user %0d paused after beat %0d", cycle,
               egress_user, egress_index - 1);
      finish_fail();
    end
    if (egr_valid && egr_ready)
      take_egress_beat();
    egress_stalled = egr_valid && !egr_ready;
    held_data = egr_data;
    held_user = egr_user;
    held_last = egr_last;
  endtask

  task automatic take_egress_beat();
    expect_t expected;
    if (egress_index == 0) begin
      egress_user = egr_user;
      egress_lane = -1;
      if (!free_mode) begin
        for (int lane = 3; lane >= 0; lane--)
          if (lane_expect[lane].size() != 0 && lane_expect[lane][0].user == egr_user)
            egress_lane = lane;
        if (egress_lane < 0) begin
          $display("BENCH FAIL cycle %0d: output vector of user %0d is not the next one of any lane",
                   cycle, egr_user);
          for (int lane = 0; lane < 4; lane++)
            if (lane_expect[lane].size() != 0)
              $display("  lane %0d expects user %0d next (script line %0d)", lane,
                       lane_expect[lane][0].user, lane_expect[lane][0].line);
            else
              $display("  lane %0d expects nothing", lane);
          finish_fail();
        end
      end
    end else if (egr_user != egress_user) begin
      $display("BENCH FAIL cycle %0d: egr_user changed from %0d to %0d within a vector", cycle,
               egress_user, egr_user);
      finish_fail();
    end

    if (egr_last != (egress_index == 3)) begin
      $display("BENCH FAIL cycle %0d: egr_last=%0b on beat %0d of user %0d", cycle, egr_last,
               egress_index, egr_user);
      finish_fail();
    end

    egress_beats[128 * egress_index +: 128] = egr_data;
    if (egress_lane >= 0) begin
      expected = lane_expect[egress_lane][0];
      if (int'(expected.kind) == KIND_EXACT && egr_data != expected.beats[128 * egress_index +: 128]) begin
        $display("BENCH FAIL cycle %0d: lane %0d user %0d beat %0d (script line %0d)", cycle,
                 egress_lane, egr_user, egress_index, expected.line);
        $display("  expected %h", expected.beats[128 * egress_index +: 128]);
        $display("  seen     %h", egr_data);
        finish_fail();
      end
      // the whole vector must be one of the two, not a mix of their beats
      if (int'(expected.kind) == KIND_EITHER) begin
        if (egress_index == 0)
          egress_matches = 2'b11;
        if (egr_data != expected.beats[128 * egress_index +: 128])
          egress_matches[0] = 1'b0;
        if (egr_data != expected.other_beats[128 * egress_index +: 128])
          egress_matches[1] = 1'b0;
        if (egress_matches == 2'b00) begin
          $display("BENCH FAIL cycle %0d: lane %0d user %0d beat %0d matches neither expected vector (script line %0d)",
                   cycle, egress_lane, egr_user, egress_index, expected.line);
          for (int k = 0; k <= egress_index; k++) begin
            $display("  beat %0d expected %h", k, expected.beats[128 * k +: 128]);
            $display("        or       %h", expected.other_beats[128 * k +: 128]);
            $display("        seen     %h", egress_beats[128 * k +: 128]);
          end
          finish_fail();
        end
      end
    end

    if (egress_index == 3) begin
      egress_index = 0;
      finish_output_vector();
    end else begin
      egress_index = egress_index + 1;
    end
  endtask

  task automatic finish_output_vector();
    expect_t expected;
    int unsigned input_cycle;
    int latency;
    logic signed [15:0] real_part;
    if (egress_lane < 0)
      return;
    expected = lane_expect[egress_lane].pop_front();
    if (lane_input_cycle[egress_lane].size() == 0) begin
      $display("BENCH FAIL cycle %0d: lane %0d output of user %0d before its input was taken", cycle,
               egress_lane, egress_user);
      finish_fail();
    end
    input_cycle = lane_input_cycle[egress_lane].pop_front();
    latency = int'(cycle - input_cycle);
    if (latency_on) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency_min < 0 || latency < latency_min)
        latency_min = latency;
    end
    if (record_output_cycles)
      lane_output_cycle[egress_lane].push_back(cycle);

    if (int'(expected.prop) == PROP_REAL_AT_LEAST) begin
      real_part = egress_beats[32 * expected.prop_index + 16 +: 16];
      if (int'(real_part) < int'(signed'(expected.prop_min))) begin
        $display("BENCH FAIL cycle %0d: user %0d beam %0d real part %0d, at least %0d required (script line %0d)",
                 cycle, egress_user, expected.prop_index, real_part, signed'(expected.prop_min),
                 expected.line);
        finish_fail();
      end
      $display("property: user %0d beam %0d real part %0d, at least %0d", egress_user,
               expected.prop_index, real_part, signed'(expected.prop_min));
    end
  endtask

  // clk domain: driving at the falling edge

  always @(negedge clk) begin
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n = 1'b0;
      core_reset_left = core_reset_length;
      flush_traffic();
    end else if (!rst_n && core_reset_left == 0) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end

    if (rst_n) begin
      if (current_valid && current_taken) begin
        current_valid = 1'b0;
        current_taken = 1'b0;
      end
      if (!current_valid && ingress_queue.size() != 0) begin
        if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
          current_beat = ingress_queue.pop_front();
          current_valid = 1'b1;
        end
      end
    end
    ing_valid = current_valid;
    ing_data = current_beat.data;
    ing_user = current_beat.user;
    ing_last = current_beat.last;

    egr_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  task automatic flush_traffic();
    ingress_queue.delete();
    current_valid = 1'b0;
    current_taken = 1'b0;
    current_beat = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_expect[lane].delete();
      lane_input_cycle[lane].delete();
    end
    egress_index = 0;
    egress_stalled = 1'b0;
    free_mode = 1'b0;
    watch_first_accept = 1'b0;
  endtask

  // hclk domain: hreadyout must stay high while hresetn is low

  always @(posedge hclk) begin
    if (!hresetn && ahb_checks_armed && !ahb_hreadyout) begin
      $display("BENCH FAIL: hreadyout low while hresetn is low");
      finish_fail();
    end
  end

  // AHB-Lite master

  bit address_phase_seen = 1'b0;
  int unsigned address_phase_cycle = 0;
  int unsigned transfer_end_cycle = 0;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit align, output logic [31:0] rdata,
                              output bit error, output bit aborted, input logic [1:0] trans = 2'b10);
    int waits;
    bit error_first;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    address_phase_seen = 1'b0;
    if (align)
      @(negedge hclk);
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hready)
        break;
    end
    if (aborted) begin
      bus_idle();
      return;
    end
    address_phase_cycle = cycle;
    address_phase_seen = 1'b1;

    @(negedge hclk);
    bus_idle();
    if (write)
      ahb_hwdata = wdata;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (ahb_hresp != error_first) begin
          $display("BENCH FAIL: transfer to %h ended with hresp=%0b after a first cycle with hresp=%0b",
                   addr, ahb_hresp, error_first);
          finish_fail();
        end
        break;
      end
      if (error_first) begin
        $display("BENCH FAIL: second cycle of an ERROR response to %h has hreadyout low", addr);
        finish_fail();
      end
      error_first = ahb_hresp;
      waits = waits + 1;
      if (waits > AHB_MAX_WAITS) begin
        $display("BENCH FAIL: transfer to %h not ended after %0d wait states", addr, waits);
        finish_fail();
      end
    end
    transfer_end_cycle = cycle;
    if (aborted)
      bus_idle();
  endtask

  task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b1, rdata, error, aborted);
    if (aborted || error != expect_error) begin
      $display("BENCH FAIL: write %h to %h answered %s, %s expected", data, addr,
               aborted ? "nothing" : (error ? "ERROR" : "OKAY"), expect_error ? "ERROR" : "OKAY");
      finish_fail();
    end
  endtask

  task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, addr, '0, 3'd2, 1'b1, data, error, aborted);
    if (aborted || error) begin
      $display("BENCH FAIL: read of %h answered %s, OKAY expected", addr, aborted ? "nothing" : "ERROR");
      finish_fail();
    end
  endtask

  // script operations

  function automatic logic [31:0] field(input logic [159:0] word, input int index);
    return word[32 * index +: 32];
  endfunction

  task automatic op_write(input logic [159:0] word);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [2:0] size;
    bit expect_error;
    size = word[130:128];
    expect_error = word[144];
    ahb_transfer(1'b1, word[108:96], field(word, 2), size, 1'b1, rdata, error, aborted, word[137:136]);
    if (aborted || error != expect_error) begin
      $display("BENCH FAIL: write %h to %h (hsize %0d) answered %s, %s expected", field(word, 2),
               field(word, 3), size, aborted ? "nothing" : (error ? "ERROR" : "OKAY"),
               expect_error ? "ERROR" : "OKAY");
      finish_fail();
    end
  endtask

  task automatic op_read(input logic [159:0] word);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [2:0] size;
    bit expect_error;
    size = word[130:128];
    expect_error = word[144];
    ahb_transfer(1'b0, word[108:96], '0, size, 1'b1, rdata, error, aborted, word[137:136]);
    if (aborted || error != expect_error) begin
      $display("BENCH FAIL: read of %h (hsize %0d) answered %s, %s expected", field(word, 3), size,
               aborted ? "nothing" : (error ? "ERROR" : "OKAY"), expect_error ? "ERROR" : "OKAY");
      finish_fail();
    end
    if (expect_error)
      return;
    value = rdata & field(word, 2);
    if (value < field(word, 1) || value > field(word, 0)) begin
      if (field(word, 1) == field(word, 0))
        $display("BENCH FAIL: register %h reads %h (mask %h), expected %h", field(word, 3), rdata,
                 field(word, 2), field(word, 1));
      else
        $display("BENCH FAIL: register %h reads %h (mask %h), expected %0d to %0d", field(word, 3),
                 rdata, field(word, 2), field(word, 1), field(word, 0));
      finish_fail();
    end
    if (word[146])
      $display("register %h reads %h", field(word, 3), rdata);
    if (word[148] && value != remembered_value) begin
      $display("BENCH FAIL: register %h reads %0d, expected %0d as read before (mask %h)", field(word, 3),
               value, remembered_value, field(word, 2));
      finish_fail();
    end
    if (word[147])
      remembered_value = value;
    if (word[145]) begin
      $display("register %h reads %0d", field(word, 3), value);
      if (int'(value) > decomposition_max)
        decomposition_max = int'(value);
    end
  endtask

  task automatic op_poll(input logic [159:0] word);
    logic [31:0] rdata;
    logic [31:0] value;
    int unsigned deadline;
    deadline = cycle + 1024 * int'(word[143:128]);
    forever begin
      ahb_read(word[108:96], rdata);
      value = rdata & field(word, 2);
      if (value >= field(word, 1) && value <= field(word, 0))
        break;
      if (cycle > deadline) begin
        $display("BENCH FAIL: register %h still reads %h after %0d cycles, waiting for %0d to %0d under mask %h",
                 field(word, 3), rdata, 1024 * int'(word[143:128]), field(word, 1), field(word, 0),
                 field(word, 2));
        finish_fail();
      end
    end
  endtask

  task automatic op_idle_transfer(input logic [159:0] word);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = word[129:128];
    ahb_haddr = word[108:96];
    ahb_hwrite = word[144];
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      $display("BENCH FAIL: htrans=%0d transfer answered hreadyout=%0b hresp=%0b, zero-wait OKAY expected",
               word[129:128], ahb_hreadyout, ahb_hresp);
      finish_fail();
    end
  endtask

  // Transfers back to back, each address phase in the previous data phase,
  // as a pipelining master issues them. The lines that follow are read and
  // write operations with their expected responses.
  task automatic drive_address(input logic [159:0] word);
    ahb_hsel = 1'b1;
    ahb_htrans = word[137:136] == 2'b00 ? 2'b10 : word[137:136];
    ahb_haddr = word[108:96];
    ahb_hwrite = word[159:152] == OP_WRITE;
    ahb_hsize = word[130:128];
  endtask

  task automatic check_pipelined(input logic [159:0] word, input logic [31:0] rdata, input bit error);
    logic [31:0] value;
    if (error != word[144]) begin
      $display("BENCH FAIL: pipelined %s of %h answered %s", word[159:152] == OP_WRITE ? "write" : "read",
               word[108:96], error ? "ERROR" : "OKAY");
      finish_fail();
    end
    if (word[159:152] == OP_READ && !error) begin
      value = rdata & field(word, 2);
      if (value < field(word, 1) || value > field(word, 0)) begin
        $display("BENCH FAIL: pipelined read of %h gave %h (mask %h), expected %0d to %0d", word[108:96],
                 rdata, field(word, 2), field(word, 1), field(word, 0));
        finish_fail();
      end
    end
  endtask

  task automatic op_pipeline(input int at, input int count);
    logic [159:0] pending;
    bit pending_valid;
    bit error_first;
    int issued;
    int waits;
    pending = '0;
    pending_valid = 1'b0;
    error_first = 1'b0;
    issued = 0;
    waits = 0;
    @(negedge hclk);
    drive_address(script[at + 1]);
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        if (pending_valid) begin
          if (ahb_hresp != error_first) begin
            $display("BENCH FAIL: pipelined transfer to %h ended with hresp=%0b after hresp=%0b",
                     pending[108:96], ahb_hresp, error_first);
            finish_fail();
          end
          check_pipelined(pending, ahb_hrdata, ahb_hresp);
        end
        if (issued == count)
          break;
        pending = script[at + 1 + issued];
        pending_valid = 1'b1;
        issued = issued + 1;
        error_first = 1'b0;
        waits = 0;
        @(negedge hclk);
        ahb_hwdata = field(pending, 2);
        if (issued < count)
          drive_address(script[at + 1 + issued]);
        else
          bus_idle();
      end else begin
        if (error_first) begin
          $display("BENCH FAIL: second cycle of a pipelined ERROR has hreadyout low");
          finish_fail();
        end
        error_first = ahb_hresp;
        waits = waits + 1;
        if (waits > AHB_MAX_WAITS) begin
          $display("BENCH FAIL: pipelined transfer to %h not ended after %0d wait states",
                   pending[108:96], waits);
          finish_fail();
        end
      end
    end
  endtask

  task automatic push_beat(input logic [127:0] data, input logic [4:0] user, input bit last,
                           input int lane_tag);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.lane_tag = 3'(lane_tag);
    ingress_queue.push_back(beat);
  endtask

  // A vector of kind EITHER has four more lines, the other output that it may give
  task automatic op_vector(input int at);
    logic [159:0] header;
    expect_t expected;
    int kind;
    int lane;
    header = script[at];
    kind = int'(header[151:144]);
    lane = int'(field(header, 3));
    expected.user = header[132:128];
    expected.kind = 8'(kind);
    expected.prop = header[71:64];
    expected.prop_index = header[39:32];
    expected.prop_min = field(header, 0);
    expected.line = 32'(at + 1);
    for (int k = 0; k < 4; k++)
      expected.beats[128 * k +: 128] = script[at + 5 + k][127:0];
    expected.other_beats = '0;
    if (kind == KIND_EITHER)
      for (int k = 0; k < 4; k++)
        expected.other_beats[128 * k +: 128] = script[at + 9 + k][127:0];
    if (kind != KIND_DROP)
      lane_expect[lane].push_back(expected);
    for (int k = 0; k < 4; k++)
      push_beat(script[at + 1 + k][127:0], header[132:128], k == 3,
                k == 3 && kind != KIND_DROP ? lane + 1 : 0);
  endtask

  function automatic bit traffic_done();
    if (ingress_queue.size() != 0 || current_valid)
      return 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_expect[lane].size() != 0)
        return 1'b0;
    return egress_index == 0;
  endfunction

  task automatic drain(input int unsigned limit);
    int unsigned deadline;
    deadline = cycle + limit;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        $display("BENCH FAIL: traffic not drained after %0d cycles", limit);
        for (int lane = 0; lane < 4; lane++)
          if (lane_expect[lane].size() != 0)
            $display("  lane %0d still expects %0d vectors, next of user %0d (script line %0d)", lane,
                     lane_expect[lane].size(), lane_expect[lane][0].user, lane_expect[lane][0].line);
        $display("  %0d beats not yet offered", ingress_queue.size() + int'(current_valid));
        finish_fail();
      end
    end
  endtask

  // resets

  task automatic wait_hclk_posedges(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic ahb_reset_release();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic expect_id_read(input bit align, input bit allow_error, output bit error);
    logic [31:0] rdata;
    bit aborted;
    ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, align, rdata, error, aborted);
    if (aborted || (error && !allow_error) || (!error && rdata != ID_VALUE)) begin
      $display("BENCH FAIL: ID read answered %s with %h", aborted ? "nothing" : (error ? "ERROR" : "OKAY"),
               rdata);
      finish_fail();
    end
  endtask

  task automatic wait_ahb_after_core_reset(input bit first_tried, input bit first_error);
    bit error;
    error = first_tried ? first_error : 1'b1;
    while (error) begin
      if (cycle - core_release_cycle > 4 * AHB_OKAY_AFTER_CORE_RESET) begin
        $display("BENCH FAIL: AHB still answers ERROR %0d cycles after the core reset ended",
                 cycle - core_release_cycle);
        finish_fail();
      end
      expect_id_read(1'b1, 1'b1, error);
    end
  endtask

  task automatic op_reset(input logic [159:0] word);
    bit core;
    bit ahb;
    int core_length;
    int ahb_length;
    logic [31:0] options;
    bit error;
    logic [31:0] rdata;
    bit aborted;
    core = word[96];
    ahb = word[97];
    core_length = int'(field(word, 2));
    ahb_length = int'(field(word, 1));
    options = field(word, 0);

    // both edges fall within the same clk half cycle when both resets are asked for
    if (core) begin
      gap_percent = 0;
      ready_percent = 100;
      core_reset_length = core_length;
      core_reset_request = 1'b1;
      wait (!rst_n);
    end else begin
      @(negedge clk);
    end
    if (ahb)
      hresetn = 1'b0;

    // an access while the core is in reset must get ERROR
    if (core && options[0]) begin
      wait_hclk_posedges(4);
      expect_id_read(1'b1, 1'b1, error);
      if (!error) begin
        $display("BENCH FAIL: ID read during the core reset answered OKAY, ERROR expected");
        finish_fail();
      end
      ahb_transfer(1'b1, ADDR_CTRL, 32'h1, 3'd2, 1'b1, rdata, error, aborted);
      if (aborted || !error) begin
        $display("BENCH FAIL: CTRL write during the core reset answered %s, ERROR expected",
                 aborted ? "nothing" : "OKAY");
        finish_fail();
      end
    end

    // a vector offered from the first cycle after the core reset
    if (core && options[1]) begin
      for (int k = 0; k < 4; k++)
        push_beat({4{32'h1234_5678 ^ 32'(k)}}, word[132:128], k == 3, 0);
      watch_first_accept = 1'b1;
    end

    if (ahb) begin
      wait_hclk_posedges(ahb_length);
      @(negedge hclk);
      hresetn = 1'b1;
      watch_ahb_release = 1'b1;
      if (options[3]) begin
        ahb_transfer(1'b1, ADDR_PAIR + 13'(4 * 31), 32'(word[132:128]), 3'd2, 1'b0, rdata, error,
                     aborted);
        if (aborted || error) begin
          $display("BENCH FAIL: write in the first cycle after hresetn answered %s, OKAY expected",
                   aborted ? "nothing" : "ERROR");
          finish_fail();
        end
      end else if (options[2]) begin
        expect_id_read(1'b0, 1'b0, error);
      end
      if (options[4]) begin
        if (!offered_after_ahb_release) begin
          $display("BENCH FAIL: script error, no ingress beat offered in the first cycle after hresetn");
          finish_fail();
        end
      end
    end

    // the AHB side answers ERROR until it has seen the core leave reset
    if (core) begin
      wait (rst_n);
      if (options[2]) begin
        #(0.002);
        expect_id_read(1'b0, 1'b1, error);
      end
      wait_ahb_after_core_reset(options[2], error);
      if (options[1]) begin
        drain(64);
        if (first_accept_cycle - core_release_cycle > LANE_READY_AFTER_RESET) begin
          $display("BENCH FAIL: first ingress beat after the core reset taken %0d cycles after rst_n rose, at most %0d allowed",
                   first_accept_cycle - core_release_cycle, LANE_READY_AFTER_RESET);
          finish_fail();
        end
        $display("ingress took its first beat %0d cycles after rst_n rose",
                 first_accept_cycle - core_release_cycle);
      end
    end
  endtask

  // Resets swept across a bridged write: offset k falls k hclk periods
  // after the address phase, plus k mod 4 clk periods so that the clk phase
  // turns too. The sweep starts before the address phase because each side
  // sees its reset only after its synchronizer.
  localparam int SWEEP_LEAD = 6;
  localparam int SWEEP_FIRST = -5;

  int sweep_span = 0;

  task automatic measure_transfer(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b1, rdata, error, aborted);
    if (aborted || error) begin
      $display("BENCH FAIL: write %h to %h answered %s, OKAY expected", data, addr,
               aborted ? "nothing" : "ERROR");
      finish_fail();
    end
    sweep_span = int'(real'(transfer_end_cycle - address_phase_cycle) * clk_period / hclk_period) + 2;
    $display("a write to %h takes %0d clk cycles", addr, transfer_end_cycle - address_phase_cycle);
  endtask

  function automatic real sweep_delay(input int k);
    return real'(SWEEP_LEAD) * hclk_period + hclk_period / 2.0 + real'(k) * hclk_period
           + real'(((k % 4) + 4) % 4) * clk_period + 0.137;
  endfunction

  task automatic op_sweep_ahb_reset(input logic [159:0] word);
    logic [12:0] addr;
    logic [31:0] mask;
    logic [31:0] current;
    logic [31:0] next;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int kept;
    int written;
    addr = word[108:96];
    mask = field(word, 0);
    ahb_read(addr, current);
    current = current & mask;
    measure_transfer(addr, current);
    kept = 0;
    written = 0;
    for (int k = SWEEP_FIRST; k < sweep_span; k++) begin
      next = current == field(word, 2) ? field(word, 1) : field(word, 2);
      @(negedge hclk);
      fork
        begin
          repeat (SWEEP_LEAD) @(negedge hclk);
          ahb_transfer(1'b1, addr, next, 3'd2, 1'b0, rdata, error, aborted);
        end
        begin
          #(sweep_delay(k));
          hresetn = 1'b0;
        end
      join
      wait_hclk_posedges(AHB_RESET_MIN);
      ahb_reset_release();
      ahb_read(addr, rdata);
      rdata = rdata & mask;
      if (rdata == current) begin
        kept = kept + 1;
      end else if (rdata == next) begin
        written = written + 1;
      end else begin
        $display("BENCH FAIL: hresetn at offset %0d of a write of %h over %h left %h in %h", k, next,
                 current, rdata, addr);
        finish_fail();
      end
      current = rdata;
    end
    $display("hresetn sweep over %h: %0d offsets, %0d kept the old value, %0d took the new", addr,
             sweep_span - SWEEP_FIRST, kept, written);
    if (kept == 0 || written == 0) begin
      $display("BENCH FAIL: the sweep did not cross the point where the write is committed");
      finish_fail();
    end
  endtask

  task automatic op_sweep_core_reset(input logic [159:0] word);
    logic [12:0] addr;
    logic [31:0] mask;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int okay;
    int errors;
    addr = word[108:96];
    mask = field(word, 0);
    measure_transfer(addr, field(word, 2));
    ahb_write(addr, field(word, 1), 1'b0);
    okay = 0;
    errors = 0;
    for (int k = SWEEP_FIRST; k < sweep_span; k++) begin
      @(negedge hclk);
      fork
        begin
          repeat (SWEEP_LEAD) @(negedge hclk);
          ahb_transfer(1'b1, addr, field(word, 2), 3'd2, 1'b0, rdata, error, aborted);
        end
        begin
          #(sweep_delay(k));
          core_reset_length = CORE_RESET_MIN;
          core_reset_request = 1'b1;
          wait (!rst_n);
        end
      join
      if (aborted) begin
        $display("BENCH FAIL: transfer aborted without an AHB reset");
        finish_fail();
      end
      if (error)
        errors = errors + 1;
      else
        okay = okay + 1;
      wait (rst_n);
      wait_ahb_after_core_reset(1'b0, 1'b1);
      ahb_read(addr, rdata);
      if ((rdata & mask) != field(word, 1)) begin
        $display("BENCH FAIL: rst_n at offset %0d of a write of %h to %h left %h, reset value %h", k,
                 field(word, 2), addr, rdata & mask, field(word, 1));
        finish_fail();
      end
    end
    $display("rst_n sweep over %h: %0d offsets, %0d answered OKAY, %0d ERROR", addr,
             sweep_span - SWEEP_FIRST, okay, errors);
    if (okay == 0 || errors == 0) begin
      $display("BENCH FAIL: the sweep did not cross the point where the write is committed");
      finish_fail();
    end
  endtask

  // random start state

  logic [31:0] shadow_steer [32];
  logic [31:0] shadow_pair [32];
  logic [31:0] shadow_forget [4];
  logic [31:0] shadow_enable = '0;
  logic [31:0] shadow_ctrl = '0;

  task automatic read_shadow();
    for (int u = 0; u < 32; u++) begin
      ahb_read(ADDR_STEER + 13'(4 * u), shadow_steer[u]);
      ahb_read(ADDR_PAIR + 13'(4 * u), shadow_pair[u]);
    end
    for (int lane = 0; lane < 4; lane++)
      ahb_read(ADDR_LANE + 13'(1024 * lane + 4), shadow_forget[lane]);
    ahb_read(ADDR_USER_ENABLE, shadow_enable);
    ahb_read(ADDR_CTRL, shadow_ctrl);
  endtask

  task automatic random_register(output logic [12:0] addr, output logic [31:0] data);
    int choice;
    choice = $urandom_range(9);
    data = $urandom;
    case (choice)
      0, 1, 2: addr = ADDR_STEER + 13'(4 * $urandom_range(31));
      3, 4: addr = ADDR_PAIR + 13'(4 * $urandom_range(31));
      5: addr = ADDR_LANE + 13'(1024 * $urandom_range(3) + 4);
      6: addr = ADDR_LANE + 13'(1024 * $urandom_range(3) + 8);
      7: addr = ADDR_CTRL;
      default: begin
        addr = ADDR_USER_ENABLE;
        data = data | $urandom;
      end
    endcase
    if (addr == ADDR_CTRL)
      data = {31'b0, $urandom_range(3) != 0};
  endtask

  function automatic logic [31:0] shadow_value(input logic [12:0] addr);
    if (addr >= ADDR_STEER && addr < ADDR_STEER + 128)
      return shadow_steer[(addr - ADDR_STEER) / 4];
    if (addr >= ADDR_PAIR && addr < ADDR_PAIR + 128)
      return shadow_pair[(addr - ADDR_PAIR) / 4];
    if (addr >= ADDR_LANE && addr[7:0] == 8'h04)
      return shadow_forget[(addr - ADDR_LANE) / 1024];
    if (addr == ADDR_USER_ENABLE)
      return shadow_enable;
    if (addr == ADDR_CTRL)
      return shadow_ctrl;
    return '0;
  endfunction

  task automatic set_shadow(input logic [12:0] addr, input logic [31:0] data);
    if (addr >= ADDR_STEER && addr < ADDR_STEER + 128)
      shadow_steer[(addr - ADDR_STEER) / 4] = data & 32'h1F;
    else if (addr >= ADDR_PAIR && addr < ADDR_PAIR + 128)
      shadow_pair[(addr - ADDR_PAIR) / 4] = data & 32'h1F;
    else if (addr >= ADDR_LANE && addr[7:0] == 8'h04)
      shadow_forget[(addr - ADDR_LANE) / 1024] = data & 32'hF;
    else if (addr == ADDR_USER_ENABLE)
      shadow_enable = data;
    else if (addr == ADDR_CTRL)
      shadow_ctrl = data & 32'h1;
  endtask

  task automatic push_random_vector();
    logic [4:0] user;
    bit broken;
    user = 5'($urandom_range(31));
    broken = $urandom_range(15) == 0;
    for (int k = 0; k < 4; k++)
      push_beat({$urandom, $urandom, $urandom, $urandom}, broken && k == 2 ? ~user : user,
                k == 3 || (broken && k == 1), 0);
  endtask

  task automatic op_random(input logic [159:0] word);
    int unsigned stop;
    bit core;
    bit ahb;
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [12:0] pending_addr;
    logic [31:0] pending_old;
    logic [31:0] pending_new;
    bit error;
    bit aborted;
    int delay;
    core = word[32];
    ahb = word[33];

    free_mode = 1'b1;
    read_shadow();
    stop = cycle + field(word, 3);
    while (cycle < stop) begin
      ready_percent = 40 + $urandom_range(60);
      gap_percent = $urandom_range(30);
      if ($urandom_range(1) == 0) begin
        if (ingress_queue.size() < 64)
          repeat (1 + $urandom_range(3)) push_random_vector();
      end else begin
        random_register(addr, data);
        ahb_write(addr, data, 1'b0);
        set_shadow(addr, data);
      end
      repeat ($urandom_range(40)) @(posedge clk);
    end

    // the reset falls at a random moment, possibly into a bridged write
    random_register(pending_addr, pending_new);
    pending_old = shadow_value(pending_addr);
    delay = $urandom_range(80);
    core_reset_length = CORE_RESET_MIN;
    fork
      ahb_transfer(1'b1, pending_addr, pending_new, 3'd2, 1'b1, rdata, error, aborted);
      begin
        repeat (delay) @(posedge clk);
        if (core) begin
          core_reset_request = 1'b1;
          wait (!rst_n);
        end
        if (ahb)
          hresetn = 1'b0;
      end
    join
    if (!error && !aborted)
      set_shadow(pending_addr, pending_new);
    if (ahb) begin
      wait_hclk_posedges(AHB_RESET_MIN);
      ahb_reset_release();
    end
    if (core) begin
      wait (rst_n);
      ready_percent = 100;
      gap_percent = 0;
      wait_ahb_after_core_reset(1'b0, 1'b1);
      return;
    end

    // after an AHB reset alone the core keeps its configuration
    for (int u = 0; u < 64; u++) begin
      addr = u < 32 ? ADDR_STEER + 13'(4 * u) : ADDR_PAIR + 13'(4 * (u - 32));
      ahb_read(addr, rdata);
      check_shadow(addr, rdata, pending_addr, pending_old, pending_new, error || aborted);
    end
    for (int lane = 0; lane < 4; lane++) begin
      addr = ADDR_LANE + 13'(1024 * lane + 4);
      ahb_read(addr, rdata);
      check_shadow(addr, rdata, pending_addr, pending_old, pending_new, error || aborted);
    end
    ahb_read(ADDR_USER_ENABLE, rdata);
    check_shadow(ADDR_USER_ENABLE, rdata, pending_addr, pending_old, pending_new, error || aborted);
    ahb_read(ADDR_CTRL, rdata);
    check_shadow(ADDR_CTRL, rdata, pending_addr, pending_old, pending_new, error || aborted);
    $display("configuration kept across hresetn (%0d registers read)", 70);
  endtask

  task automatic check_shadow(input logic [12:0] addr, input logic [31:0] seen,
                              input logic [12:0] pending_addr, input logic [31:0] pending_old,
                              input logic [31:0] pending_new, input bit pending_open);
    logic [31:0] expected;
    logic [31:0] alternative;
    expected = shadow_value(addr);
    alternative = expected;
    if (pending_open && addr == pending_addr) begin
      set_shadow(addr, pending_new);
      alternative = shadow_value(addr);
      set_shadow(addr, pending_old);
    end
    if (seen != expected && seen != alternative) begin
      $display("BENCH FAIL: register %h reads %h after hresetn, expected %h or %h", addr, seen, expected,
               alternative);
      finish_fail();
    end
    set_shadow(addr, seen);
  endtask

  // sustained workload: every lane offered vectors back to back while the
  // scheduler runs decompositions

  bit feeder_stop = 1'b0;
  int unsigned lane_sent [4];

  task automatic feed_workload();
    int index;
    logic [4:0] user;
    expect_t expected;
    index = 0;
    while (!feeder_stop) begin
      if (ingress_queue.size() < 32) begin
        user = 5'(8 * (index % 4) + (index / 4) % 8);
        expected = '0;
        expected.user = user;
        expected.kind = 8'(KIND_ANY);
        expected.line = 32'(line_number);
        lane_expect[index % 4].push_back(expected);
        lane_sent[index % 4] = lane_sent[index % 4] + 1;
        for (int k = 0; k < 4; k++)
          push_beat({$urandom, $urandom, $urandom, $urandom}, user, k == 3, k == 3 ? index % 4 + 1 : 0);
        index = index + 1;
      end
      @(negedge clk);
    end
  endtask

  task automatic op_workload(input logic [159:0] word);
    int unsigned wanted_vectors;
    int unsigned wanted_jobs;
    int unsigned warmup;
    logic [31:0] count_start [4];
    logic [31:0] count_end [4];
    logic [31:0] jobs;
    logic [31:0] jobs_start;
    logic [31:0] jobs_last;
    int unsigned change_cycle;
    int unsigned window_start;
    int unsigned window_end;
    int interval;
    int worst;
    bit enough;
    wanted_vectors = field(word, 3);
    wanted_jobs = field(word, 2);
    warmup = field(word, 1);

    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(ADDR_LANE + 13'(1024 * lane + 16), count_start[lane]);
      lane_sent[lane] = 0;
      lane_output_cycle[lane].delete();
    end
    ahb_read(ADDR_DECOMP_COUNT, jobs_start);
    jobs_last = jobs_start;
    change_cycle = cycle;
    record_output_cycles = 1'b1;
    ready_percent = 100;
    gap_percent = 0;
    feeder_stop = 1'b0;
    starved_cycles = 0;
    fork
      feed_workload();
    join_none
    repeat (4) @(negedge clk);
    workload_active = 1'b1;

    forever begin
      repeat (256) @(posedge clk);
      ahb_read(ADDR_DECOMP_COUNT, jobs);
      if (jobs != jobs_last) begin
        $display("DECOMP_COUNT %0d at cycle %0d, %0d cycles after the previous change", jobs, cycle,
                 cycle - change_cycle);
        jobs_last = jobs;
        change_cycle = cycle;
      end
      if (cycle - change_cycle > JOB_INTERVAL_MAX) begin
        $display("BENCH FAIL: DECOMP_COUNT stuck at %0d for %0d cycles with every lane saturated",
                 jobs, cycle - change_cycle);
        finish_fail();
      end
      enough = jobs - jobs_start >= wanted_jobs;
      for (int lane = 0; lane < 4; lane++)
        if (lane_output_cycle[lane].size() < wanted_vectors + warmup)
          enough = 1'b0;
      if (enough)
        break;
    end
    workload_active = 1'b0;
    window_end = cycle;
    feeder_stop = 1'b1;
    @(negedge clk);
    drain(20000);
    record_output_cycles = 1'b0;

    if (starved_cycles != 0) begin
      $display("BENCH FAIL: script error, the ingress went %0d cycles without a beat to offer",
               starved_cycles);
      finish_fail();
    end

    worst = 0;
    window_start = lane_output_cycle[0][warmup];
    for (int lane = 0; lane < 4; lane++) begin
      int count;
      count = lane_output_cycle[lane].size();
      interval = int'((lane_output_cycle[lane][count - 1] - lane_output_cycle[lane][warmup]
                       + (count - warmup - 2)) / (count - warmup - 1));
      $display("lane %0d: %0d vectors, %0d cycles apart on average after the first %0d", lane, count,
               interval, warmup);
      if (interval > worst)
        worst = interval;
      if (lane_output_cycle[lane][warmup] < window_start)
        window_start = lane_output_cycle[lane][warmup];
      ahb_read(ADDR_LANE + 13'(1024 * lane + 16), count_end[lane]);
      if (count_end[lane] - count_start[lane] != lane_sent[lane]) begin
        $display("BENCH FAIL: lane %0d VECTOR_COUNT rose by %0d, %0d vectors were sent to it", lane,
                 count_end[lane] - count_start[lane], lane_sent[lane]);
        finish_fail();
      end
    end
    $display("decompositions during the workload: %0d", jobs_last - jobs_start);
    $display("FIGURE vector_interval_cycles %0d", worst);
    $display("FIGURE workload_start_ns %0d", int'(real'(window_start) * clk_period));
    $display("FIGURE workload_end_ns %0d", int'(real'(window_end) * clk_period));
  endtask

  // main sequence

  task automatic run_script(input int unsigned length);
    logic [159:0] word;
    int unsigned at;
    at = 1;
    while (at < length) begin
      word = script[at];
      line_number = at + 1;
      case (word[159:152])
        OP_END: break;
        OP_PHASE: begin
          phase_label = word[127:0];
          $display("phase %0s at cycle %0d", phase_label, cycle);
        end
        OP_WRITE: op_write(word);
        OP_READ: op_read(word);
        OP_POLL: op_poll(word);
        OP_IDLE_TRANSFER: op_idle_transfer(word);
        OP_PIPELINE: begin
          op_pipeline(int'(at), int'(word[143:128]));
          at = at + int'(word[143:128]);
        end
        OP_VECTOR: begin
          op_vector(int'(at));
          at = at + (int'(word[151:144]) == KIND_EITHER ? 12 : 8);
        end
        OP_BEAT: push_beat(word[127:0], word[132:128], word[144], 0);
        OP_DRAIN: begin
          drain(field(word, 3));
          repeat (int'(word[143:128])) @(posedge clk);
        end
        OP_WAIT: repeat (int'(field(word, 3))) @(posedge clk);
        OP_MODE: begin
          ready_percent = int'(field(word, 3));
          gap_percent = int'(field(word, 2));
          latency_on = word[32];
        end
        OP_RESET: op_reset(word);
        OP_SWEEP_AHB_RESET: op_sweep_ahb_reset(word);
        OP_SWEEP_CORE_RESET: op_sweep_core_reset(word);
        OP_RANDOM: op_random(word);
        OP_WORKLOAD: op_workload(word);
        OP_FIGURE: begin
          if (word[143:128] == 16'(FIGURE_LATENCY)) begin
            if (latency_max < 0) begin
              $display("BENCH FAIL: no latency was measured");
              finish_fail();
            end
            $display("latency from %0d to %0d cycles", latency_min, latency_max);
            $display("FIGURE latency_cycles %0d", latency_max);
          end else if (word[143:128] == 16'(FIGURE_DECOMPOSITION)) begin
            if (decomposition_max < 0) begin
              $display("BENCH FAIL: DECOMP_CYCLES was never read");
              finish_fail();
            end
            $display("FIGURE decomposition_cycles %0d", decomposition_max);
          end else begin
            $display("BENCH FAIL: unknown figure %0d", word[143:128]);
            finish_fail();
          end
        end
        default: begin
          $display("BENCH FAIL: unknown script operation %h", word[159:152]);
          finish_fail();
        end
      endcase
      at = at + 1;
    end
  endtask

  initial begin
    logic [159:0] first;
    logic [159:0] last;
    int unsigned length;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      finish_fail();
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "workload": $readmemh("tests/cases/top/workload.hex", script);
      "latency": $readmemh("tests/cases/top/latency.hex", script);
      "decomposition": $readmemh("tests/cases/top/decomposition.hex", script);
      "weak_user": $readmemh("tests/cases/top/weak_user.hex", script);
      "reconfig": $readmemh("tests/cases/top/reconfig.hex", script);
      "framing": $readmemh("tests/cases/top/framing.hex", script);
      "core_reset": $readmemh("tests/cases/top/core_reset.hex", script);
      "ahb_reset": $readmemh("tests/cases/top/ahb_reset.hex", script);
      "reset_bridge": $readmemh("tests/cases/top/reset_bridge.hex", script);
      "reset_min": $readmemh("tests/cases/top/reset_min.hex", script);
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        finish_fail();
      end
    endcase

    first = script[0];
    length = field(first, 2);
    if (first[159:152] != OP_HEADER || field(first, 3) != MAGIC || length < 2 || length > SCRIPT_WORDS) begin
      $display("BENCH FAIL: tests/cases/top/%s.hex has no valid header", test_name);
      finish_fail();
    end
    last = script[length - 1];
    if (last[159:152] != OP_END || field(last, 3) != MAGIC) begin
      $display("BENCH FAIL: tests/cases/top/%s.hex is not %0d lines long", test_name, length);
      finish_fail();
    end
    watchdog_cycles = 1000 * field(first, 1);
    $display("test %s: %0d script lines, clk %0.4f ns, hclk %0.4f ns, seed %0d", test_name, length,
             clk_period, hclk_period, seed);

    // both resets at their minimum length from power-up
    // the port checks start once the synchronizers' first stages have seen a clock edge
    core_reset_left = CORE_RESET_MIN;
    wait (clocks_known);
    fork
      begin
        repeat (2) @(posedge clk);
        port_checks_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        ahb_checks_armed = 1'b1;
        wait_hclk_posedges(AHB_RESET_MIN - 2);
        ahb_reset_release();
      end
    join
    wait (rst_n);

    run_script(length);

    line_number = length;
    drain(20000);
    repeat (200) @(posedge clk);
    if (!traffic_done()) begin
      $display("BENCH FAIL: output after the end of the script");
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
