// Covariance readout of one slot, 64 words in order, through a three-entry queue
module spe_lane_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cov_req_valid,
  output logic         cov_req_ready,
  input  logic [2:0]   cov_req_slot,
  output logic         cov_rsp_valid,
  input  logic         cov_rsp_ready,
  output logic [127:0] cov_rsp_data,
  output logic         cov_rsp_last,
  input  logic         update_busy,
  input  logic         update_sram,
  input  logic         first_pending,
  input  logic [2:0]   first_slot,
  input  logic [127:0] sram_read_data,
  output logic [1:0]   hold,
  output logic [2:0]   slot,
  output logic         sram_request,
  output logic [7:0]   sram_address
);

  logic       active;
  logic [6:0] read_count;
  logic [2:0] owned;
  logic [2:0] in_flight;
  logic       reads_done;
  logic       request_accept;
  logic       response_accept;
  logic       final_accept;
  logic       waiting_first;

  assign request_accept = cov_req_valid & cov_req_ready;
  assign response_accept = cov_rsp_valid & cov_rsp_ready;
  assign final_accept = response_accept & cov_rsp_last;
  assign reads_done = read_count[6];

  // A readout that has not read yet lets its slot's pending first update go
  // ahead, because the slot holds no covariance before that update. Only the
  // first update is waited for, so a stream of vectors cannot starve a readout.
  assign waiting_first = first_pending & (first_slot == slot) & (read_count == 7'd0);

  // A waiting or running readout keeps the next update off its SRAM
  assign hold[0] = active & ~reads_done & ~waiting_first & ~slot[2];
  assign hold[1] = active & ~reads_done & ~waiting_first & slot[2];

  // Four credits cover the words in flight, in the queue and in the port register
  assign sram_request = active & ~reads_done & ~waiting_first & (owned != 3'd4)
                      & ~(update_busy & (update_sram == slot[2]));
  assign sram_address = {slot[1:0], read_count[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cov_req_ready <= 1'b0;
      read_count <= 7'd0;
      owned <= 3'd0;
      in_flight <= 3'd0;
    end else begin
      if (request_accept) begin
        active <= 1'b1;
      end else if (final_accept) begin
        active <= 1'b0;
      end
      cov_req_ready <= ~(active | request_accept) | final_accept;
      if (final_accept) begin
        read_count <= 7'd0;
      end else if (sram_request) begin
        read_count <= read_count + 7'd1;
      end
      owned <= owned + 3'(sram_request) - 3'(response_accept);
      in_flight <= {in_flight[1:0], sram_request};
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      slot <= cov_req_slot;
    end
  end

  // Response queue
  logic [2:0][127:0] queue;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   queue_count;
  logic         queue_write;
  logic         queue_read;
  logic [5:0]   sent_count;

  assign queue_write = in_flight[2];
  assign queue_read = (queue_count != 2'd0) & (~cov_rsp_valid | cov_rsp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
      cov_rsp_valid <= 1'b0;
      sent_count <= 6'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        sent_count <= sent_count + 6'd1;
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      cov_rsp_valid <= queue_read | (cov_rsp_valid & ~cov_rsp_ready);
    end
  end

  logic [2:0] entry_clk;
  logic       port_clk;

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_write & (write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      queue[entry] <= sram_read_data;
    end
  end

  spe_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (queue_read),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    cov_rsp_data <= queue[read_pointer];
  end

  // The last flag is a control output, so it is reset like the valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_rsp_last <= 1'b0;
    end else if (queue_read) begin
      cov_rsp_last <= sent_count == 6'd63;
    end
  end

endmodule
