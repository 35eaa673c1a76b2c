diff -ru a/rtl/ingress.v b/rtl/ingress.v
--- a/rtl/ingress.v
+++ b/rtl/ingress.v
@@ -22,6 +22,8 @@
   output [4:0] buf1_chain,
   input [1:0] buf_release,
   output chain_error,
+  output [4:0] error_burst_chain,
+  output [4:0] error_sample_chain,
   output [15:0] discard_count,
   output [15:0] burst_count,
   output idle);
@@ -53,6 +55,8 @@
   reg [8:0] write_addr;
   reg [23:0] write_data;
   reg chain_error_reg;
+  reg [4:0] error_burst_chain_reg;
+  reg [4:0] error_sample_chain_reg;
   reg [15:0] discard_count_reg;
   reg [15:0] burst_count_reg;
 
@@ -75,6 +79,7 @@
   wire [4:0] burst_chain = fill_buffer ? chain1 : chain0;
   wire [9:0] index_next = {1'b0, index} + 10'd1;
   wire burst_end = (index_next == cfg_burst_len);
+  wire mismatch = accept && !burst_start && (head_chain != burst_chain);
 
   wire busy = (state0 != FREE) || (state1 != FREE) || in_valid || (skid_count != 2'd0) || (write_en != 2'b00);
 
@@ -179,7 +184,7 @@
         if (state1 == FILLING)
           state1 <= FREE;
       end else if (accept) begin
-        if (!burst_start && (head_chain != burst_chain))
+        if (mismatch)
           chain_error_reg <= 1'b1;
         if (burst_end) begin
           index <= 9'd0;
@@ -209,6 +214,14 @@
     end
   end
 
+  // Keep the chain indices of the mismatching sample beside its error pulse
+  always @(posedge gclk) begin
+    if (mismatch) begin
+      error_burst_chain_reg <= burst_chain;
+      error_sample_chain_reg <= head_chain;
+    end
+  end
+
   // Write the capture buffer
   always @(posedge gclk or negedge rst_n) begin
     if (!rst_n)
@@ -232,6 +245,8 @@
   assign buf0_chain = chain0;
   assign buf1_chain = chain1;
   assign chain_error = chain_error_reg;
+  assign error_burst_chain = error_burst_chain_reg;
+  assign error_sample_chain = error_sample_chain_reg;
   assign discard_count = discard_count_reg;
   assign burst_count = burst_count_reg;
   assign idle = !busy;
diff -ru a/rtl/mitosis_cre.v b/rtl/mitosis_cre.v
--- a/rtl/mitosis_cre.v
+++ b/rtl/mitosis_cre.v
@@ -113,6 +113,8 @@
   wire [2:0] avg_shift;
   wire clear;
   wire chain_error;
+  wire [4:0] error_burst_chain;
+  wire [4:0] error_sample_chain;
   wire [15:0] discard_count;
   wire [15:0] burst_count;
   wire units_idle;
@@ -159,6 +161,8 @@
     .avg_shift(avg_shift),
     .clear(clear),
     .chain_error(chain_error),
+    .error_burst_chain(error_burst_chain),
+    .error_sample_chain(error_sample_chain),
     .discard_count(discard_count),
     .burst_count(burst_count),
     .units_idle(units_idle),
@@ -208,6 +212,8 @@
     .buf1_chain(buf1_chain),
     .buf_release(buf_release),
     .chain_error(chain_error),
+    .error_burst_chain(error_burst_chain),
+    .error_sample_chain(error_sample_chain),
     .discard_count(discard_count),
     .burst_count(burst_count),
     .idle(ingress_idle)
diff -ru a/rtl/reg_bridge.v b/rtl/reg_bridge.v
--- a/rtl/reg_bridge.v
+++ b/rtl/reg_bridge.v
@@ -29,6 +29,8 @@
   output [2:0] avg_shift,
   output clear,
   input chain_error,
+  input [4:0] error_burst_chain,
+  input [4:0] error_sample_chain,
   input [15:0] discard_count,
   input [15:0] burst_count,
   input units_idle,
@@ -90,6 +92,8 @@
   reg [31:0] access_wdata;
   reg [31:0] ack_rdata_reg;
   reg ack_error_reg;
+  reg [4:0] first_burst_chain;
+  reg [4:0] first_sample_chain;
 
   // Report reset and idle to the ring
   // Preset reset_level with the reset itself, so that the ring sees it from
@@ -240,14 +244,20 @@
     end
   end
 
+  // Take the first chain error after reset or ERR_CLEAR
+  // CHAIN_ERROR doubles as FIRST_ERROR.VALID. An error in the cycle of ERR_CLEAR replaces the held one,
+  // because CHAIN_ERROR stays set then.
+  wire first_error_load = chain_error & (~chain_error_flag | err_clear);
+
   // Decode the core-side access
   wire hit_core_status = access_addr == 12'h100;
   wire hit_discard_count = access_addr == 12'h101;
   wire hit_burst_count = access_addr == 12'h102;
+  wire hit_first_error = access_addr == 12'h103;
   wire hit_peak = access_addr[11:5] == 7'h60;
   wire hit_ref = access_addr[11:9] == 3'b010;
   wire hit_twiddle = access_addr[11:9] == 3'b100;
-  wire hit_register = hit_core_status | hit_discard_count | hit_burst_count | hit_peak;
+  wire hit_register = hit_core_status | hit_discard_count | hit_burst_count | hit_first_error | hit_peak;
   wire hit_table = hit_ref | hit_twiddle;
   wire stopped_idle = ~running_reg & ~checking & units_idle;
 
@@ -255,6 +265,10 @@
   wire table_granted = decoding & hit_table & stopped_idle;
   assign table_refused = decoding & hit_table & ~stopped_idle;
 
+  // Show the first error's fields only while it is valid, since they have no reset
+  wire [4:0] first_burst_read = first_burst_chain & {5{chain_error_flag}};
+  wire [4:0] first_sample_read = first_sample_chain & {5{chain_error_flag}};
+
   reg [31:0] register_rdata;
 
   always @(*) begin
@@ -265,6 +279,8 @@
         register_rdata = {16'd0, discard_count};
       hit_burst_count:
         register_rdata = {16'd0, burst_count};
+      hit_first_error:
+        register_rdata = {chain_error_flag, 18'd0, first_sample_read, 3'd0, first_burst_read};
       hit_peak:
         register_rdata = peak_rdata;
       default:
@@ -329,7 +345,7 @@
   end
 
   // Gate the register bank
-  wire bank_load = capture | req_take | ack_load;
+  wire bank_load = capture | req_take | ack_load | first_error_load;
   wire bank_clk;
 
   clock_gate u_bank_gate (
@@ -362,6 +378,14 @@
     end
   end
 
+  // Hold the first error's chain indices
+  always @(posedge bank_clk) begin
+    if (first_error_load) begin
+      first_burst_chain <= error_burst_chain;
+      first_sample_chain <= error_sample_chain;
+    end
+  end
+
   // Hold the answer
   always @(posedge bank_clk) begin
     if (decode_answer) begin
diff -ru a/rtl/ring_node.v b/rtl/ring_node.v
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -117,7 +117,7 @@
   wire hit_win_offset = frame_addr == ADDR_WIN_OFFSET;
   wire hit_mode = frame_addr == ADDR_MODE;
   wire hit_config = hit_burst_len | hit_win_offset | hit_mode;
-  wire hit_core_register = (frame_addr[11:2] == 10'h040) & (frame_addr[1:0] != 2'b11);
+  wire hit_core_register = frame_addr[11:2] == 10'h040;
   wire hit_ref = frame_addr[11:9] == 3'b010;
   wire hit_twiddle = frame_addr[11:9] == 3'b100;
   wire hit_peak = frame_addr[11:5] == 7'h60;
