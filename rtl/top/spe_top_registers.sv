// Core side of the bridge, register file and clear generation
//
// The core side takes one bridged access at a time and copies it into its own
// registers. A write to USER_ENABLE, STEER or PAIR first holds ingress commits
// and waits for the vectors already committed to reach their lanes, then
// updates the tables, walks all users for the clears that depend on the
// pairing table, and lets each lane send its gathered SLOT_CLEAR word. The
// acknowledge follows the last clear.
module spe_top_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         request,
  input  logic [12:2]  bridge_addr,
  input  logic         bridge_write,
  input  logic [31:0]  bridge_wdata,
  output logic         ack,
  output logic [31:0]  read_data,
  output logic         sched_enable,
  output logic [31:0]  user_enable,
  output logic [31:0]  has_data,
  output logic [159:0] steer_table,
  output logic [159:0] pair_table,
  input  logic         frame_error,
  input  logic         disabled_drop,
  input  logic         delivered,
  input  logic [4:0]   delivered_user,
  input  logic         job_finished,
  input  logic         job_voided,
  input  logic [16:0]  decomp_cycles,
  input  logic         job_running,
  input  logic         eigen_busy,
  output logic         commit_hold,
  input  logic         commit_stopped,
  input  logic         ingress_idle,
  output logic [31:0]  void_mask,
  output logic         clear_gathering,
  output logic [3:0]   forward_valid,
  output logic         forward_write,
  output logic [7:0]   forward_addr,
  output logic [31:0]  forward_wdata,
  input  logic [3:0]   forward_done,
  input  logic [127:0] lane_rdata,
  output logic [31:0]  clear_full,
  output logic [31:0]  clear_intf,
  output logic         clear_go,
  input  logic [3:0]   clear_pending
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4501;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    DRAIN,
    WRITE,
    WALK,
    CLEAR,
    LANE,
    ACK
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         abandoned;
  logic [10:0]  access_word;
  logic         access_write;
  logic [31:0]  access_wdata;

  logic [4:0]   steer [32];
  logic [4:0]   pair [32];
  logic [31:0]  frame_errors;
  logic [31:0]  disabled_drops;
  logic [31:0]  decomp_count;
  logic [31:0]  void_count;
  logic         delivered_pending;
  logic [4:0]   delivered_slot_user;

  logic [31:0]  walk_full;
  logic [31:0]  walk_target;
  logic [5:0]   walk_count;
  logic         look_valid;
  logic [4:0]   look_pair;
  logic [4:0]   look_steer;
  logic         look_full;

  logic         is_lane;
  logic [1:0]   lane_index;
  logic         is_steer;
  logic         is_pair;
  logic         is_enable;
  logic         table_write;
  logic [4:0]   table_user;
  logic [4:0]   port_index;
  logic [4:0]   steer_at_port;
  logic [4:0]   pair_at_port;
  logic [31:0]  register_value;
  logic [31:0]  falling;
  logic [31:0]  walk_target_next;
  state_t       state_done;
  logic         access_clk;
  logic         read_enable;
  logic         read_clk;
  logic         frame_clk;
  logic         drops_clk;
  logic         count_clk;
  logic         void_clk;

  // decode
  assign is_lane = (access_word[10:8] != 3'd0) && (access_word[10:8] <= 3'd4);
  assign lane_index = 2'(access_word[10:8] - 3'd1);
  assign is_steer = (access_word[10:5] == 6'b000010);
  assign is_pair = (access_word[10:5] == 6'b000100);
  assign is_enable = (access_word == 11'h003);
  assign table_write = access_write && (is_enable || is_steer || is_pair);
  assign table_user = access_word[4:0];
  assign falling = user_enable & ~access_wdata;

  // table port for register reads, writes and the walk
  assign port_index = (state == WALK) ? walk_count[4:0] : table_user;
  assign steer_at_port = steer[port_index];
  assign pair_at_port = pair[port_index];

  always_comb begin
    register_value = 32'd0;
    if (is_steer) begin
      register_value = {27'd0, steer_at_port};
    end else if (is_pair) begin
      register_value = {27'd0, pair_at_port};
    end else begin
      case (access_word)
        11'h000: register_value = ID_VALUE;
        11'h001: register_value = {31'd0, sched_enable};
        11'h002: register_value = {30'd0, eigen_busy, job_running};
        11'h003: register_value = user_enable;
        11'h004: register_value = frame_errors;
        11'h005: register_value = disabled_drops;
        11'h006: register_value = decomp_count;
        11'h007: register_value = {15'd0, decomp_cycles};
        11'h008: register_value = void_count;
        default: register_value = 32'd0;
      endcase
    end
  end

  // access sequence
  assign state_done = (request && !abandoned) ? ACK : IDLE;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (is_lane) begin
          state_next = LANE;
        end else if (table_write) begin
          state_next = DRAIN;
        end else begin
          state_next = state_done;
        end
      end
      DRAIN: begin
        if (commit_stopped && ingress_idle && !delivered_pending) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = (walk_target_next != 32'd0) ? WALK : CLEAR;
      end
      WALK: begin
        if (walk_count[5]) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_pending == 4'd0) begin
          state_next = state_done;
        end
      end
      LANE: begin
        if (forward_done[lane_index]) begin
          state_next = state_done;
        end
      end
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The request may fall before the access is done when the AHB side is reset.
  // The access still completes, but no acknowledge is given, so that a request
  // raised after that reset is never answered with this access's result.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      abandoned <= 1'b0;
      ack <= 1'b0;
      commit_hold <= 1'b0;
      clear_gathering <= 1'b0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        abandoned <= 1'b0;
      end else if ((state != ACK) && !request) begin
        abandoned <= 1'b1;
      end
      ack <= (state_next == ACK);
      commit_hold <= (state_next == DRAIN) || (state_next == WRITE) || (state_next == WALK) || (state_next == CLEAR);
      clear_gathering <= (state_next == WRITE) || (state_next == WALK);
    end
  end

  // The bridge registers have been stable for at least two cycles when the
  // synchronized request is seen, so they are copied here without a second
  // synchronizer.
  spe_clock_gate u_access_gate (
    .clk        (clk),
    .enable     ((state == IDLE) && request),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= bridge_addr;
    access_write <= bridge_write;
    access_wdata <= bridge_wdata;
  end

  assign read_enable = !access_write && ((state == DECODE) || ((state == LANE) && forward_done[lane_index]));

  spe_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= (state == DECODE) ? register_value : lane_rdata[32 * lane_index +: 32];
  end

  // lane window
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      forward_valid[lane] = (state == DECODE) && is_lane && (lane_index == lane[1:0]);
    end
  end

  assign forward_write = access_write;
  assign forward_addr = access_word[7:0];
  assign forward_wdata = access_wdata;

  // registers and tables
  always_comb begin
    walk_target_next = 32'd0;
    if (is_enable) begin
      walk_target_next = falling;
    end else if (is_steer) begin
      walk_target_next = 32'd1 << table_user;
    end
  end

  // Each table entry has its own gate, opened by its write and by the reset.
  for (genvar user = 0; user < 32; user++) begin : g_table
    logic       steer_clk;
    logic       pair_clk;
    logic [4:0] steer_entry;
    logic [4:0] pair_entry;

    spe_clock_gate u_steer_gate (
      .clk        (clk),
      .enable     (reset || ((state == WRITE) && is_steer && (table_user == user))),
      .test_enable(scan_en),
      .gated_clk  (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      steer_entry <= reset ? 5'(user) : access_wdata[4:0];
    end

    spe_clock_gate u_pair_gate (
      .clk        (clk),
      .enable     (reset || ((state == WRITE) && is_pair && (table_user == user))),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_entry <= reset ? 5'(user) : access_wdata[4:0];
    end

    assign steer[user] = steer_entry;
    assign pair[user] = pair_entry;
    assign steer_table[5 * user +: 5] = steer_entry;
    assign pair_table[5 * user +: 5] = pair_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_enable <= 1'b0;
      user_enable <= 32'd0;
      has_data <= 32'd0;
      void_mask <= 32'd0;
    end else begin
      void_mask <= 32'd0;
      if (delivered_pending) begin
        has_data[delivered_slot_user] <= 1'b1;
      end
      if ((state == DECODE) && access_write && (access_word == 11'h001)) begin
        sched_enable <= access_wdata[0];
      end
      if ((state == WRITE) && is_enable) begin
        user_enable <= access_wdata;
        has_data <= has_data & ~falling;
        void_mask <= falling;
      end
      if ((state == WRITE) && is_steer) begin
        has_data[table_user] <= 1'b0;
        void_mask <= 32'd1 << table_user;
      end
    end
  end

  // has-data return from the ingress bus
  always_ff @(posedge clk) begin
    if (reset) begin
      delivered_pending <= 1'b0;
    end else begin
      delivered_pending <= delivered;
    end
  end

  always_ff @(posedge clk) begin
    if (delivered) begin
      delivered_slot_user <= delivered_user;
    end
  end

  // counters
  spe_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (reset || frame_error),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_errors <= reset ? 32'd0 : frame_errors + 32'd1;
  end

  spe_clock_gate u_drops_gate (
    .clk        (clk),
    .enable     (reset || disabled_drop),
    .test_enable(scan_en),
    .gated_clk  (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    disabled_drops <= reset ? 32'd0 : disabled_drops + 32'd1;
  end

  spe_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (reset || job_finished),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    decomp_count <= reset ? 32'd0 : decomp_count + 32'd1;
  end

  spe_clock_gate u_void_gate (
    .clk        (clk),
    .enable     (reset || job_voided),
    .test_enable(scan_en),
    .gated_clk  (void_clk)
  );

  always_ff @(posedge void_clk) begin
    void_count <= reset ? 32'd0 : void_count + 32'd1;
  end

  // clear walk
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_count <= 6'd0;
      look_valid <= 1'b0;
    end else begin
      look_valid <= (state == WALK) && !walk_count[5];
      if (state == WALK) begin
        walk_count <= walk_count + 6'd1;
      end else begin
        walk_count <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      walk_target <= walk_target_next;
      walk_full <= is_enable ? falling : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK) begin
      look_pair <= pair_at_port;
      look_steer <= steer_at_port;
      look_full <= walk_full[walk_count[4:0]];
    end
  end

  // clear bits, gathered per lane by the configuration arbiters
  always_comb begin
    clear_full = 32'd0;
    clear_intf = 32'd0;
    if ((state == WRITE) && is_steer) begin
      clear_full = (32'd1 << steer_at_port) | (32'd1 << access_wdata[4:0]);
    end
    if ((state == WRITE) && is_pair) begin
      clear_intf = 32'd1 << steer_at_port;
    end
    if (look_valid && look_full) begin
      clear_full = clear_full | (32'd1 << look_steer);
    end
    if (look_valid && walk_target[look_pair]) begin
      clear_intf = clear_intf | (32'd1 << look_steer);
    end
  end

  assign clear_go = (state == CLEAR);

endmodule
