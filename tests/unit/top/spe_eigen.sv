// Behavioural stand-in of the eigen partition for the top's unit bench
module spe_eigen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [4:0]   job_user,
  input  logic         cov_valid,
  output logic         cov_ready,
  input  logic [127:0] cov_data,
  input  logic         cov_last,
  output logic         evo_valid,
  input  logic         evo_ready,
  output logic [127:0] evo_data,
  output logic [4:0]   evo_user,
  output logic         evo_last
);

  import top_bench_pkg::*;

  typedef enum int {
    IDLE,
    LOAD,
    WORK,
    UNLOAD
  } state_t;

  state_t       state;
  logic         reset;
  int           count;
  int           wait_cycles;
  job_entry_t   job;
  logic [127:0] received [64];

  assign scan_out = 4'b0000;

  function automatic bit stall();
    return ($urandom_range(99) < eigen_stall_percent);
  endfunction

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      job_ready <= 1'b0;
      cov_ready <= 1'b0;
      evo_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          job_ready <= !(job_valid && job_ready);
          if (job_valid && job_ready) begin
            job.user = job_user;
            state <= LOAD;
            count <= 0;
            cov_ready <= !stall();
          end
        end
        LOAD: begin
          cov_ready <= !stall();
          if (cov_valid && cov_ready) begin
            if (count == 0) begin
              job.first_cov_cycle = cycle;
              job.lane = cov_data[127:120];
              job.slot = cov_data[119:112];
            end
            if (cov_last != (count == 63)) begin
              $display("STANDIN eigen: cov_last on word %0d", count);
              standin_errors++;
            end
            received[count] = cov_data;
            count <= count + 1;
            if (count == 63) begin
              cov_ready <= 1'b0;
              wait_cycles <= eigen_delay;
              state <= WORK;
            end
          end
        end
        WORK: begin
          if (wait_cycles == 0) begin
            for (int index = 0; index < 16; index++) begin
              job.words[index] = eigen_word(received[4 * index], job.user, index);
            end
            count <= 0;
            state <= UNLOAD;
          end else begin
            wait_cycles <= wait_cycles - 1;
          end
        end
        default: begin
          if (evo_valid && evo_ready) begin
            evo_valid <= 1'b0;
            if (evo_last) begin
              job.last_evo_cycle = cycle;
              job_log.push_back(job);
              state <= IDLE;
            end
          end else if (!evo_valid && !stall()) begin
            evo_valid <= 1'b1;
            evo_data <= job.words[count];
            evo_user <= 5'(job.user);
            evo_last <= (count == 15);
            count <= count + 1;
          end
        end
      endcase
    end
  end

endmodule
