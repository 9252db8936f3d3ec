// Configuration arbiter of one lane: gathered slot clears and window accesses
module spe_top_lane_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  clear_full,
  input  logic [7:0]  clear_intf,
  input  logic        clear_go,
  input  logic        burst_active,
  output logic        clear_pending,
  input  logic        forward_valid,
  input  logic        forward_write,
  input  logic [7:0]  forward_addr,
  input  logic [31:0] forward_wdata,
  output logic        forward_done,
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid
);

  localparam logic [7:0] SLOT_CLEAR = 8'h02;

  logic [7:0] gathered_full;
  logic [7:0] gathered_intf;
  logic       sending_clear;
  logic       forward_pending;
  logic       read_pending;
  logic       port_free;
  logic       clear_send;
  logic       forward_send;
  logic       handshake;
  logic       request_clk;

  assign port_free = !cfg_valid && !read_pending;
  assign clear_send = port_free && clear_go && ((gathered_full | gathered_intf) != 8'd0) && !burst_active;
  assign forward_send = port_free && !clear_send && forward_pending;
  assign handshake = cfg_valid && cfg_ready;

  assign clear_pending = ((gathered_full | gathered_intf) != 8'd0) || (cfg_valid && sending_clear);
  assign forward_done = (handshake && !sending_clear && cfg_write) || (read_pending && cfg_rvalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      gathered_full <= 8'd0;
      gathered_intf <= 8'd0;
      cfg_valid <= 1'b0;
      sending_clear <= 1'b0;
      forward_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (clear_send) begin
        gathered_full <= clear_full;
        gathered_intf <= clear_intf;
      end else begin
        gathered_full <= gathered_full | clear_full;
        gathered_intf <= gathered_intf | clear_intf;
      end
      if (forward_valid) begin
        forward_pending <= 1'b1;
      end else if (forward_send) begin
        forward_pending <= 1'b0;
      end
      if (clear_send || forward_send) begin
        cfg_valid <= 1'b1;
        sending_clear <= clear_send;
      end else if (handshake) begin
        cfg_valid <= 1'b0;
      end
      if (handshake && !sending_clear && !cfg_write) begin
        read_pending <= 1'b1;
      end else if (cfg_rvalid) begin
        read_pending <= 1'b0;
      end
    end
  end

  spe_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (clear_send || forward_send),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (clear_send) begin
      cfg_write <= 1'b1;
      cfg_addr <= SLOT_CLEAR;
      cfg_wdata <= {16'd0, gathered_intf, gathered_full};
    end else begin
      cfg_write <= forward_write;
      cfg_addr <= forward_addr;
      cfg_wdata <= forward_wdata;
    end
  end

endmodule
