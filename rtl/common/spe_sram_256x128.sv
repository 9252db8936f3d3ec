// Single-port 256x128 SRAM with registered request and read data
module spe_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic         read_pending_q;
  logic [127:0] macro_data;

  // Request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      enable_q <= request;
      read_pending_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    address_q <= address;
  end

  // Write data goes to the macro without a register of its own. Every user
  // drives it from a register that holds it through the cycle after the
  // request, when the macro writes.
  fakeram_256x128 u_macro (
    .rd_out (macro_data),
    .addr_in(address_q),
    .we_in  (write_q),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable_q)
  );

  // The macro output changes on every access, writes included, so the read
  // data is captured only after a read and held until the next one.
  logic read_clk;

  spe_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_pending_q),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
