// Logs and settings of the top bench and its partition stand-ins
package top_bench_pkg;

  typedef struct {
    int              lane;
    int              slot;
    int              user;
    logic [127:0]    beat [4];
    longint          cycle;
  } vector_entry_t;

  typedef struct {
    int              lane;
    int              slot;
    int              word;
    bit              last;
    logic [127:0]    data;
    longint          cycle;
  } evw_entry_t;

  typedef struct {
    int              lane;
    bit              write;
    int              addr;
    logic [31:0]     data;
    longint          cycle;
  } cfg_entry_t;

  typedef struct {
    int              user;
    int              lane;
    int              slot;
    logic [127:0]    words [16];
    longint          first_cov_cycle;
    longint          last_evo_cycle;
  } job_entry_t;

  // stand-in behaviour
  int     lane_stall_percent = 0;
  int     eigen_stall_percent = 0;
  int     lane_latency = 112;
  int     eigen_delay = 300;

  // logs
  longint        cycle = 0;
  vector_entry_t vin_log [$];
  longint        vout_last_cycle [4][$];
  evw_entry_t    evw_log [$];
  cfg_entry_t    cfg_log [$];
  job_entry_t    job_log [$];
  int            cov_requests [4];
  int            standin_errors = 0;

  function automatic logic [127:0] covariance_word(int lane, int slot, int word);
    return {8'(lane), 8'(slot), 8'(word), 104'h5A5A_1234_5678_9ABC_DEF0_1357_9B};
  endfunction

  function automatic logic [127:0] eigen_word(logic [127:0] cov_word, int user, int index);
    return cov_word ^ {96'd0, 8'(index), 8'(user), 16'h0E16};
  endfunction

  function automatic void flush_logs();
    vin_log.delete();
    for (int lane = 0; lane < 4; lane++) begin
      vout_last_cycle[lane].delete();
    end
    evw_log.delete();
    cfg_log.delete();
    job_log.delete();
  endfunction

endpackage
