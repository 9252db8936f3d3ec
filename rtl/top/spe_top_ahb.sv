// AHB-Lite slave and the hclk side of the register bridge
//
// The address phase is sampled into registers without reset whenever hready
// is high, and the data phase runs from them. A transfer that is not
// answered at once raises the bridge request, waits for the acknowledge from
// the core side and then ends with the core's read data. A bad transfer, or
// any transfer while the core is in reset, ends with the two-cycle ERROR.
module spe_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_reset,
  input  logic        ahb_released,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic [12:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    RESPOND,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_bad;
  logic [12:2] phase_addr;

  logic        phase_start;
  logic        phase_error;
  logic        early_read;
  logic        request_start;
  logic        ready_core;
  logic        resp_core;
  logic        bridge_clk;
  logic        read_clk;
  logic        release_seen;
  logic        early_transfer;

  // address phase
  // These registers have no reset on purpose. A transfer whose address phase
  // falls just after hresetn rises is captured here while ahb_reset still
  // holds the state machine, and its data phase is extended until it ends.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_bad <= (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
      phase_addr <= ahb_haddr[12:2];
    end
  end

  assign phase_start = (state == IDLE) && phase_valid;
  assign phase_error = phase_bad || core_in_reset;

  // No request before the release. ahb_released falls with hresetn, but
  // ahb_reset holds the state machine only from the third edge after, so this
  // keeps a transfer on the bus at the two edges in between from starting.
  assign request_start = ahb_released && !acknowledge && (((state == IDLE) && phase_valid && !phase_error) || ((state == WAIT) && !core_in_reset));

  // A read needs no write data, so its request is raised at the end of its
  // address phase, one cycle ahead of the data phase.
  assign early_read = ahb_hready && ahb_hsel && ahb_htrans[1] && !ahb_hwrite && (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00)
                      && ahb_released && !core_in_reset && !acknowledge && ready_core;

  // data phase
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (early_read) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (phase_valid && phase_error) begin
            state <= ERROR_LAST;
          end else if (request_start) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (phase_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (request_start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (acknowledge) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (early_read) begin
            request <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // bridge registers, held while the request is high
  spe_clock_gate u_bridge_gate (
    .clk        (hclk),
    .enable     (!ahb_reset && (early_read || request_start)),
    .test_enable(scan_en),
    .gated_clk  (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    if (early_read) begin
      bridge_addr <= ahb_haddr[12:2];
      bridge_write <= 1'b0;
    end else begin
      bridge_addr <= phase_addr;
      bridge_write <= phase_write;
    end
    bridge_wdata <= ahb_hwdata;
  end

  spe_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     ((state == REQUEST) && acknowledge),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= core_read_data;
  end

  // transfer taken before the release
  // A transfer whose address phase ends while ahb_released is low is sampled while
  // hreadyout is still forced high. early_transfer holds hreadyout low for its data
  // phase until ahb_released rises. release_seen follows ahb_released one edge late,
  // so the mark takes its timing from the release chain itself: whichever edge each
  // flop on hresetn leaves reset at, every transfer sampled with ahb_released low
  // sets the mark. hresetn clears both flops at once, so hreadyout is high whenever
  // hresetn is low, from any power-up state. They form a two-stage reset
  // synchronizer gated by the release chain and the bus.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      release_seen <= 1'b0;
      early_transfer <= 1'b0;
    end else begin
      release_seen <= ahb_released;
      early_transfer <= !release_seen && ahb_hready && ahb_hsel && ahb_htrans[1];
    end
  end

  // outputs
  // Until the release, hreadyout is high but for a transfer taken early. After it, a
  // captured transfer waits with OKAY until ahb_reset has ended.
  assign ready_core = ((state == IDLE) && !phase_valid) || (state == RESPOND) || (state == ERROR_LAST);
  assign resp_core = (phase_start && phase_error && !ahb_reset) || (state == ERROR_FIRST) || (state == ERROR_LAST);

  assign ahb_hreadyout = ahb_released ? ready_core : !early_transfer;
  assign ahb_hresp = ahb_released && resp_core;

endmodule
