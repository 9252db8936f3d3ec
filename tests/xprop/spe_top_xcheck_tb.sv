// Four-state check of the control outputs of spe_top after reset
`timescale 1ns / 100fs

module spe_top_xcheck_tb;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5086 clk = ~clk;
  always #2.0345 hclk = ~hclk;

  // ports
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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [23:0]  scan_out;

  // The only slave drives hready. An unknown hreadyout is reported below and must not leak back.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // checks
  int  failures = 0;
  int  clk_samples = 0;
  int  hclk_samples = 0;
  int  partition_samples = 0;
  int  egress_valid = 0;
  int  vectors_sent = 0;
  int  vectors_out = 0;
  int  read_completions = 0;
  bit  partition_checks = 1'b0;
  bit  read_data_phase = 1'b0;

  // One entry for each name checked, so that the summary gives every unknown output with its times.
  localparam int MAX_NAMES = 80;

  string names [MAX_NAMES];
  int    unknown_count [MAX_NAMES];
  time   first_unknown [MAX_NAMES];
  time   last_unknown [MAX_NAMES];
  int    name_count = 0;

  task automatic unknown(input string name, input logic [127:0] value);
    int index;
    index = 0;
    while (index < name_count && names[index] != name) begin
      index++;
    end
    if (index == MAX_NAMES) begin
      $fatal(1, "XCHECK FAIL: more than %0d names", MAX_NAMES);
    end
    if (index == name_count) begin
      names[index] = name;
      unknown_count[index] = 0;
      name_count++;
    end
    if ($isunknown(value)) begin
      failures++;
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown_count[index]++;
      last_unknown[index] = $time;
    end
  endtask

  task automatic finish_run(input string stall);
    for (int index = 0; index < name_count; index++) begin
      if (unknown_count[index] != 0) begin
        $display("XCHECK UNKNOWN %s: %0d samples from %0t to %0t", names[index], unknown_count[index],
                 first_unknown[index], last_unknown[index]);
      end else begin
        $display("XCHECK KNOWN %s", names[index]);
      end
    end
    $display("XCHECK SAMPLES clk=%0d hclk=%0d partition=%0d egress_valid=%0d read_completions=%0d",
             clk_samples, hclk_samples, partition_samples, egress_valid, read_completions);
    $display("XCHECK VECTORS sent=%0d out=%0d", vectors_sent, vectors_out);
    if (stall != "") begin
      $display("XCHECK FAIL: %s at %0t", stall, $time);
    end else if (vectors_out != vectors_sent) begin
      $display("XCHECK FAIL: %0d vectors sent and %0d out", vectors_sent, vectors_out);
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown samples", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // The specification defines the port handshakes from the second edge of each clock on, reset included.
  int clk_edges = 0;
  int hclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      clk_samples++;
      unknown("ing_ready", ing_ready);
      unknown("egr_valid", egr_valid);
      unknown("egr_last", egr_last);
      unknown("scan_out", scan_out);
      if (egr_valid === 1'b1) begin
        egress_valid++;
        unknown("egr_user", egr_user);
        unknown("egr_data", egr_data);
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 2) begin
      hclk_samples++;
      unknown("ahb_hreadyout", ahb_hreadyout);
      unknown("ahb_hresp", ahb_hresp);
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        read_completions++;
        unknown("ahb_hrdata", ahb_hrdata);
      end
    end
  end

  // partition pins
`define LANE_CONTROLS(lane) \
      unknown(`"lane.vin_ready`", dut.lane.vin_ready); \
      unknown(`"lane.vout_valid`", dut.lane.vout_valid); \
      unknown(`"lane.vout_last`", dut.lane.vout_last); \
      unknown(`"lane.cov_req_ready`", dut.lane.cov_req_ready); \
      unknown(`"lane.cov_rsp_valid`", dut.lane.cov_rsp_valid); \
      unknown(`"lane.cov_rsp_last`", dut.lane.cov_rsp_last); \
      unknown(`"lane.evw_ready`", dut.lane.evw_ready); \
      unknown(`"lane.cfg_ready`", dut.lane.cfg_ready); \
      unknown(`"lane.cfg_rvalid`", dut.lane.cfg_rvalid); \
      if (dut.lane.vout_valid === 1'b1) begin \
        unknown(`"lane.vout_data`", dut.lane.vout_data); \
        unknown(`"lane.vout_user`", dut.lane.vout_user); \
      end \
      if (dut.lane.cov_rsp_valid === 1'b1) begin \
        unknown(`"lane.cov_rsp_data`", dut.lane.cov_rsp_data); \
      end \
      if (dut.lane.cfg_rvalid === 1'b1) begin \
        unknown(`"lane.cfg_rdata`", dut.lane.cfg_rdata); \
      end

  always @(negedge clk) begin
    if (partition_checks) begin
      partition_samples++;
      `LANE_CONTROLS(u_lane0)
      `LANE_CONTROLS(u_lane1)
      `LANE_CONTROLS(u_lane2)
      `LANE_CONTROLS(u_lane3)
      unknown("u_eigen.job_ready", dut.u_eigen.job_ready);
      unknown("u_eigen.cov_ready", dut.u_eigen.cov_ready);
      unknown("u_eigen.evo_valid", dut.u_eigen.evo_valid);
      unknown("u_eigen.evo_last", dut.u_eigen.evo_last);
      if (dut.u_eigen.evo_valid === 1'b1) begin
        unknown("u_eigen.evo_data", dut.u_eigen.evo_data);
        unknown("u_eigen.evo_user", dut.u_eigen.evo_user);
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? wdata : 32'd0;
    read_data_phase = !write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 256);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    read_data_phase = 1'b0;
    if (waits >= 256) begin
      failures++;
      $display("XCHECK: transfer to %h not ended after 256 wait states", address);
    end
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, rdata, error);
  endtask

  task automatic ahb_read(input logic [12:0] address);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, rdata, error);
  endtask

  // A halfword gets the two-cycle ERROR response.
  task automatic ahb_halfword_read(input logic [12:0] address);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd1, rdata, error);
  endtask

  // vector ingress
  task automatic send_vector(input logic [4:0] user, input int beats, input int last_beat);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      ing_valid = 1'b1;
      ing_user = user;
      ing_last = (beat == last_beat);
      ing_data = {$urandom, $urandom, $urandom, $urandom};
      do begin
        @(posedge clk);
      end while (ing_ready !== 1'b1);
    end
    @(negedge clk);
    ing_valid = 1'b0;
    ing_last = 1'b0;
    ing_data = '0;
    if (beats == 4 && last_beat == 3) begin
      vectors_sent++;
    end
  endtask

  always @(negedge clk) begin
    egr_ready <= $urandom_range(1);
  end

  // Every good vector of an enabled user gives one output vector. The count shows that the
  // simulator ran the design as written, since a wrong schedule repeats or loses beats.
  always @(posedge clk) begin
    if (egr_valid === 1'b1 && egr_ready === 1'b1 && egr_last === 1'b1) begin
      vectors_out++;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Both resets start asserted and last longer than their minimum (32 clk and 8 hclk cycles).
  initial begin
    $timeformat(-9, 1, " ns", 0);
    wait_clk(40);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(12);
    partition_checks = 1'b1;

    // idle
    $display("xcheck: resets released at %0t", $time);
    wait_clk(300);

    // light traffic
    $display("xcheck: traffic from %0t", $time);
    fork
      begin
        ahb_read(13'h000);
        ahb_write(13'h00C, 32'hFFFF_FFFF);
        ahb_read(13'h00C);
        ahb_read(13'h800);
        ahb_write(13'h804, 32'd4);
        ahb_read(13'hC0C);
        ahb_halfword_read(13'h008);
        ahb_write(13'h110, 32'd9);
        ahb_read(13'h004);
      end
      begin
        wait_clk(200);
        for (int vector = 0; vector < 12; vector++) begin
          send_vector(5'((vector * 9) % 32), 4, 3);
          wait_clk($urandom_range(6));
        end
        send_vector(5'd3, 2, 1);
      end
    join
    wait_clk(400);

    // a job through the eigen partition while vectors keep arriving
    $display("xcheck: scheduler on at %0t", $time);
    ahb_write(13'h004, 32'd1);
    fork
      begin
        for (int vector = 0; vector < 8; vector++) begin
          send_vector(5'((vector * 11) % 32), 4, 3);
          wait_clk(20);
        end
      end
      begin
        wait_clk(600);
        ahb_read(13'h008);
        ahb_read(13'h018);
      end
    join
    wait_clk(300);

    // each reset alone, then idle
    $display("xcheck: core reset alone at %0t", $time);
    @(negedge clk);
    rst_n = 1'b0;
    partition_checks = 1'b0;
    wait_clk(32);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(12);
    partition_checks = 1'b1;
    ahb_read(13'h000);
    $display("xcheck: AHB reset alone at %0t", $time);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(8);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_read(13'h000);
    wait_clk(200);

    finish_run("");
  end

  // watchdog
  initial begin
    #10000;
    finish_run("the run stalled and was stopped by the watchdog");
  end

endmodule
