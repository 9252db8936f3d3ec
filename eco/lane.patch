--- a/rtl/lane/spe_lane.sv
+++ b/rtl/lane/spe_lane.sv
@@ -174,6 +174,9 @@
   logic [7:0]  interferer_set;
   logic        writeback_empty;
   logic        vector_done;
+  logic [383:0] gains;
+  logic        projection_in_flight;
+  logic [2:0]  projection_slot;
 
   spe_lane_registers u_registers (
     .clk             (clk),
@@ -194,11 +197,15 @@
     .interferer_set  (interferer_set),
     .writeback_empty (writeback_empty),
     .vector_done     (vector_done),
+    .projection_start(projection_start),
+    .projection_in_flight(projection_in_flight),
+    .projection_slot (projection_slot),
     .forget          (forget),
     .covariance_valid(covariance_valid),
     .own_valid       (own_valid),
     .interferer_valid(interferer_valid),
-    .slot_scale      (slot_scale)
+    .slot_scale      (slot_scale),
+    .gains           (gains)
   );
 
   // Covariance update
@@ -284,8 +291,6 @@
   end
 
   // Projection
-  logic         projection_in_flight;
-  logic [2:0]   projection_slot;
   logic [4:0]   projection_user;
   logic         projection_request;
   logic [7:0]   projection_address;
@@ -307,6 +312,7 @@
     .own_valid       (own_valid),
     .interferer_valid(interferer_valid),
     .writeback_busy  (writeback_busy),
+    .gains           (gains),
     .output_free     (store_empty),
     .sram_read_data  (eigen_read_data),
     .start           (projection_start),
--- a/rtl/lane/spe_lane_project.sv
+++ b/rtl/lane/spe_lane_project.sv
@@ -3,9 +3,10 @@
 // Removes the interferer's two directions from a vector and projects the rest
 // onto the slot's four eigenvectors, in the steps a, y, c and z of the
 // interface specification, on two complex MAC units. Each unit loads one
