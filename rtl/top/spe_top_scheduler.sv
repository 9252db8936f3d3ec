// Refresh scheduler and eigenvector write-back
//
// The scheduler looks at one user a cycle, round-robin from the user served
// last, and runs a job for the first that is enabled and has data: the job
// goes to the eigen partition, the user's lane reads the covariance out, and
// the 16 returned words stream to the user's slot while words 0 to 7 are kept
// in a shift register. It then walks every user v and sends those 8 words as an
// interferer burst to each enabled v that is paired with the job's user.
module spe_top_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sched_enable,
  input  logic [31:0]  user_enable,
  input  logic [31:0]  has_data,
  input  logic [159:0] steer_table,
  input  logic [159:0] pair_table,
  input  logic [31:0]  void_mask,
  input  logic         clear_gathering,
  input  logic [3:0]   clear_pending,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [4:0]   job_user,
  input  logic         cov_taken,
  input  logic         evo_valid,
  output logic         evo_ready,
  input  logic [127:0] evo_data,
  input  logic         evo_last,
  output logic [3:0]   cov_req_valid,
  input  logic [3:0]   cov_req_ready,
  output logic [2:0]   cov_req_slot,
  output logic [1:0]   job_lane,
  input  logic         advance,
  output logic         wb_valid,
  output logic [1:0]   wb_lane,
  output logic [2:0]   wb_slot,
  output logic [4:0]   wb_word,
  output logic         wb_last,
  output logic [127:0] wb_data,
  input  logic         burst_done,
  output logic [3:0]   burst_active_lane,
  output logic         job_running,
  output logic         job_finished,
  output logic         job_voided,
  output logic [16:0]  decomp_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    JOB,
    REQUEST,
    OWN,
    LOOK,
    CHECK,
    BURST,
    DONE
  } state_t;

  state_t       state;
  logic [4:0]   scan_user;
  logic [2:0]   job_slot;
  logic         job_void;
  logic [3:0]   word_count;
  logic [4:0]   walk_user;
  logic [4:0]   look_pair;
  logic [4:0]   look_steer;
  logic         look_enable;
  logic [1:0]   target_lane;
  logic [2:0]   target_slot;
  logic         burst_active;
  logic [1:0]   burst_lane;
  logic [127:0] buffer [8];
  logic         armed;
  logic         counting;
  logic [16:0]  cycle_count;

  logic         scan_hit;
  logic         pair_match;
  logic [4:0]   job_steer;
  logic         dropping;
  logic         own_start_ok;
  logic         burst_start_ok;
  logic         evo_take;
  logic         own_send;
  logic         burst_send;
  logic         shift;
  logic [127:0] shift_in;
  logic         buffer_clk;

  assign scan_hit = user_enable[scan_user] && has_data[scan_user];
  assign job_steer = steer_table[5 * job_user +: 5];
  assign pair_match = look_enable && (look_pair == job_user) && (walk_user != job_user);

  // burst starts
  // A burst starts only when no other burst is in flight and no clear for its
  // lane is being gathered or waiting, so clears and bursts never overlap. An
  // interferer burst that meets such a clear before its first word is looked
  // up again, because the table write behind the clear may have voided the
  // job or changed the pairing, enable or steering that the lookup read.
  assign own_start_ok = !clear_gathering && !clear_pending[job_lane] && !burst_active;
  assign burst_start_ok = !clear_gathering && !clear_pending[target_lane] && !burst_active;

  assign dropping = job_void && (word_count == 4'd0);
  assign evo_ready = (state == OWN) && (dropping || (advance && ((word_count != 4'd0) || own_start_ok)));
  assign evo_take = evo_valid && evo_ready;
  assign own_send = evo_take && !dropping;
  assign burst_send = (state == BURST) && advance && ((word_count != 4'd0) || burst_start_ok);

  // write-back bus source
  assign wb_valid = own_send || burst_send;
  assign wb_lane = (state == OWN) ? job_lane : target_lane;
  assign wb_slot = (state == OWN) ? job_slot : target_slot;
  assign wb_word = (state == OWN) ? {1'b0, word_count} : {2'b10, word_count[2:0]};
  assign wb_last = (state == OWN) ? (word_count == 4'd15) : (word_count == 4'd7);
  assign wb_data = (state == OWN) ? evo_data : buffer[0];

  // eigen partition and lane requests
  assign job_valid = (state == JOB);
  assign cov_req_slot = job_slot;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cov_req_valid[lane] = (state == REQUEST) && (job_lane == lane[1:0]);
      burst_active_lane[lane] = burst_active && (burst_lane == lane[1:0]);
    end
  end

  assign job_running = (state != IDLE);

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      scan_user <= 5'd0;
      job_user <= 5'd0;
      job_void <= 1'b0;
      word_count <= 4'd0;
      walk_user <= 5'd0;
      job_finished <= 1'b0;
      job_voided <= 1'b0;
    end else begin
      job_finished <= 1'b0;
      job_voided <= 1'b0;
      if ((state != IDLE) && void_mask[job_user]) begin
        job_void <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (sched_enable && scan_hit) begin
            job_user <= scan_user;
            job_void <= 1'b0;
            state <= JOB;
          end else if (sched_enable) begin
            scan_user <= scan_user + 5'd1;
          end
        end
        JOB: begin
          if (job_ready) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (cov_req_ready[job_lane]) begin
            word_count <= 4'd0;
            state <= OWN;
          end
        end
        OWN: begin
          if (own_send) begin
            word_count <= word_count + 4'd1;
          end
          if (evo_take && evo_last) begin
            walk_user <= 5'd0;
            state <= job_void ? DONE : LOOK;
          end
        end
        LOOK: begin
          state <= CHECK;
        end
        CHECK: begin
          if (job_void) begin
            state <= DONE;
          end else if (pair_match) begin
            word_count <= 4'd0;
            state <= BURST;
          end else if (walk_user == 5'd31) begin
            state <= DONE;
          end else begin
            walk_user <= walk_user + 5'd1;
            state <= LOOK;
          end
        end
        BURST: begin
          if (burst_send) begin
            word_count <= word_count + 4'd1;
          end
          if (burst_send && (word_count == 4'd7)) begin
            walk_user <= walk_user + 5'd1;
            state <= (walk_user == 5'd31) ? DONE : LOOK;
          end else if ((word_count == 4'd0) && (clear_gathering || clear_pending[target_lane])) begin
            state <= LOOK;
          end
        end
        default: begin
          job_finished <= !job_void;
          job_voided <= job_void;
          scan_user <= job_user + 5'd1;
          state <= IDLE;
        end
      endcase
    end
  end

  // job target, latched while the job is offered
  // The lane is reset because the readout selects by it before the first job.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_lane <= 2'd0;
    end else if (state == JOB) begin
      job_lane <= job_steer[4:3];
      job_slot <= job_steer[2:0];
    end
  end

  // walk lookup
  always_ff @(posedge clk) begin
    if (state == LOOK) begin
      look_pair <= pair_table[5 * walk_user +: 5];
      look_steer <= steer_table[5 * walk_user +: 5];
      look_enable <= user_enable[walk_user];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      target_lane <= look_steer[4:3];
      target_slot <= look_steer[2:0];
    end
  end

  // burst in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_lane <= 2'd0;
    end else if (wb_valid && (word_count == 4'd0)) begin
      burst_active <= 1'b1;
      burst_lane <= wb_lane;
    end else if (burst_done) begin
      burst_active <= 1'b0;
    end
  end

  // interferer words
  // Words 0 to 7 shift in during the own burst, and every interferer word
  // rotates the register once, so eight words bring it back to word 0.
  assign shift = (own_send && !word_count[3]) || burst_send;
  assign shift_in = (state == OWN) ? evo_data : buffer[0];

  spe_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int index = 0; index < 7; index++) begin
      buffer[index] <= buffer[index+1];
    end
    buffer[7] <= shift_in;
  end

  // decomposition length
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      counting <= 1'b0;
      cycle_count <= 17'd0;
      decomp_cycles <= 17'd0;
    end else begin
      if (job_valid && job_ready) begin
        armed <= 1'b1;
      end
      if (armed && cov_taken) begin
        armed <= 1'b0;
        counting <= 1'b1;
        cycle_count <= 17'd1;
      end else if (counting && (cycle_count != 17'h1FFFF)) begin
        cycle_count <= cycle_count + 17'd1;
      end
      if (counting && evo_take && evo_last) begin
        counting <= 1'b0;
        decomp_cycles <= cycle_count;
      end
    end
  end

endmodule
