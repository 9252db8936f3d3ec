// Configuration port, lane registers and the state bits of each slot
module spe_lane_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        update_start,
  input  logic [2:0]  update_slot,
  input  logic        scale_write,
  input  logic [2:0]  scale_slot,
  input  logic [4:0]  scale_value,
  input  logic [7:0]  own_set,
  input  logic [7:0]  interferer_set,
  input  logic        writeback_empty,
  input  logic        vector_done,
  output logic [3:0]  forget,
  output logic [7:0]  covariance_valid,
  output logic [7:0]  own_valid,
  output logic [7:0]  interferer_valid,
  output logic [39:0] slot_scale
);

  localparam logic [7:0] ADDRESS_LANE_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_FORGET = 8'h01;
  localparam logic [7:0] ADDRESS_SLOT_CLEAR = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_VECTOR_COUNT = 8'h04;
  localparam logic [31:0] LANE_INFO = 32'h0000_0801;

  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        command_clear;
  logic        command_done;
  logic        accept;
  logic        vector_counted;
  logic        count_low_full;
  logic [31:0] vector_count;

  assign accept = cfg_valid & cfg_ready;
  assign command_clear = command_write & (command_address == ADDRESS_SLOT_CLEAR);

  // A clear waits until the write-back word that the lane holds is written. A
  // word offered after the clear can only be taken in the cycle in which the
  // clear is applied, so it always lands after the clear.
  assign command_done = command_valid & (~command_clear | writeback_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      command_valid <= accept | (command_valid & ~command_done);
      cfg_ready <= ~(accept | (command_valid & ~command_done));
      cfg_rvalid <= command_valid & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_ready) begin
      command_write <= cfg_write;
      command_address <= cfg_addr;
      command_data <= cfg_wdata;
    end
  end

  // Register writes
  logic       write_done;
  logic [7:0] clear_all;
  logic [7:0] clear_interferer;

  assign write_done = command_done & command_write;
  assign clear_all = (write_done & command_clear) ? command_data[7:0] : 8'd0;
  assign clear_interferer = (write_done & command_clear) ? command_data[15:8] : 8'd0;

  // The count takes vector_done a cycle late, because vout_ready comes
  // straight from a port. Its upper half steps in the same cycle as the lower
  // one wraps, from a flag that tells that the lower half is all ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      forget <= 4'd6;
      vector_counted <= 1'b0;
      count_low_full <= 1'b0;
      vector_count <= 32'd0;
    end else begin
      if (write_done & (command_address == ADDRESS_FORGET)) begin
        forget <= command_data[3:0];
      end
      vector_counted <= vector_done;
      if (vector_counted) begin
        vector_count[15:0] <= vector_count[15:0] + 16'd1;
        count_low_full <= vector_count[15:0] == 16'hFFFE;
        if (count_low_full) begin
          vector_count[31:16] <= vector_count[31:16] + 16'd1;
        end
      end
    end
  end

  // Slot state. A clear wins over a set in the same cycle.
  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic update_here;

    assign update_here = update_start & (update_slot == 3'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        covariance_valid[index] <= 1'b0;
        own_valid[index] <= 1'b0;
        interferer_valid[index] <= 1'b0;
        slot_scale[5 * index +: 5] <= 5'd0;
      end else begin
        covariance_valid[index] <= (covariance_valid[index] | update_here) & ~clear_all[index];
        own_valid[index] <= (own_valid[index] | own_set[index]) & ~clear_all[index];
        interferer_valid[index] <= (interferer_valid[index] | interferer_set[index])
                                   & ~clear_all[index] & ~clear_interferer[index];
        // The scale is taken only while the bit set at the update's start still stands
        if (clear_all[index]) begin
          slot_scale[5 * index +: 5] <= 5'd0;
        end else if (scale_write & (scale_slot == 3'(index)) & covariance_valid[index]) begin
          slot_scale[5 * index +: 5] <= scale_value;
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (command_address)
      ADDRESS_LANE_INFO: read_value = LANE_INFO;
      ADDRESS_FORGET: read_value = {28'd0, forget};
      ADDRESS_SLOT_STATUS: read_value = {8'd0, interferer_valid, own_valid, covariance_valid};
      ADDRESS_VECTOR_COUNT: read_value = vector_count;
      default: begin
        if (command_address[7:3] == 5'b00001) begin
          read_value = {27'd0, slot_scale[5 * command_address[2:0] +: 5]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