-// eigenvector word every four steps and uses one element of it a cycle. Unit
-// 1 runs one step behind unit 0, so their SRAM reads fall in steps 0 and 1
-// mod 4 and write-back keeps steps 2 and 3.
+// eigenvector word every four steps and uses one element of it a cycle, with
+// unit 1 one step behind unit 0, so their SRAM reads leave two steps in four
+// to write-back. Each coefficient c is scaled in place by its slot's gain,
+// and z runs two steps later to wait for the last one.
 module spe_lane_project (
   input  logic         clk,
   input  logic         rst,
@@ -17,6 +18,7 @@
   input  logic [7:0]   own_valid,
   input  logic [7:0]   interferer_valid,
   input  logic [7:0]   writeback_busy,
+  input  logic [383:0] gains,
   input  logic         output_free,
   input  logic [127:0] sram_read_data,
   output logic         start,
@@ -41,14 +43,14 @@
   // Sequencer
   assign start = ~busy & vector_pending & ~writeback_busy[vector_slot] & output_free;
 
-  assign step_next = ((start | busy) & (step != 7'd109)) ? step + 7'd1 : 7'd0;
+  assign step_next = ((start | busy) & (step != 7'd111)) ? step + 7'd1 : 7'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= 1'b0;
       step <= 7'd0;
     end else begin
-      busy <= (start | busy) & (step != 7'd109);
+      busy <= (start | busy) & (step != 7'd111);
       step <= step_next;
     end
   end
@@ -62,7 +64,7 @@
     end
   end
 
-  assign in_flight = busy & (step <= 7'd97);
+  assign in_flight = busy & (step <= 7'd99);
   assign vector_released = busy & (step == 7'd44);
 
   spe_clock_gate u_gate (
@@ -80,13 +82,24 @@
   logic [4:0] round_c;
   logic [4:0] round_z;
   logic [4:0] word;
+  logic [6:0] z_step;
+  logic [4:0] z_round;
+  logic [6:0] z_step_next;
+  logic       late_next;
+
+  // From step 72 on, z_step takes the place of step
+  assign z_step = 7'(step - 7'd2);
+  assign z_round = z_step[6:2];
+  assign z_step_next = 7'(step_next - 7'd2);
+  assign late_next = step_next >= 7'd72;
 
   assign round = step[6:2];
   assign unit = step[0];
-  assign read_step = ~step[1] & ((round <= 5'd3) | ((round >= 5'd5) & (round <= 5'd24)));
+  assign read_step = (~step[1] & ((round <= 5'd3) | ((round >= 5'd5) & (round <= 5'd16))))
+                   | (~z_step[1] & (z_round >= 5'd17) & (z_round <= 5'd24));
   assign round_a = (round <= 5'd3) ? round : 5'(round - 5'd5);
   assign round_c = 5'(round - 5'd9);
-  assign round_z = 5'(round - 5'd17);
+  assign round_z = 5'(z_round - 5'd17);
 
   always_comb begin
     if (round <= 5'd8) begin
@@ -101,7 +114,19 @@
   assign sram_request = (busy | start) & read_step;
   assign sram_address = {busy ? slot : vector_slot, word};
 
-  // Word registers: unit 0 loads in steps 3 mod 4, unit 1 in steps 0 mod 4
+  // Element select of unit 0, one step ahead
+  // The element and the half of c for z are registered from step_next, because
+  // the step decode in front of the element mux and the pre-adder missed setup.
+  logic [1:0] element0;
+  logic       half0;
+
+  always_ff @(posedge clk) begin
+    element0 <= late_next ? z_step_next[1:0] : step_next[1:0];
+    half0 <= late_next ? z_step_next[2] : step_next[2];
+  end
+
+  // Word registers: unit 0 loads in steps 3 mod 4, unit 1 in steps 0 mod 4,
+  // counted in z_step from step 72
   logic [127:0] word0;
   logic [127:0] word1;
   logic         word0_clk;
@@ -109,14 +134,14 @@
 
   spe_clock_gate u_gate_word0 (
     .clk        (clk),
-    .enable     (busy & (step[1:0] == 2'd3)),
+    .enable     (busy & (element0 == 2'd3)),
     .test_enable(scan_en),
     .gated_clk  (word0_clk)
   );
 
   spe_clock_gate u_gate_word1 (
     .clk        (clk),
-    .enable     (busy & (step[1:0] == 2'd0)),
+    .enable     (busy & (element0 == 2'd0)),
     .test_enable(scan_en),
     .gated_clk  (word1_clk)
   );
@@ -167,7 +192,7 @@
   // are masked there too so that words never written stay out of four-state
   // simulation.
   assign mask0 = (phase_a | phase_y) ? interferer_ok : own_ok;
-  assign coefficient0 = mask0 ? word0[32 * step[1:0] +: 32] : 32'd0;
+  assign coefficient0 = mask0 ? word0[32 * element0 +: 32] : 32'd0;
 
   always_comb begin
     if (phase_a) begin
@@ -176,7 +201,7 @@
       data0 = a0;
     end else if (phase_c) begin
       data0 = y_element;
-    end else if (step[2]) begin
+    end else if (half0) begin
       data0 = c2;
     end else begin
       data0 = c0;
@@ -198,8 +223,8 @@
     phase_a_late <= phase_a;
     phase_y_late <= phase_y;
     phase_c_late <= phase_c;
-    element_late <= step[1:0];
-    half_late <= step[2];
+    element_late <= element0;
+    half_late <= half0;
     mask_late <= mask0;
   end
 
@@ -332,6 +357,8 @@
   logic [35:0] coefficient1_next;
   logic [5:0]  capture;
   logic [5:0]  capture_clk;
+  logic [3:0]  gain_write;
+  logic [35:0] gained;
 
   assign coefficient0_next = {round_sat18(accumulator0_re_high, accumulator0_re_carry, accumulator0_re_low),
                               round_sat18(accumulator0_im_high, accumulator0_im_carry, accumulator0_im_low)};
@@ -339,10 +366,15 @@
                               round_sat18(accumulator1_im_high, accumulator1_im_carry, accumulator1_im_low)};
   assign capture = {capture_c3, capture_c1, capture_a1, capture_c2, capture_c0, capture_a0};
 
+  // A c register also loads once more, with its gained value
+  logic [5:0] load;
+
+  assign load = capture | {gain_write[3], gain_write[1], 1'b0, gain_write[2], gain_write[0], 1'b0};
+
   for (genvar index = 0; index < 6; index++) begin : g_capture
     spe_clock_gate u_gate (
       .clk        (clk),
-      .enable     (busy & capture[index]),
+      .enable     (busy & load[index]),
       .test_enable(scan_en),
       .gated_clk  (capture_clk[index])
     );
@@ -353,11 +385,11 @@
   end
 
   always_ff @(posedge capture_clk[1]) begin
-    c0 <= coefficient0_next;
+    c0 <= capture_c0 ? coefficient0_next : gained;
   end
 
   always_ff @(posedge capture_clk[2]) begin
-    c2 <= coefficient0_next;
+    c2 <= capture_c2 ? coefficient0_next : gained;
   end
 
   always_ff @(posedge capture_clk[3]) begin
@@ -365,11 +397,74 @@
   end
 
   always_ff @(posedge capture_clk[4]) begin
-    c1 <= coefficient1_next;
+    c1 <= capture_c1 ? coefficient1_next : gained;
   end
 
   always_ff @(posedge capture_clk[5]) begin
-    c3 <= coefficient1_next;
+    c3 <= capture_c3 ? coefficient1_next : gained;
+  end
+
+  // Coefficient gains. c_k = sat18((c_k g_k + 512) >>> 10) for the Q2.10 gain
+  // g_k of the slot, on one shared multiplier in two stages: partial products
+  // over a 6-bit split of the gain, then their sum, rounding and saturation.
+  // c_0 and c_1 pass in steps 60 to 62, c_2 and c_3 in steps 76 to 78.
+  logic        gain_first;
+  logic        gain_second;
+  logic [1:0]  gain_index;
+  logic [1:0]  gain_index_first;
+  logic [1:0]  gain_index_second;
+  logic [11:0] gain;
+  logic [35:0] gain_operand;
+  logic [24:0] gain_re_low;
+  logic [23:0] gain_re_high;
+  logic [24:0] gain_im_low;
+  logic [23:0] gain_im_high;
+
+  assign gain_index = {step >= 7'd75, (step == 7'd60) | (step == 7'd76)};
+
+  always_ff @(posedge datapath_clk) begin
+    gain_first <= (step == 7'd59) | (step == 7'd60) | (step == 7'd75) | (step == 7'd76);
+    gain_index_first <= gain_index;
+    gain <= gains[12 * {slot, gain_index} +: 12];
+    gain_second <= gain_first;
+    gain_index_second <= gain_index_first;
+  end
+
+  // The multiplier takes the coefficient that was captured in the step before,
+  // from a copy registered with it. A select of c0 to c3 in front of the
+  // multiplier missed setup.
+  always_ff @(posedge datapath_clk) begin
+    gain_operand <= (capture_c1 | capture_c3) ? coefficient1_next : coefficient0_next;
+  end
+
+  spe_lane_partial_product #(.A_WIDTH(18), .B_WIDTH(12), .LOW_WIDTH(6)) u_gain_re (
+    .clk(datapath_clk), .a(gain_operand[35:18]), .b(gain), .low(gain_re_low), .high(gain_re_high)
+  );
+  spe_lane_partial_product #(.A_WIDTH(18), .B_WIDTH(12), .LOW_WIDTH(6)) u_gain_im (
+    .clk(datapath_clk), .a(gain_operand[17:0]), .b(gain), .low(gain_im_low), .high(gain_im_high)
+  );
+
+  // The low six bits of the low product cannot carry into bit 6 of the sum,
+  // so (product + 512) >>> 10 is ((high + (low >>> 6)) + 8) >>> 4.
+  function automatic logic [17:0] gain_sat18(input logic signed [23:0] high,
+                                             input logic signed [24:0] low);
+    logic signed [24:0] sum;
+    logic signed [20:0] rounded;
+    sum = 25'(high) + 25'($signed(low[24:6])) + 25'sd8;
+    rounded = 21'(sum >>> 4);
+    if (rounded > 21'sd131071) begin
+      return 18'h1FFFF;
+    end
+    if (rounded < -21'sd131072) begin
+      return 18'h20000;
+    end
+    return rounded[17:0];
+  endfunction
+
+  assign gained = {gain_sat18(gain_re_high, gain_re_low), gain_sat18(gain_im_high, gain_im_low)};
+
+  for (genvar index = 0; index < 4; index++) begin : g_gain_write
+    assign gain_write[index] = gain_second & (gain_index_second == 2'(index));
   end
 
   // Pair sums for y and z, with unit 0 delayed to meet unit 1. A pair sum is
@@ -386,8 +481,11 @@
   logic [16:0] pair_im_high;
   logic        pair_round;
 
-  // The rounding constant goes into every y sum and the first half of each z element
-  assign pair_round = (step < 7'd76) | step[2];
+  // The rounding constant goes into every y sum and the first half of each z
+  // element. It is registered one step ahead, as the element select is.
+  always_ff @(posedge clk) begin
+    pair_round <= (step_next < 7'd76) | z_step_next[2];
+  end
 
   always_ff @(posedge datapath_clk) begin
     product0_late_re_low <= product0_re_low;
@@ -482,11 +580,11 @@
     return shifted[15:0];
   endfunction
 
-  // Elements leave in steps 82 + 8g + e, for group g and element e
+  // Elements leave in steps 84 + 8g + e, for group g and element e
   logic [6:0] output_step;
 
-  assign output_step = 7'(step - 7'd82);
-  assign element_valid = busy & (step >= 7'd82) & ~output_step[2];
+  assign output_step = 7'(step - 7'd84);
+  assign element_valid = busy & (step >= 7'd84) & ~output_step[2];
   assign element_index = {output_step[4:3], output_step[1:0]};
   assign element_data = {sat16(shift14(total_re_high, 8'(total_re_low[20:14]))),
                          sat16(shift14(total_im_high, 8'(total_im_low[20:14])))};
--- a/rtl/lane/spe_lane_registers.sv
+++ b/rtl/lane/spe_lane_registers.sv
@@ -1,4 +1,4 @@
-// Configuration port, lane registers and the state bits of each slot
+// Configuration port, lane registers, coefficient gains and the state bits of each slot
 module spe_lane_registers (
   input  logic        clk,
   input  logic        rst,
@@ -18,11 +18,15 @@
   input  logic [7:0]  interferer_set,
   input  logic        writeback_empty,
   input  logic        vector_done,
+  input  logic        projection_start,
+  input  logic        projection_in_flight,
+  input  logic [2:0]  projection_slot,
   output logic [3:0]  forget,
   output logic [7:0]  covariance_valid,
   output logic [7:0]  own_valid,
   output logic [7:0]  interferer_valid,
-  output logic [39:0] slot_scale
+  output logic [39:0] slot_scale,
+  output logic [383:0] gains
 );
 
   localparam logic [7:0] ADDRESS_LANE_INFO = 8'h00;
@@ -30,13 +34,15 @@
   localparam logic [7:0] ADDRESS_SLOT_CLEAR = 8'h02;
   localparam logic [7:0] ADDRESS_SLOT_STATUS = 8'h03;
   localparam logic [7:0] ADDRESS_VECTOR_COUNT = 8'h04;
-  localparam logic [31:0] LANE_INFO = 32'h0000_0801;
+  localparam logic [31:0] LANE_INFO = 32'h0000_0802;
+  localparam logic [11:0] GAIN_UNITY = 12'h400;
 
   logic        command_valid;
   logic        command_write;
   logic [7:0]  command_address;
   logic [31:0] command_data;
   logic        command_clear;
+  logic        command_gain;
   logic        command_done;
   logic        accept;
   logic        vector_counted;
@@ -45,11 +51,15 @@
 
   assign accept = cfg_valid & cfg_ready;
   assign command_clear = command_write & (command_address == ADDRESS_SLOT_CLEAR);
+  assign command_gain = command_write & (command_address[7:5] == 3'b010);
 
   // A clear waits until the write-back word that the lane holds is written. A
   // word offered after the clear can only be taken in the cycle in which the
   // clear is applied, so it always lands after the clear.
-  assign command_done = command_valid & (~command_clear | writeback_empty);
+  // A gain write waits while a projection of its slot is in flight, so that
+  // every vector sees one set of its slot's gains.
+  assign command_done = command_valid & (~command_clear | writeback_empty)
+                      & ~(command_gain & projection_in_flight & (projection_slot == command_address[4:2]));
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -104,6 +114,43 @@
     end
   end
 
+  // A full clear returns the slot's gains to 0x400. If a projection of the
+  // slot has started, the reset is held until the projection is no longer in
+  // flight, because that vector sampled the old valid bits and must keep the
+  // old gains too. Reads see 0x400 at once.
+  logic [7:0] gain_reset;
+  logic [7:0] gain_reset_held;
+
+  for (genvar index = 0; index < 8; index++) begin : g_gain_reset
+    logic projecting;
+
+    assign projecting = (projection_start & (update_slot == 3'(index)))
+                      | (projection_in_flight & (projection_slot == 3'(index)));
+    assign gain_reset[index] = (clear_all[index] | gain_reset_held[index]) & ~projecting;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        gain_reset_held[index] <= 1'b0;
+      end else begin
+        gain_reset_held[index] <= (clear_all[index] | gain_reset_held[index]) & projecting;
+      end
+    end
+  end
+
+  // Coefficient gains, word 0x40 + 4n + k for slot n and coefficient k. A
+  // write wins over a held reset, which always comes from an earlier clear.
+  for (genvar index = 0; index < 32; index++) begin : g_gain
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        gains[12 * index +: 12] <= GAIN_UNITY;
+      end else if (write_done & command_gain & (command_address[4:0] == 5'(index))) begin
+        gains[12 * index +: 12] <= command_data[11:0];
+      end else if (gain_reset[index / 4]) begin
+        gains[12 * index +: 12] <= GAIN_UNITY;
+      end
+    end
+  end
+
   // Slot state. A clear wins over a set in the same cycle.
   for (genvar index = 0; index < 8; index++) begin : g_slot
     logic update_here;
@@ -145,6 +192,10 @@
         if (command_address[7:3] == 5'b00001) begin
           read_value = {27'd0, slot_scale[5 * command_address[2:0] +: 5]};
         end
+        if (command_address[7:5] == 3'b010) begin
+          read_value = {20'd0, gain_reset_held[command_address[4:2]] ? GAIN_UNITY
+                                                                     : gains[12 * command_address[4:0] +: 12]};
+        end
       end
     endcase
   end
