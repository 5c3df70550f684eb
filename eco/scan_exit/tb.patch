diff --git a/tb/opn_model.sv b/tb/opn_model.sv
index 71ebace..c30a29b 100644
--- a/tb/opn_model.sv
+++ b/tb/opn_model.sv
@@ -65,6 +65,10 @@ module opn_model (
   bit          core_sync1;
   bit          core_sync2;
   bit          core_test_mode;
+  // Release 1.1: test mode held in the core reset's synchronizer until the
+  // synchronizer gives what the pin gives, and the edge after it
+  bit          core_held;
+  bit          core_after;
   bit          core_in_reset;
   bit          core_checking;
   longint      core_cycle;
@@ -111,6 +115,8 @@ module opn_model (
   bit          ctl_sync1;
   bit          ctl_sync2;
   bit          ctl_test_mode;
+  bit          ctl_held;
+  bit          ctl_after;
   bit          ctl_in_reset;
   bit          ctl_checking;
   realtime     ctl_release_time;
@@ -238,6 +244,8 @@ module opn_model (
     core_sync1 = 1'b1;
     core_sync2 = 1'b1;
     core_test_mode = 1'b0;
+    core_held = 1'b0;
+    core_after = 1'b0;
     core_in_reset = 1'b0;
     core_checking = 1'b0;
     core_cycle = 0;
@@ -253,6 +261,8 @@ module opn_model (
     ctl_sync1 = 1'b1;
     ctl_sync2 = 1'b1;
     ctl_test_mode = 1'b0;
+    ctl_held = 1'b0;
+    ctl_after = 1'b0;
     ctl_in_reset = 1'b0;
     ctl_checking = 1'b0;
     ctl_release_time = 0;
@@ -352,8 +362,10 @@ module opn_model (
     check_mode_change(test_mode, core_test_mode, ctl_rst_n, port_sync1, port_sync2, "ctl_rst_n in the core clock");
     core_test_mode = test_mode;
 
-    // Take the pins directly in test mode, else two edges late
-    reset_edge = test_mode ? !rst_n : !core_sync2;
+    // Take the pins directly in test mode and while it is held, else two
+    // edges late
+    reset_edge = (test_mode || core_held) ? !rst_n : !core_sync2;
+    hold_step(test_mode, rst_n, core_sync1, core_sync2, core_held, core_after);
     core_sync2 = core_sync1;
     core_sync1 = rst_n;
 
@@ -435,12 +447,25 @@ module opn_model (
     end
   endtask
 
-  // The two paths of a reset give the same answer only while its pin and synchronizer agree
+  // Release 1.1: test mode stays held after it ends until the synchronizer gives the pin's value: at the edge
+  // where the first stage holds the reset, or, with the pin high, where both stages hold it high and test mode
+  // ended an edge earlier
+  function automatic void hold_step(input logic mode, input logic pin, input bit sync1, input bit sync2,
+                                    inout bit held, inout bit after);
+    bit next_held;
+    next_held = mode === 1'b1 || (held && sync1 && !(after && sync2 && pin === 1'b1));
+    after = held && mode !== 1'b1;
+    held = next_held;
+  endfunction
+
+  // The two paths of a reset give the same answer only while its pin and synchronizer agree. Release 1.1 also
+  // lets test mode end while the pin is low, in the cycle that asserts it included, since the synchronizer
+  // then holds test mode until its first stage holds the reset.
   function automatic void check_mode_change(input logic mode, input bit last_mode, input logic pin, input bit sync1,
                                             input bit sync2, input string name);
     if (mode !== 1'b0 && mode !== 1'b1)
       model_error("test_mode is unknown");
-    else if (mode != last_mode && (pin !== sync1 || sync1 != sync2))
+    else if (mode != last_mode && !(last_mode && pin === 1'b0) && (pin !== sync1 || sync1 != sync2))
       model_error($sformatf("test_mode changes while %s is still passing its synchronizer", name));
   endfunction
 
@@ -612,6 +637,7 @@ module opn_model (
   endfunction
 
   task automatic ctl_step();
+    bit ctl_hold;
     bit pin_reset;
     bit reset_edge;
     bit core_half_seen;
@@ -621,7 +647,9 @@ module opn_model (
     ctl_last_edge = $realtime;
     check_mode_change(test_mode, ctl_test_mode, ctl_rst_n, ctl_sync1, ctl_sync2, "ctl_rst_n");
     ctl_test_mode = test_mode;
-    pin_reset = test_mode ? !ctl_rst_n : !ctl_sync2;
+    ctl_hold = test_mode || ctl_held;
+    pin_reset = ctl_hold ? !ctl_rst_n : !ctl_sync2;
+    hold_step(test_mode, ctl_rst_n, ctl_sync1, ctl_sync2, ctl_held, ctl_after);
     ctl_sync2 = ctl_sync1;
     ctl_sync1 = ctl_rst_n;
 
@@ -1095,13 +1123,19 @@ module opn_model (
     return (irq === 1'b1 && may_be_high) || (irq === 1'b0 && may_be_low);
   endfunction
 
+  // Release 1.1 also holds the outputs low in the cycle before a reset edge, while test mode is held or one edge
+  // after it ends
   function automatic bit ctl_quiet();
-    return ctl_in_reset;
+    bit hold;
+    bit reset;
+    hold = test_mode === 1'b1 || ctl_held;
+    reset = (hold ? ctl_rst_n !== 1'b1 : !ctl_sync2) || (test_mode !== 1'b1 && (port_request || port_seen2));
+    return ctl_in_reset || (((ctl_held && test_mode !== 1'b1) || ctl_after) && reset);
   endfunction
 
   // The coming clk edge is the first one after a core reset
   function automatic bit core_first_free_cycle();
-    return core_in_reset && (core_test_mode ? rst_n === 1'b1 : core_sync2);
+    return core_in_reset && ((core_test_mode || core_held) ? rst_n === 1'b1 : core_sync2);
   endfunction
 
   // Word that the ring table executes in this cycle
diff --git a/tb/opn_tb.sv b/tb/opn_tb.sv
index d62a4c7..0d6521c 100644
--- a/tb/opn_tb.sv
+++ b/tb/opn_tb.sv
@@ -2440,6 +2440,7 @@ module opn_tb;
 
   // Test mode with scan_en low, where both reset pins act without their synchronizers
   task automatic test_test_mode();
+    realtime exit_offsets [6] = '{0.02, 0.27, 2.61, 5.13, 7.38, 9.97};
     logic [31:0] value;
     logic [33:0] word;
     logic [33:0] staged;
@@ -2602,6 +2603,32 @@ module opn_tb;
     clear_flags();
     change_fields = 1'b1;
 
+    // Release 1.1: test mode may end in the same cycle as both resets are asserted, at any phase of either clock
+    $display("test_mode: test_mode lowered together with both resets, at phases of both clocks");
+    foreach (exit_offsets[round]) begin
+      realtime exit_time;
+      set_test_mode(1'b1);
+      run_cycles(5);
+      @(posedge ctl_clk);
+      exit_time = $realtime + exit_offsets[round];
+      if (grid_distance(exit_time, 0.0, period_ns / 2.0) < 0.005)
+        exit_time += 0.01;
+      #(exit_time - $realtime);
+      test_mode = 1'b0;
+      rst_n = 1'b0;
+      ctl_rst_n = 1'b0;
+      $display("  test_mode, rst_n and ctl_rst_n lowered at %t, %.3f ns after a ctl_clk edge and %.3f ns after a clk edge",
+               $realtime, exit_time - (exit_time - exit_offsets[round]), exit_time - period_ns * $floor(exit_time / period_ns));
+      repeat (4) @(negedge ctl_clk);
+      wait_clear(2.0);
+      ctl_rst_n = 1'b1;
+      wait_control_reset_over();
+      release_core_reset_with_access();
+      wait_core_reset_over();
+      read_reg(FLAGS, value);
+      clear_flags();
+    end
+
     $display("test_mode: every word loaded before test mode reads back unchanged");
     for (int t = 0; t < 9; t++)
       foreach (slots[i])
