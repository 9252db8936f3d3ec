// Behavioural stand-in of the lane partition for the top's unit bench
module spe_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [127:0] vin_data,
  input  logic [2:0]   vin_slot,
  input  logic [4:0]   vin_user,
  input  logic         vin_last,
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [127:0] vout_data,
  output logic [4:0]   vout_user,
  output logic         vout_last,
  input  logic         cov_req_valid,
  output logic         cov_req_ready,
  input  logic [2:0]   cov_req_slot,
  output logic         cov_rsp_valid,
  input  logic         cov_rsp_ready,
  output logic [127:0] cov_rsp_data,
  output logic         cov_rsp_last,
  input  logic         evw_valid,
  output logic         evw_ready,
  input  logic [127:0] evw_data,
  input  logic [2:0]   evw_slot,
  input  logic [4:0]   evw_word,
  input  logic         evw_last,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  import top_bench_pkg::*;

  int            lane;
  logic          reset;
  int            beat_count;
  vector_entry_t assembling;
  vector_entry_t pending [$];
  longint        due [$];
  int            out_beat;
  bit            readout;
  int            readout_slot;
  int            readout_word;
  bit            in_burst;
  int            burst_slot;
  int            burst_next_word;
  int            forget;
  int            read_delay;
  logic [31:0]   read_value;
  bit            evw_rest;
  logic [7:0]    covariance_valid;
  logic [7:0]    own_valid;
  logic [7:0]    interferer_valid;

  initial begin
    string path;
    path = $sformatf("%m");
    lane = 0;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane") begin
        lane = path[index + 6] - 8'd48;
      end
    end
  end

  assign scan_out = 4'b0000;

  function automatic bit stall();
    return ($urandom_range(99) < lane_stall_percent);
  endfunction

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // vector input and delayed output
  always_ff @(posedge clk) begin
    if (reset) begin
      vin_ready <= 1'b0;
      vout_valid <= 1'b0;
      beat_count <= 0;
      out_beat <= 0;
      pending.delete();
      due.delete();
    end else begin
      vin_ready <= !stall();
      if (vin_valid && vin_ready) begin
        if (beat_count == 0) begin
          assembling.slot = vin_slot;
          assembling.user = vin_user;
          assembling.lane = lane;
        end else if ((vin_slot != 3'(assembling.slot)) || (vin_user != 5'(assembling.user))) begin
          $display("STANDIN lane %0d: slot or user changed inside a vector", lane);
          standin_errors++;
        end
        if (vin_last != (beat_count == 3)) begin
          $display("STANDIN lane %0d: vin_last on beat %0d", lane, beat_count);
          standin_errors++;
        end
        assembling.beat[beat_count] = vin_data;
        if (beat_count == 3) begin
          assembling.cycle = cycle;
          vin_log.push_back(assembling);
          pending.push_back(assembling);
          due.push_back(cycle + lane_latency - 3);
          beat_count <= 0;
        end else begin
          beat_count <= beat_count + 1;
        end
      end
      if (vout_valid && vout_ready) begin
        if (vout_last) begin
          vout_last_cycle[lane].push_back(cycle);
          void'(pending.pop_front());
          void'(due.pop_front());
        end
      end
      if (!vout_valid || vout_ready) begin
        if (pending.size() > 0 && due[0] <= cycle && !(vout_valid && vout_last)) begin
          int index;
          index = (vout_valid && vout_ready) ? out_beat + 1 : out_beat;
          if (vout_valid && vout_ready && vout_last) begin
            index = 0;
          end
          vout_valid <= 1'b1;
          vout_data <= ~pending[0].beat[index];
          vout_user <= 5'(pending[0].user);
          vout_last <= (index == 3);
          out_beat <= index;
        end else begin
          vout_valid <= 1'b0;
          out_beat <= 0;
        end
      end
    end
  end

  // covariance readout
  always_ff @(posedge clk) begin
    if (reset) begin
      readout <= 1'b0;
      cov_req_ready <= 1'b0;
      cov_rsp_valid <= 1'b0;
    end else begin
      cov_req_ready <= !readout && !(cov_req_valid && cov_req_ready);
      if (cov_req_valid && cov_req_ready) begin
        readout <= 1'b1;
        readout_slot <= cov_req_slot;
        readout_word <= 0;
        cov_requests[lane]++;
      end
      if (cov_rsp_valid && cov_rsp_ready) begin
        cov_rsp_valid <= 1'b0;
        if (cov_rsp_last) begin
          readout <= 1'b0;
        end
      end else if (readout && !cov_rsp_valid && !stall()) begin
        cov_rsp_valid <= 1'b1;
        cov_rsp_data <= covariance_word(lane, readout_slot, readout_word);
        cov_rsp_last <= (readout_word == 63);
        readout_word <= readout_word + 1;
      end
    end
  end

  // eigenvector write-back, at most a word every second cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      evw_ready <= 1'b0;
      in_burst <= 1'b0;
      evw_rest <= 1'b0;
    end else begin
      evw_ready <= !evw_rest && !(evw_valid && evw_ready) && !stall();
      evw_rest <= evw_valid && evw_ready;
      if (evw_valid && evw_ready) begin
        evw_entry_t entry;
        entry.lane = lane;
        entry.slot = evw_slot;
        entry.word = evw_word;
        entry.last = evw_last;
        entry.data = evw_data;
        entry.cycle = cycle;
        evw_log.push_back(entry);
        if (in_burst && ((evw_slot != 3'(burst_slot)) || (evw_word != 5'(burst_next_word)))) begin
          $display("STANDIN lane %0d: burst broken at slot %0d word %0d", lane, evw_slot, evw_word);
          standin_errors++;
        end
        if (!in_burst && (evw_word != 5'd0) && (evw_word != 5'd16)) begin
          $display("STANDIN lane %0d: burst starts at word %0d", lane, evw_word);
          standin_errors++;
        end
        if (evw_last != ((evw_word == 5'd15) || (evw_word == 5'd23))) begin
          $display("STANDIN lane %0d: evw_last on word %0d", lane, evw_word);
          standin_errors++;
        end
        in_burst <= !evw_last;
        burst_slot <= evw_slot;
        burst_next_word <= evw_word + 1;
      end
    end
  end

  // slot state, read as SLOT_STATUS; a clear wins over a set in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      covariance_valid <= 8'd0;
      own_valid <= 8'd0;
      interferer_valid <= 8'd0;
    end else begin
      logic [7:0] clear_all;
      logic [7:0] clear_interferer;
      logic [7:0] covariance_set;
      logic [7:0] own_set;
      logic [7:0] interferer_set;
      clear_all = 8'd0;
      clear_interferer = 8'd0;
      if (cfg_valid && cfg_ready && cfg_write && (cfg_addr == 8'h02)) begin
        clear_all = cfg_wdata[7:0];
        clear_interferer = cfg_wdata[15:8];
      end
      covariance_set = (vin_valid && vin_ready && vin_last) ? (8'd1 << vin_slot) : 8'd0;
      own_set = (evw_valid && evw_ready && evw_last && !evw_word[4]) ? (8'd1 << evw_slot) : 8'd0;
      interferer_set = (evw_valid && evw_ready && evw_last && evw_word[4]) ? (8'd1 << evw_slot) : 8'd0;
      covariance_valid <= (covariance_valid | covariance_set) & ~clear_all;
      own_valid <= (own_valid | own_set) & ~clear_all;
      interferer_valid <= (interferer_valid | interferer_set) & ~clear_all & ~clear_interferer;
    end
  end

  // configuration port
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      read_delay <= 0;
      forget <= 6;
    end else begin
      cfg_ready <= (read_delay == 0) && !(cfg_valid && cfg_ready) && !stall();
      cfg_rvalid <= 1'b0;
      if (read_delay > 1) begin
        read_delay <= read_delay - 1;
      end else if (read_delay == 1) begin
        read_delay <= 0;
        cfg_rvalid <= 1'b1;
        cfg_rdata <= read_value;
      end
      if (cfg_valid && cfg_ready) begin
        cfg_entry_t entry;
        entry.lane = lane;
        entry.write = cfg_write;
        entry.addr = cfg_addr;
        entry.data = cfg_wdata;
        entry.cycle = cycle;
        cfg_log.push_back(entry);
        if (cfg_write && (cfg_addr == 8'h02) && in_burst) begin
          $display("STANDIN lane %0d: SLOT_CLEAR inside a write-back burst", lane);
          standin_errors++;
        end
        if (cfg_write && (cfg_addr == 8'h01)) begin
          forget <= cfg_wdata[3:0];
        end
        if (!cfg_write) begin
          read_delay <= 2;
          case (cfg_addr)
            8'h00: read_value <= 32'h0000_0801;
            8'h01: read_value <= 32'(forget);
            8'h02: read_value <= 32'd0;
            8'h03: read_value <= {8'd0, interferer_valid, own_valid, covariance_valid};
            default: read_value <= {16'hC0DE, 4'(lane), 4'd0, cfg_addr};
          endcase
        end
      end
    end
  end

endmodule
