// Two-entry buffer at the end of a bus
//
// The buffer takes a push in any cycle in which space was high. Space is a
// flop that is set when at most one entry is held after the edge, so the
// registers in front of the buffer can advance on it without seeing the
// consumer's ready.
module spe_top_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             space
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_enable;
  logic             spare_enable;
  logic [WIDTH-1:0] head_next;

  assign out_valid = head_valid;
  assign head_load = !head_valid || out_ready;

  assign head_valid_next = head_load ? (spare_valid || push) : 1'b1;
  assign spare_valid_next = head_load ? (spare_valid && push) : (spare_valid || push);

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      space <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      space <= !(head_valid_next && spare_valid_next);
    end
  end

  // data
  // These two registers take plain enables on the free clock. A clock gate here would take
  // the consumer's ready into its enable, and a gate's clock comes early, which left too
  // little of the port budget for it.
  assign head_enable = head_load && (spare_valid || push);
  assign spare_enable = push && (spare_valid || !head_load);
  assign head_next = spare_valid ? spare_data : push_data;

  always_ff @(posedge clk) begin
    if (spare_enable) begin
      spare_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_enable) begin
      out_data <= head_next;
    end
  end

endmodule
