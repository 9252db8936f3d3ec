// Subspace projection estimator, top level
module spe_top (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic [4:0]   ing_user,
  input  logic         ing_last,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic [4:0]   egr_user,
  output logic         egr_last,
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets
  logic         core_reset;
  logic [3:0]   lane_rst_n;
  logic         eigen_rst_n;
  logic         lanes_running;
  logic         core_released;
  logic         ahb_reset;
  logic         ahb_released;

  // bridge
  logic         request;
  logic         request_sync;
  logic         ack;
  logic         ack_sync;
  logic         core_in_reset;
  logic [12:2]  bridge_addr;
  logic         bridge_write;
  logic [31:0]  bridge_wdata;
  logic [31:0]  core_read_data;

  // register file
  logic         sched_enable;
  logic [31:0]  user_enable;
  logic [31:0]  has_data;
  logic [159:0] steer_table;
  logic [159:0] pair_table;
  logic         commit_hold;
  logic [31:0]  void_mask;
  logic         clear_gathering;
  logic [3:0]   forward_valid;
  logic         forward_write;
  logic [7:0]   forward_addr;
  logic [31:0]  forward_wdata;
  logic [3:0]   forward_done;
  logic [31:0]  clear_full;
  logic [31:0]  clear_intf;
  logic         clear_go;
  logic [3:0]   clear_pending;

  // ingress
  logic         commit_stopped;
  logic         store_empty;
  logic         frame_error;
  logic         disabled_drop;
  logic         ingress_advance;
  logic         ingress_valid;
  logic [1:0]   ingress_lane;
  logic [2:0]   ingress_slot;
  logic [4:0]   ingress_user;
  logic         ingress_last;
  logic [127:0] ingress_data;
  logic         ingress_taken;
  logic         ingress_busy;
  logic [136:0] vin_bus;

  // scheduler and write-back
  logic         job_running;
  logic         job_finished;
  logic         job_voided;
  logic [16:0]  decomp_cycles;
  logic [1:0]   job_lane;
  logic         writeback_advance;
  logic         wb_valid;
  logic [1:0]   wb_lane;
  logic [2:0]   wb_slot;
  logic [4:0]   wb_word;
  logic         wb_last;
  logic [127:0] wb_data;
  logic         writeback_taken;
  logic [136:0] evw_bus;
  logic [3:0]   burst_active_lane;

  // lane ports
  logic [3:0]   vin_valid;
  logic [3:0]   vin_ready;
  logic [3:0]   vout_valid;
  logic [3:0]   vout_ready;
  logic [511:0] vout_data;
  logic [19:0]  vout_user;
  logic [3:0]   vout_last;
  logic [3:0]   cov_req_valid;
  logic [3:0]   cov_req_ready;
  logic [2:0]   cov_req_slot;
  logic [3:0]   cov_rsp_valid;
  logic [3:0]   cov_rsp_ready;
  logic [511:0] cov_rsp_data;
  logic [3:0]   cov_rsp_last;
  logic [3:0]   evw_valid;
  logic [3:0]   evw_ready;
  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_ready;
  logic [3:0]   cfg_write;
  logic [31:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;

  // eigen ports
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

  spe_top_resets u_resets (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .core_reset   (core_reset),
    .lane_rst_n   (lane_rst_n),
    .eigen_rst_n  (eigen_rst_n),
    .lanes_running(lanes_running),
    .core_released(core_released),
    .ahb_reset    (ahb_reset),
    .ahb_released (ahb_released)
  );

  // AHB slave and bridge
  spe_top_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_reset     (ahb_reset),
    .ahb_released  (ahb_released),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .acknowledge   (ack_sync),
    .core_read_data(core_read_data)
  );

  spe_sync_bit u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  spe_sync_bit u_ack_sync (
    .clk     (hclk),
    .data_in (ack),
    .data_out(ack_sync)
  );

  spe_sync_bit u_core_reset_sync (
    .clk     (hclk),
    .data_in (core_reset),
    .data_out(core_in_reset)
  );

  spe_top_registers u_registers (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .request        (request_sync),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .ack            (ack),
    .read_data      (core_read_data),
    .sched_enable   (sched_enable),
    .user_enable    (user_enable),
    .has_data       (has_data),
    .steer_table    (steer_table),
    .pair_table     (pair_table),
    .frame_error    (frame_error),
    .disabled_drop  (disabled_drop),
    .delivered      (ingress_taken && vin_bus[128]),
    .delivered_user (vin_bus[136:132]),
    .job_finished   (job_finished),
    .job_voided     (job_voided),
    .decomp_cycles  (decomp_cycles),
    .job_running    (job_running),
    .eigen_busy     (!job_ready),
    .commit_hold    (commit_hold),
    .commit_stopped (commit_stopped),
    .ingress_idle   (store_empty && !ingress_busy),
    .void_mask      (void_mask),
    .clear_gathering(clear_gathering),
    .forward_valid  (forward_valid),
    .forward_write  (forward_write),
    .forward_addr   (forward_addr),
    .forward_wdata  (forward_wdata),
    .forward_done   (forward_done),
    .lane_rdata     (cfg_rdata),
    .clear_full     (clear_full),
    .clear_intf     (clear_intf),
    .clear_go       (clear_go),
    .clear_pending  (clear_pending)
  );

  // ingress
  spe_top_ingress u_ingress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .lanes_running (lanes_running),
    .port_open     (core_released),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_user      (ing_user),
    .ing_last      (ing_last),
    .commit_hold   (commit_hold),
    .commit_stopped(commit_stopped),
    .store_empty   (store_empty),
    .steer_table   (steer_table),
    .user_enable   (user_enable),
    .advance       (ingress_advance),
    .out_valid     (ingress_valid),
    .out_lane      (ingress_lane),
    .out_slot      (ingress_slot),
    .out_user      (ingress_user),
    .out_last      (ingress_last),
    .out_data      (ingress_data),
    .frame_error   (frame_error),
    .disabled_drop (disabled_drop)
  );

  spe_top_broadcast #(
    .WIDTH(137)
  ) u_ingress_bus (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .advance   (ingress_advance),
    .in_valid  (ingress_valid),
    .in_lane   (ingress_lane),
    .in_data   ({ingress_user, ingress_slot, ingress_last, ingress_data}),
    .lane_valid(vin_valid),
    .lane_data (vin_bus),
    .lane_ready(vin_ready),
    .taken     (ingress_taken),
    .busy      (ingress_busy)
  );

  // egress
  spe_top_egress u_egress (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .port_open (core_released),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data (vout_data),
    .vout_user (vout_user),
    .vout_last (vout_last),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .egr_data  (egr_data),
    .egr_user  (egr_user),
    .egr_last  (egr_last)
  );

  // refresh
  spe_top_scheduler u_scheduler (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sched_enable     (sched_enable),
    .user_enable      (user_enable),
    .has_data         (has_data),
    .steer_table      (steer_table),
    .pair_table       (pair_table),
    .void_mask        (void_mask),
    .clear_gathering  (clear_gathering),
    .clear_pending    (clear_pending),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_user         (job_user),
    .cov_taken        (cov_valid && cov_ready),
    .evo_valid        (evo_valid),
    .evo_ready        (evo_ready),
    .evo_data         (evo_data),
    .evo_last         (evo_last),
    .cov_req_valid    (cov_req_valid),
    .cov_req_ready    (cov_req_ready),
    .cov_req_slot     (cov_req_slot),
    .job_lane         (job_lane),
    .advance          (writeback_advance),
    .wb_valid         (wb_valid),
    .wb_lane          (wb_lane),
    .wb_slot          (wb_slot),
    .wb_word          (wb_word),
    .wb_last          (wb_last),
    .wb_data          (wb_data),
    .burst_done       (writeback_taken && evw_bus[128]),
    .burst_active_lane(burst_active_lane),
    .job_running      (job_running),
    .job_finished     (job_finished),
    .job_voided       (job_voided),
    .decomp_cycles    (decomp_cycles)
  );

  spe_top_readout u_readout (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .job_lane (job_lane),
    .rsp_valid(cov_rsp_valid),
    .rsp_ready(cov_rsp_ready),
    .rsp_data (cov_rsp_data),
    .rsp_last (cov_rsp_last),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .cov_data (cov_data),
    .cov_last (cov_last)
  );

  spe_top_broadcast #(
    .WIDTH(137)
  ) u_writeback_bus (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .advance   (writeback_advance),
    .in_valid  (wb_valid),
    .in_lane   (wb_lane),
    .in_data   ({wb_word, wb_slot, wb_last, wb_data}),
    .lane_valid(evw_valid),
    .lane_data (evw_bus),
    .lane_ready(evw_ready),
    .taken     (writeback_taken),
    .busy      ()
  );

  // lane configuration
  for (genvar lane = 0; lane < 4; lane++) begin : g_config
    spe_top_lane_config u_config (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .clear_full   (clear_full[8 * lane +: 8]),
      .clear_intf   (clear_intf[8 * lane +: 8]),
      .clear_go     (clear_go),
      .burst_active (burst_active_lane[lane]),
      .clear_pending(clear_pending[lane]),
      .forward_valid(forward_valid[lane]),
      .forward_write(forward_write),
      .forward_addr (forward_addr),
      .forward_wdata(forward_wdata),
      .forward_done (forward_done[lane]),
      .cfg_valid    (cfg_valid[lane]),
      .cfg_ready    (cfg_ready[lane]),
      .cfg_write    (cfg_write[lane]),
      .cfg_addr     (cfg_addr[8 * lane +: 8]),
      .cfg_wdata    (cfg_wdata[32 * lane +: 32]),
      .cfg_rvalid   (cfg_rvalid[lane])
    );
  end

  // partitions
  spe_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .vin_valid    (vin_valid[0]),
    .vin_ready    (vin_ready[0]),
    .vin_data     (vin_bus[127:0]),
    .vin_slot     (vin_bus[131:129]),
    .vin_user     (vin_bus[136:132]),
    .vin_last     (vin_bus[128]),
    .vout_valid   (vout_valid[0]),
    .vout_ready   (vout_ready[0]),
    .vout_data    (vout_data[127:0]),
    .vout_user    (vout_user[4:0]),
    .vout_last    (vout_last[0]),
    .cov_req_valid(cov_req_valid[0]),
    .cov_req_ready(cov_req_ready[0]),
    .cov_req_slot (cov_req_slot),
    .cov_rsp_valid(cov_rsp_valid[0]),
    .cov_rsp_ready(cov_rsp_ready[0]),
    .cov_rsp_data (cov_rsp_data[127:0]),
    .cov_rsp_last (cov_rsp_last[0]),
    .evw_valid    (evw_valid[0]),
    .evw_ready    (evw_ready[0]),
    .evw_data     (evw_bus[127:0]),
    .evw_slot     (evw_bus[131:129]),
    .evw_word     (evw_bus[136:132]),
    .evw_last     (evw_bus[128]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_ready    (cfg_ready[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[7:0]),
    .cfg_wdata    (cfg_wdata[31:0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[31:0])
  );

  spe_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .vin_valid    (vin_valid[1]),
    .vin_ready    (vin_ready[1]),
    .vin_data     (vin_bus[127:0]),
    .vin_slot     (vin_bus[131:129]),
    .vin_user     (vin_bus[136:132]),
    .vin_last     (vin_bus[128]),
    .vout_valid   (vout_valid[1]),
    .vout_ready   (vout_ready[1]),
    .vout_data    (vout_data[255:128]),
    .vout_user    (vout_user[9:5]),
    .vout_last    (vout_last[1]),
    .cov_req_valid(cov_req_valid[1]),
    .cov_req_ready(cov_req_ready[1]),
    .cov_req_slot (cov_req_slot),
    .cov_rsp_valid(cov_rsp_valid[1]),
    .cov_rsp_ready(cov_rsp_ready[1]),
    .cov_rsp_data (cov_rsp_data[255:128]),
    .cov_rsp_last (cov_rsp_last[1]),
    .evw_valid    (evw_valid[1]),
    .evw_ready    (evw_ready[1]),
    .evw_data     (evw_bus[127:0]),
    .evw_slot     (evw_bus[131:129]),
    .evw_word     (evw_bus[136:132]),
    .evw_last     (evw_bus[128]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_ready    (cfg_ready[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[15:8]),
    .cfg_wdata    (cfg_wdata[63:32]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[63:32])
  );

  spe_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .vin_valid    (vin_valid[2]),
    .vin_ready    (vin_ready[2]),
    .vin_data     (vin_bus[127:0]),
    .vin_slot     (vin_bus[131:129]),
    .vin_user     (vin_bus[136:132]),
    .vin_last     (vin_bus[128]),
    .vout_valid   (vout_valid[2]),
    .vout_ready   (vout_ready[2]),
    .vout_data    (vout_data[383:256]),
    .vout_user    (vout_user[14:10]),
    .vout_last    (vout_last[2]),
    .cov_req_valid(cov_req_valid[2]),
    .cov_req_ready(cov_req_ready[2]),
    .cov_req_slot (cov_req_slot),
    .cov_rsp_valid(cov_rsp_valid[2]),
    .cov_rsp_ready(cov_rsp_ready[2]),
    .cov_rsp_data (cov_rsp_data[383:256]),
    .cov_rsp_last (cov_rsp_last[2]),
    .evw_valid    (evw_valid[2]),
    .evw_ready    (evw_ready[2]),
    .evw_data     (evw_bus[127:0]),
    .evw_slot     (evw_bus[131:129]),
    .evw_word     (evw_bus[136:132]),
    .evw_last     (evw_bus[128]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_ready    (cfg_ready[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[23:16]),
    .cfg_wdata    (cfg_wdata[95:64]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[95:64])
  );

  spe_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .vin_valid    (vin_valid[3]),
    .vin_ready    (vin_ready[3]),
    .vin_data     (vin_bus[127:0]),
    .vin_slot     (vin_bus[131:129]),
    .vin_user     (vin_bus[136:132]),
    .vin_last     (vin_bus[128]),
    .vout_valid   (vout_valid[3]),
    .vout_ready   (vout_ready[3]),
    .vout_data    (vout_data[511:384]),
    .vout_user    (vout_user[19:15]),
    .vout_last    (vout_last[3]),
    .cov_req_valid(cov_req_valid[3]),
    .cov_req_ready(cov_req_ready[3]),
    .cov_req_slot (cov_req_slot),
    .cov_rsp_valid(cov_rsp_valid[3]),
    .cov_rsp_ready(cov_rsp_ready[3]),
    .cov_rsp_data (cov_rsp_data[511:384]),
    .cov_rsp_last (cov_rsp_last[3]),
    .evw_valid    (evw_valid[3]),
    .evw_ready    (evw_ready[3]),
    .evw_data     (evw_bus[127:0]),
    .evw_slot     (evw_bus[131:129]),
    .evw_word     (evw_bus[136:132]),
    .evw_last     (evw_bus[128]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_ready    (cfg_ready[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[31:24]),
    .cfg_wdata    (cfg_wdata[127:96]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[127:96])
  );

  spe_eigen u_eigen (
    .clk       (clk),
    .rst_n     (eigen_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_user  (job_user),
    .cov_valid (cov_valid),
    .cov_ready (cov_ready),
    .cov_data  (cov_data),
    .cov_last  (cov_last),
    .evo_valid (evo_valid),
    .evo_ready (evo_ready),
    .evo_data  (evo_data),
    .evo_user  (evo_user),
    .evo_last  (evo_last)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[23:20] = 4'b0000;

endmodule
