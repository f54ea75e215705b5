--- a/rtl/top/ssu_register_block.sv
+++ b/rtl/top/ssu_register_block.sv
@@ -39,7 +39,7 @@
   localparam logic [15:0] ADDRESS_RETIRED = 16'h0014;
   localparam logic [15:0] ADDRESS_WALK_STATUS = 16'h0018;
   localparam logic [15:0] ADDRESS_WALK_MOVED = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0002;
 
   // Register domain state
   logic        ack_q;
@@ -48,6 +48,7 @@
   logic        settled;
   logic [7:0]  rate_select;
   logic        refused;
+  logic [1:0]  refuse_reason;
   logic        retire_request;
   logic [2:0]  retire_request_stack;
   logic        retire_ack_reg;
@@ -87,6 +88,7 @@
   logic [2:0]  request_stack;
   logic [7:0]  request_mask;
   logic        retire_refuse;
+  logic [1:0]  retire_reason;
   logic        rate_idle;
   logic [7:0]  rate_change;
   logic [11:0] current_group;
@@ -171,6 +173,20 @@
   assign request_mask = 8'd1 << request_stack;
   assign retire_refuse = walk_busy || ((mirror_retired & request_mask) != 8'd0)
                       || ((mirror_retired | request_mask) == 8'hFF);
+
+  // Lowest code of the reasons that hold
+  always_comb begin
+    if (walk_busy) begin
+      retire_reason = 2'd1;
+    end else if ((mirror_retired & request_mask) != 8'd0) begin
+      retire_reason = 2'd2;
+    end else if ((mirror_retired | request_mask) == 8'hFF) begin
+      retire_reason = 2'd3;
+    end else begin
+      retire_reason = 2'd0;
+    end
+  end
+
   assign rate_idle = !rate_request && !rate_ack_reg;
   assign rate_change = reg_wdata[7:0] ^ status_reg[7:0];
   assign current_group = mirror_progress[12] ? 12'hFFF : mirror_progress[11:0];
@@ -186,7 +202,7 @@
       ADDRESS_RATE_STATUS: read_value = {16'b0, status_reg};
       ADDRESS_RETIRE: read_value = {29'b0, retire_pending ? retire_request_stack : mirror_stack};
       ADDRESS_RETIRED: read_value = {24'b0, mirror_retired};
-      ADDRESS_WALK_STATUS: read_value = {4'b0, current_group, 13'b0, fabric_open_reg, refused, walk_busy};
+      ADDRESS_WALK_STATUS: read_value = {4'b0, current_group, 11'b0, refuse_reason, fabric_open_reg, refused, walk_busy};
       ADDRESS_WALK_MOVED: read_value = {19'b0, mirror_moved};
       default: read_value = '0;
     endcase
@@ -214,6 +230,7 @@
     if (!rst_reg_n) begin
       ack_q <= 1'b0;
       refused <= 1'b0;
+      refuse_reason <= 2'd0;
       retire_request <= 1'b0;
       rate_request <= 1'b0;
     end else begin
@@ -224,6 +241,7 @@
       end
       if (access && reg_write && (reg_addr == ADDRESS_RETIRE) && reg_wdata[31]) begin
         refused <= retire_refuse;
+        refuse_reason <= retire_reason;
         if (!retire_refuse) begin
           retire_request <= 1'b1;
         end
