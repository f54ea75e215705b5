diff --git a/design.json b/design.json
index 67a5e9d..25515a3 100644
--- a/design.json
+++ b/design.json
@@ -203,6 +203,7 @@
       "+test=hold_full",
       "+test=retire_core_reset",
       "+test=registers",
+      "+test=refusal",
       "+test=random +seed=1",
       "+test=capture"
     ]
diff --git a/rtl/top/ssu_register_block.sv b/rtl/top/ssu_register_block.sv
index c32e8e9..72a116e 100644
--- a/rtl/top/ssu_register_block.sv
+++ b/rtl/top/ssu_register_block.sv
@@ -39,7 +39,7 @@ module ssu_register_block (
   localparam logic [15:0] ADDRESS_RETIRED = 16'h0014;
   localparam logic [15:0] ADDRESS_WALK_STATUS = 16'h0018;
   localparam logic [15:0] ADDRESS_WALK_MOVED = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0002;
 
   // Register domain state
   logic        ack_q;
@@ -48,6 +48,7 @@ module ssu_register_block (
   logic        settled;
   logic [7:0]  rate_select;
   logic        refused;
+  logic [1:0]  refuse_reason;
   logic        retire_request;
   logic [2:0]  retire_request_stack;
   logic        retire_ack_reg;
@@ -87,6 +88,7 @@ module ssu_register_block (
   logic [2:0]  request_stack;
   logic [7:0]  request_mask;
   logic        retire_refuse;
+  logic [1:0]  retire_reason;
   logic        rate_idle;
   logic [7:0]  rate_change;
   logic [11:0] current_group;
@@ -171,6 +173,20 @@ module ssu_register_block (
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
@@ -186,7 +202,7 @@ module ssu_register_block (
       ADDRESS_RATE_STATUS: read_value = {16'b0, status_reg};
       ADDRESS_RETIRE: read_value = {29'b0, retire_pending ? retire_request_stack : mirror_stack};
       ADDRESS_RETIRED: read_value = {24'b0, mirror_retired};
-      ADDRESS_WALK_STATUS: read_value = {4'b0, current_group, 13'b0, fabric_open_reg, refused, walk_busy};
+      ADDRESS_WALK_STATUS: read_value = {4'b0, current_group, 11'b0, refuse_reason, fabric_open_reg, refused, walk_busy};
       ADDRESS_WALK_MOVED: read_value = {19'b0, mirror_moved};
       default: read_value = '0;
     endcase
@@ -214,6 +230,7 @@ module ssu_register_block (
     if (!rst_reg_n) begin
       ack_q <= 1'b0;
       refused <= 1'b0;
+      refuse_reason <= 2'd0;
       retire_request <= 1'b0;
       rate_request <= 1'b0;
     end else begin
@@ -224,6 +241,7 @@ module ssu_register_block (
       end
       if (access && reg_write && (reg_addr == ADDRESS_RETIRE) && reg_wdata[31]) begin
         refused <= retire_refuse;
+        refuse_reason <= retire_reason;
         if (!retire_refuse) begin
           retire_request <= 1'b1;
         end
diff --git a/tb/mayfly_ssu_tb.sv b/tb/mayfly_ssu_tb.sv
index ba41fd9..d718674 100644
--- a/tb/mayfly_ssu_tb.sv
+++ b/tb/mayfly_ssu_tb.sv
@@ -14,7 +14,7 @@ module mayfly_ssu_tb;
   localparam logic [15:0] REG_RETIRED = 16'h0014;
   localparam logic [15:0] REG_WALK_STATUS = 16'h0018;
   localparam logic [15:0] REG_WALK_MOVED = 16'h001C;
-  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D53_0002;
 
   // Clocks and resets
   logic clk_core = 1'b0;
@@ -446,6 +446,8 @@ module mayfly_ssu_tb;
       "hold_full": test_hold_full();
       "retire_core_reset": test_retire_core_reset();
       "registers": test_registers();
+      "refusal": test_refusal();
+      "refusal_last": test_refusal_last();
       "capture": test_capture();
       "random": test_random_mix();
       default: report_error($sformatf("unknown test %s", test_name));
@@ -1412,6 +1414,152 @@ module mayfly_ssu_tb;
     wait_core(200);
   endtask
 
+  // Refusal flag and reason, read together in one access
+  task automatic expect_refusal(input logic [1:0] reason, input string what);
+    logic [31:0] status;
+    read_reg(REG_WALK_STATUS, status);
+    if (status[1] !== (reason != 2'd0) || status[4:3] !== reason) begin
+      report_error($sformatf("%s: WALK_STATUS[1] reads %b and [4:3] reads %0d, expected %b and %0d",
+                             what, status[1], status[4:3], reason != 2'd0, reason));
+    end else begin
+      $display("%t: %s: refused %b, reason %0d", $realtime, what, status[1], status[4:3]);
+    end
+  endtask
+
+  // Write a retire command that must be refused, and see nothing else change
+  task automatic refuse_retire(input logic [2:0] stack, input logic [1:0] reason, input string what);
+    logic [31:0] stack_before;
+    read_reg(REG_RETIRE, stack_before);
+    write_reg(REG_RETIRE, 32'h8000_0000 | 32'(stack));
+    expect_refusal(reason, what);
+    expect_reg(REG_RETIRE, 32'h7, stack_before, {what, ", retiring stack"});
+    expect_reg(REG_RETIRED, 32'hFF, {24'b0, reference.retired}, {what, ", retired mask"});
+  endtask
+
+  // Register reset alone, and the refusal bits in the first access after it
+  task automatic pulse_register_reset(input string what);
+    logic [31:0] status;
+    @(posedge clk_reg);
+    #(1.5 * core_period);
+    rst_reg_n = 1'b0;
+    $display("%t: rst_reg_n asserted", $realtime);
+    repeat (10) @(posedge clk_reg);
+    #(1.5 * core_period);
+    rst_reg_n = 1'b1;
+    u_registers.access_now(1'b0, REG_WALK_STATUS, '0, status);
+    if (status[1] !== 1'b0 || status[4:3] !== 2'd0) begin
+      report_error($sformatf("%s: WALK_STATUS[1] reads %b and [4:3] reads %0d in the first access after the register reset, expected 0 and 0",
+                             what, status[1], status[4:3]));
+    end
+    repeat (30) @(posedge clk_reg);
+  endtask
+
+  // Stack controllers that answer at once, to shorten whole walks
+  function automatic void quick_stacks();
+    for (int s = 0; s < STACKS; s++) begin
+      cmd_ready_percent[s] = 100;
+      wr_ready_percent[s] = 100;
+      rsp_gap_percent[s] = 0;
+      latency_min[s] = 1;
+      latency_max[s] = 2;
+    end
+  endfunction
+
+  // Refusal reasons that arise with at most one stack retired
+  task automatic test_refusal();
+    pool_random(256);
+    gap_percent = 60;
+    traffic_on = 1'b1;
+    wait_core(200);
+    expect_refusal(2'd0, "after power-on reset");
+
+    // Busy alone, also for the stack that the walk retires
+    retire(3'd4);
+    expect_refusal(2'd0, "retire of stack 4 accepted");
+    refuse_retire(3'd6, 2'd1, "retire of stack 6 during the walk of stack 4");
+    write_reg(REG_RETIRE, 32'h0000_0006);
+    expect_refusal(2'd1, "retire write without start after a refusal");
+    refuse_retire(3'd4, 2'd1, "retire of stack 4 during its own walk");
+
+    // Core and stack resets keep the refusal
+    pulse_core_reset(20);
+    expect_refusal(2'd1, "core reset after a refusal");
+    pulse_stack_reset(1, 16);
+    wait_core(60);
+    expect_refusal(2'd1, "reset of stack 1 after a refusal");
+
+    // Register reset clears it, and the next refusal sets it again
+    pulse_register_reset("register reset after a refusal");
+    expect_refusal(2'd0, "register reset after a refusal");
+    expect_reg(REG_WALK_STATUS, 32'h5, 32'h5, "walk busy after the register reset");
+    refuse_retire(3'd6, 2'd1, "retire of stack 6 after the register reset");
+
+    // Walk to the end without traffic, which leaves the refusal as it was
+    traffic_on = 1'b0;
+    quick_stacks();
+    wait_walk(80000.0);
+    expect_refusal(2'd1, "end of the walk of stack 4");
+    controller_defaults();
+    traffic_on = 1'b1;
+
+    // Already retired alone
+    refuse_retire(3'd4, 2'd2, "retire of retired stack 4");
+    write_reg(REG_RETIRE, 32'h0000_0002);
+    expect_refusal(2'd2, "retire write without start after a refusal");
+
+    // An accepted command clears the reason
+    retire(3'd2);
+    expect_refusal(2'd0, "retire of stack 2 accepted after a refusal");
+
+    // Busy and already retired give the lower code
+    refuse_retire(3'd4, 2'd1, "retire of retired stack 4 during the walk of stack 2");
+    pulse_core_reset(20);
+    expect_refusal(2'd1, "core reset after a refusal with two reasons");
+    wait_moved(4, 20000);
+  endtask
+
+  // Seven whole walks, in the order that moves the fewest groups, so that
+  // one stack is left. This takes about 434 us of simulated time, far more
+  // than the other runs together, so it is not one of the sign-off runs.
+  task automatic test_refusal_last();
+    logic [2:0] order[7] = '{3'd0, 3'd2, 3'd4, 3'd6, 3'd1, 3'd5, 3'd3};
+    watchdog_ns = 1000000.0;
+    pool_random(256);
+    gap_percent = 40;
+    traffic_on = 1'b1;
+    wait_core(1000);
+    traffic_on = 1'b0;
+    wait_core(200);
+    quick_stacks();
+
+    // Retire every stack but 7
+    foreach (order[i]) begin
+      retire(order[i]);
+      if (i == 6) begin
+        refuse_retire(3'd7, 2'd1, "retire of stack 7 during the walk of stack 3, with both not retired");
+        refuse_retire(3'd0, 2'd1, "retire of retired stack 0 during the walk of stack 3");
+      end
+      wait_walk(400000.0);
+    end
+
+    // Last stack alone, and already retired with one stack left
+    refuse_retire(3'd7, 2'd3, "retire of stack 7, the last stack not retired");
+    refuse_retire(3'd3, 2'd2, "retire of retired stack 3 with one stack left");
+    refuse_retire(3'd7, 2'd3, "second retire of stack 7");
+
+    // Core reset keeps the reason and register reset clears it
+    pulse_core_reset(20);
+    expect_refusal(2'd3, "core reset after a last-stack refusal");
+    pulse_register_reset("register reset after a last-stack refusal");
+    expect_refusal(2'd0, "register reset after a last-stack refusal");
+    expect_reg(REG_RETIRED, 32'hFF, 32'h7F, "retired mask after the register reset");
+
+    // Every request now goes to stack 7
+    controller_defaults();
+    traffic_on = 1'b1;
+    wait_core(1000);
+  endtask
+
   // Stop the functional clocks low, then hand every tree to clk_scan while
   // it is low, so that no tree sees a short pulse
   task automatic enter_test_mode();
