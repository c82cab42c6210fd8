--- a/asrc_reset_sync.sv
+++ b/asrc_reset_sync.sv
@@ -30,7 +30,23 @@
     end
   end
 
+  // TEST-MODE EXIT
+  // test_mode falls at no fixed time in this domain, and scan leaves the stages at any value,
+  // so the domain stays in reset until two cycles of its clock have seen test_mode low.
+  logic exit_stage1;
+  logic exit_stage2;
+
+  always_ff @(posedge clk or posedge test_mode) begin
+    if (test_mode) begin
+      exit_stage1 <= 1'b0;
+      exit_stage2 <= 1'b0;
+    end else begin
+      exit_stage1 <= 1'b1;
+      exit_stage2 <= exit_stage1;
+    end
+  end
+
   // In test mode the pin drives the domain's resets directly
-  assign rst_n_out = test_mode ? rst_n_in : stage2;
+  assign rst_n_out = test_mode ? rst_n_in : (stage2 & exit_stage2);
 
 endmodule
