diff --git a/rtl/axil_slave.sv b/rtl/axil_slave.sv
index aae834f..73d923e 100644
--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -41,7 +41,7 @@ module axil_slave #(
   output logic            stall_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h47A5_0001;
+  localparam logic [31:0] ID_VALUE = 32'h47A5_0002;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
diff --git a/rtl/coef_regs.sv b/rtl/coef_regs.sv
index 26097c6..85361c0 100644
--- a/rtl/coef_regs.sv
+++ b/rtl/coef_regs.sv
@@ -75,7 +75,7 @@ module coef_regs (
   end
 
   // error counters, in register order: ERR_LINK, ERR_ROW, ERR_PIPE, ERR_SEAM
-  // A write to a counter's half clears it and wins over a count in the same cycle.
+  // A write to a counter's half clears it, and a count in the same cycle restarts it at 1.
   logic [COUNTERS-1:0] count;
   logic [15:0]         counter [COUNTERS];
 
@@ -87,8 +87,10 @@ module coef_regs (
     assign clear = write[c % 2] && write_addr == 7'(ERR_WORD + c / 2);
 
     always_ff @(posedge clk) begin
-      if (!rst_n || clear)
+      if (!rst_n)
         counter[c] <= '0;
+      else if (clear)
+        counter[c] <= 16'(count[c]);
       else if (count[c] && counter[c] != 16'hFFFF)
         counter[c] <= counter[c] + 1'b1;
     end
diff --git a/rtl/lockstep.sv b/rtl/lockstep.sv
index 0eb2953..c4df17b 100644
--- a/rtl/lockstep.sv
+++ b/rtl/lockstep.sv
@@ -70,11 +70,13 @@ module lockstep (
     end
   end
 
-  // cycles frozen, saturating, and a clear wins over a count
+  // cycles frozen, saturating, and a count beside a clear restarts at 1
 
   always_ff @(posedge clk) begin
-    if (!rst_n || stall_clear)
+    if (!rst_n)
       stall_count <= '0;
+    else if (stall_clear)
+      stall_count <= 16'(!top_advance[0]);
     else if (!top_advance[0] && stall_count != 16'hFFFF)
       stall_count <= stall_count + 16'd1;
   end
