// Unit bench of the eigen partition against the bit-accurate model's cases
//
// Runs (plusargs): +test=basic (every case back to back, no stalls),
// +test=stall +seed=N (random valid and ready stalls on both sides),
// +test=reset +seed=N (resets in the load, the rounds and the unload, the
// last one a single cycle long, then jobs from the first cycle after reset).
`timescale 1ns / 1ps

module spe_eigen_tb;

  localparam int CASES = 10;
  localparam int BEATS_IN = 64;
  localparam int BEATS_OUT = 16;
  localparam int WATCHDOG = 200000;

  logic         clk;
  logic         rst_n;
  logic         job_valid;
  logic         job_ready;
  logic [4:0]   job_user;
  logic         cov_valid;
  logic         cov_ready;
  logic [127:0] cov_data;
  logic         cov_last;
  logic         evo_valid;
  logic         evo_ready;
  logic [127:0] evo_data;
  logic [4:0]   evo_user;
  logic         evo_last;
  logic [3:0]   scan_out;

  spe_eigen dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (4'b0000),
    .scan_out (scan_out),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_user (job_user),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .cov_data (cov_data),
    .cov_last (cov_last),
    .evo_valid(evo_valid),
    .evo_ready(evo_ready),
    .evo_data (evo_data),
    .evo_user (evo_user),
    .evo_last (evo_last)
  );

  logic [127:0] vectors [0:CASES*(BEATS_IN+BEATS_OUT)-1];

  real    period_ns;
  string  test;
  int     seed;
  int     errors;
  int     cov_stall_percent;
  int     evo_stall_percent;
  longint cycle;

  initial begin
    clk = 1'b0;
    period_ns = 1.0172;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The drivers work on the falling edge, where every port is stable until
  // the rising edge that acts on it. The port checks sample on the rising
  // edge, before the partition's registers change.

  // ---------------------------------------------------------------
  // port rules checked every cycle
  logic         evo_valid_before;
  logic         evo_ready_before;
  logic [127:0] evo_data_before;
  logic         in_reset;
  int           cov_count;

  always @(posedge clk) begin
    if (!in_reset) begin
      if (evo_valid_before && !evo_ready_before && !evo_valid) begin
        $display("ERROR cycle %0d: evo_valid dropped without a handshake", cycle);
        errors++;
      end
      if (evo_valid_before && !evo_ready_before && evo_valid && evo_data != evo_data_before) begin
        $display("ERROR cycle %0d: evo_data changed while waiting", cycle);
        errors++;
      end
      if (job_ready && (cov_ready || evo_valid)) begin
        $display("ERROR cycle %0d: job_ready while a job is in progress", cycle);
        errors++;
      end
      if (^{job_ready, cov_ready, evo_valid} === 1'bx) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end
      if (scan_out != 4'b0000) begin
        $display("ERROR cycle %0d: scan_out is not tied low", cycle);
        errors++;
      end
    end
    evo_valid_before <= evo_valid;
    evo_ready_before <= evo_ready;
    evo_data_before <= evo_data;
  end

  // The rotation pipelines' clock gate must stay shut outside the rounds, or
  // the idle partition burns clock power in the pipeline registers. Rounds run
  // only in state RUN, and the gate also opens in reset. The condition is taken
  // at the falling edge, where the gate's latch opens.
  localparam logic [2:0] STATE_RUN = 3'd2;
  logic pipes_clock_wanted;

  always @(negedge clk) begin
    pipes_clock_wanted = dut.state == STATE_RUN || dut.reset;
  end

  always @(posedge dut.pipes_clock) begin
    if (!in_reset && !pipes_clock_wanted) begin
      $display("ERROR cycle %0d: rotation pipeline clock ticks outside the rounds", cycle);
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // drivers
  // rst_n is registered inside, so the port checks resume two cycles after it rises
  task automatic reset_for(input int cycles);
    @(negedge clk);
    in_reset = 1'b1;
    rst_n = 1'b0;
    job_valid = 1'b0;
    cov_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (2) @(negedge clk);
        in_reset = 1'b0;
      end
    join_none
  endtask

  function automatic bit stall(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic send_job(input int user_number);
    job_user = 5'(user_number);
    job_valid = 1'b1;
    while (!job_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    job_valid = 1'b0;
    job_user = 5'($urandom);
  endtask

  task automatic send_covariance(input int case_number, input int stop_after, output longint first_cycle);
    int beat_number;
    beat_number = 0;
    first_cycle = -1;
    while (beat_number < BEATS_IN && beat_number != stop_after) begin
      if (stall(cov_stall_percent)) begin
        cov_valid = 1'b0;
        cov_data = {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
      end else begin
        cov_valid = 1'b1;
        cov_data = vectors[case_number * (BEATS_IN + BEATS_OUT) + beat_number];
        cov_last = beat_number == BEATS_IN - 1;
        while (!cov_ready) begin
          @(negedge clk);
        end
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        beat_number++;
        cov_count++;
        @(negedge clk);
      end
    end
    cov_valid = 1'b0;
    cov_last = 1'b0;
  endtask

  task automatic receive_eigenvectors(input int case_number, input int user_number, input int stop_after,
                                      output longint last_cycle);
    int beat_number;
    int wait_cycles;
    logic [127:0] expected;
    beat_number = 0;
    wait_cycles = 0;
    while (beat_number < BEATS_OUT && beat_number != stop_after) begin
      evo_ready = !stall(evo_stall_percent);
      if (evo_valid && evo_ready) begin
        expected = vectors[case_number * (BEATS_IN + BEATS_OUT) + BEATS_IN + beat_number];
        if (evo_data !== expected) begin
          $display("ERROR case %0d beat %0d: got %h expected %h", case_number, beat_number, evo_data, expected);
          errors++;
        end
        if (evo_user !== 5'(user_number) || evo_last !== (beat_number == BEATS_OUT - 1)) begin
          $display("ERROR case %0d beat %0d: user %0d last %0d", case_number, beat_number, evo_user, evo_last);
          errors++;
        end
        last_cycle = cycle;
        beat_number++;
      end
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > WATCHDOG) begin
        $display("ERROR case %0d: no eigenvector beat %0d within %0d cycles", case_number, beat_number, WATCHDOG);
        errors++;
        return;
      end
    end
    evo_ready = 1'b0;
  endtask

  // one whole job; returns the cycles from the first covariance beat to the last eigenvector beat
  task automatic run_job(input int case_number, input int user_number, output longint cycles);
    longint first_cycle;
    longint last_cycle;
    int     taken_before;
    taken_before = cov_count;
    send_job(user_number);
    fork
      send_covariance(case_number, -1, first_cycle);
      receive_eigenvectors(case_number, user_number, -1, last_cycle);
    join
    if (cov_count - taken_before != BEATS_IN) begin
      $display("ERROR case %0d: %0d covariance beats taken", case_number, cov_count - taken_before);
      errors++;
    end
    cycles = last_cycle - first_cycle + 1;
    $display("case %0d user %0d: decomposition cycles %0d", case_number, user_number, cycles);
  endtask

  // a covariance port that must stay closed for a while
  task automatic expect_closed(input int cycles);
    cov_valid = 1'b1;
    cov_data = '0;
    repeat (cycles) begin
      if (cov_ready) begin
        $display("ERROR cycle %0d: a covariance beat was taken without a job", cycle);
        errors++;
      end
      @(negedge clk);
    end
    cov_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------
  initial begin
    longint cycles;
    longint first_cycle;
    longint last_cycle;
    longint longest;
    errors = 0;
    cycle = 0;
    cov_count = 0;
    longest = 0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_user = '0;
    cov_valid = 1'b0;
    cov_data = '0;
    cov_last = 1'b0;
    evo_ready = 1'b0;
    in_reset = 1'b1;
    test = "basic";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/eigen/cases.hex", vectors);
    for (int index = 0; index < CASES * (BEATS_IN + BEATS_OUT); index++) begin
      if (^vectors[index] === 1'bx) begin
        $display("ERROR: tests/cases/eigen/cases.hex is missing or short");
        $display("BENCH FAIL");
        $finish;
      end
    end

    cov_stall_percent = 0;
    evo_stall_percent = 0;
    reset_for(4);

    if (test == "basic") begin
      for (int case_number = 0; case_number < CASES; case_number++) begin
        run_job(case_number, case_number + 3, cycles);
        longest = (cycles > longest) ? cycles : longest;
      end
      $display("FIGURE cycles %0d", longest);
    end else if (test == "stall") begin
      cov_stall_percent = 40;
      evo_stall_percent = 60;
      for (int job = 0; job < 4; job++) begin
        run_job(int'($urandom_range(CASES - 1)), int'($urandom_range(31)), cycles);
      end
    end else if (test == "reset") begin
      cov_stall_percent = 20;
      evo_stall_percent = 30;

      // reset in the load
      send_job(1);
      send_covariance(0, int'($urandom_range(1, 60)), first_cycle);
      reset_for(3);
      expect_closed(8);

      // a job in the first cycle after reset, then reset in the rounds
      send_job(2);
      send_covariance(2, -1, first_cycle);
      repeat (int'($urandom_range(100, 20000))) @(negedge clk);
      if (evo_valid) begin
        $display("ERROR: eigenvectors before the decomposition could finish");
        errors++;
      end
      reset_for(3);
      repeat (40) begin
        @(negedge clk);
        if (evo_valid) begin
          $display("ERROR cycle %0d: evo_valid after reset", cycle);
          errors++;
        end
      end

      // reset in the unload
      send_job(4);
      fork
        send_covariance(1, -1, first_cycle);
        receive_eigenvectors(1, 4, int'($urandom_range(1, 15)), last_cycle);
      join
      reset_for(1);

      // whole jobs after the resets, the first starting at once
      run_job(3, 9, cycles);
      run_job(int'($urandom_range(CASES - 1)), 17, cycles);
    end else begin
      $display("ERROR: unknown test %s", test);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog for the whole run
  initial begin
    #(real'(WATCHDOG) * 20.0 * 1.0172);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
