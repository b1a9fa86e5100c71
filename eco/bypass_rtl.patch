diff -ru a/rtl/hfc_config.sv b/rtl/hfc_config.sv
--- a/rtl/hfc_config.sv
+++ b/rtl/hfc_config.sv
@@ -15,6 +15,7 @@
   output logic [15:0] seed_b,
   output logic        learn_enable,
   output logic        parity_invert,
+  output logic        bypass,
 
   input  logic        status_idle,
   input  logic [3:0]  status_ops,
@@ -43,6 +44,7 @@
     if (!rst_n) begin
       learn_enable <= CONTROL_RESET[0];
       parity_invert <= CONTROL_RESET[1];
+      bypass <= CONTROL_RESET[2];
       seed_a <= SEED_A_RESET;
       seed_b <= SEED_B_RESET;
     end else if (write_valid) begin
@@ -50,6 +52,7 @@
         ADDRESS_CONTROL: begin
           learn_enable <= write_data[0];
           parity_invert <= write_data[1];
+          bypass <= write_data[2];
         end
         ADDRESS_SEED_A: begin
           seed_a <= write_data;
@@ -98,7 +101,7 @@
   always_comb begin
     case (read_address)
       ADDRESS_ID: read_data = ID_VALUE;
-      ADDRESS_CONTROL: read_data = {14'd0, parity_invert, learn_enable};
+      ADDRESS_CONTROL: read_data = {13'd0, bypass, parity_invert, learn_enable};
       ADDRESS_STATUS: read_data = {status_queue, status_ops, 3'd0, status_idle};
       ADDRESS_SEED_A: read_data = seed_a;
       ADDRESS_SEED_B: read_data = seed_b;
diff -ru a/rtl/hfc_merge.sv b/rtl/hfc_merge.sv
--- a/rtl/hfc_merge.sv
+++ b/rtl/hfc_merge.sv
@@ -4,6 +4,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    learn_enable,
+  input  logic                    bypass,
   input  logic                    core_ready,
 
   input  logic                    aligned_valid,
@@ -67,8 +68,16 @@
     merged_hash_b <= aligned_hash_b;
   end
 
+  // the bypass clears the merged hit and learn request ahead of all their
+  // loads, so one value of the bit decides the result and the learn offer
+  logic gated_hit;
+  logic gated_learn;
+
+  assign gated_hit = merged_hit & ~bypass;
+  assign gated_learn = merged_learn & ~bypass;
+
   // learned miss offered to the engine
-  assign learn_valid = merged_valid & ~merged_hit & merged_learn & learn_enable & core_ready;
+  assign learn_valid = merged_valid & ~gated_hit & gated_learn & learn_enable & core_ready;
   assign learn_key = merged_key;
   assign learn_action = merged_default;
   assign learn_bucket_a = merged_hash_a;
@@ -91,8 +100,8 @@
   end
 
   always_ff @(posedge clk) begin
-    decided_hit <= merged_hit;
-    decided_action <= merged_hit ? merged_stored : merged_default;
+    decided_hit <= gated_hit;
+    decided_action <= gated_hit ? merged_stored : merged_default;
     decided_tag <= merged_tag;
     decided_learn <= learn_valid & learn_accept;
     decided_error <= merged_error;
diff -ru a/rtl/himachal_fc.sv b/rtl/himachal_fc.sv
--- a/rtl/himachal_fc.sv
+++ b/rtl/himachal_fc.sv
@@ -78,6 +78,7 @@
   logic [15:0] seed_b;
   logic        learn_enable;
   logic        parity_invert;
+  logic        bypass;
   logic        clear_request;
   logic        clear_issued;
   logic        seed_start;
@@ -528,6 +529,7 @@
     .clk(clk),
     .rst_n(east_rst_n),
     .learn_enable(learn_enable),
+    .bypass(bypass),
     .core_ready(core_ready),
     .aligned_valid(aligned_valid),
     .aligned_key(aligned_key),
@@ -654,6 +656,7 @@
     .seed_b(seed_b),
     .learn_enable(learn_enable),
     .parity_invert(parity_invert),
+    .bypass(bypass),
     .status_idle(status_idle),
     .status_ops(status_ops),
     .status_queue(status_queue),
