--- a/rtl/coefficient_solver.v
+++ b/rtl/coefficient_solver.v
@@ -56,8 +56,11 @@
     wire [3:0] swept   = {4{busy_q}} & (4'b0001 << lane_q);
     wire       done;
 
-    // A host write cancels the commit, a CLEAR or a freeze abandons the sweep
-    wire hit  = cancelled_q | host_coef_write[lane_q];
+    // A host write cancels the commit, a CLEAR or a freeze abandons the sweep.
+    // A write counts only until the sweep is abandoned: a sweep with no commit
+    // left has none to cancel. A cancelling write is reported at the sweep's
+    // end even when a CLEAR or a freeze follows it.
+    wire hit  = cancelled_q | (host_coef_write[lane_q] & ~abandoned_q);
     wire lost = abandoned_q | freeze | host_clear[lane_q];
 
     // The datapath starts a cycle after the grant, from the registered lane
@@ -126,7 +129,7 @@
     );
 
     assign commit           = {4{done & ~lost & ~hit}} & swept;
-    assign commit_cancelled = {4{done & ~lost & hit}} & swept;
+    assign commit_cancelled = {4{done & hit}} & swept;
     assign lane_reserved    = swept | granted;
     assign request_pending  = request;
     assign sweep_busy       = busy_q;
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -43,7 +43,7 @@
     input  [3:0]    commit_cancelled
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4C494E01;
+    localparam [31:0] BLOCK_ID = 32'h4C494E02;
 
     // address decode
     reg [15:0] address_q;
@@ -55,6 +55,7 @@
     reg        select_sticky_q;
     reg        select_clear_q;
     reg        select_interval_q;
+    reg        select_count_q;
     reg [3:0]  lane_select_q;
     reg [17:0] index_select_q;
 
@@ -74,6 +75,7 @@
             select_sticky_q   <= address_in == 16'h0005;
             select_clear_q    <= address_in == 16'h0006;
             select_interval_q <= address_in[15:2] == 14'h0004;
+            select_count_q    <= address_in[15:2] == 14'h0005;
             lane_select_q     <= {4{coefficient_area}} & (4'b0001 << address_in[6:5]);
             for (entry = 0; entry < 18; entry = entry + 1) begin
                 index_select_q[entry] <= address_in[4:0] == entry[4:0];
@@ -129,6 +131,22 @@
         end
     end
 
+    // overrange counters
+    reg [63:0] count_q;
+    integer    counter;
+
+    always @(posedge clk) begin
+        for (counter = 0; counter < 4; counter = counter + 1) begin
+            if (rst) begin
+                count_q[16*counter +: 16] <= 16'd0;
+            end else if (sticky_clear[12+counter]) begin
+                count_q[16*counter +: 16] <= {15'd0, overrange[counter]};
+            end else if (overrange[counter] && (count_q[16*counter +: 16] != 16'hFFFF)) begin
+                count_q[16*counter +: 16] <= count_q[16*counter +: 16] + 16'd1;
+            end
+        end
+    end
+
     // strobes to the lanes
     reg [3:0]  host_write_q;
     reg [3:0]  host_clear_q;
@@ -158,6 +176,7 @@
                                   freeze_active, framed, lane_aligned, lane_good};
     wire [31:0] sticky_value   = {11'd0, sticky_q};
     wire [31:0] interval_value = {16'd0, interval_number[16*address_q[1:0] +: 16]};
+    wire [31:0] count_value    = {16'd0, count_q[16*address_q[1:0] +: 16]};
 
     wire [31:0] local_value = ({32{select_id_q}} & BLOCK_ID)
                             | ({32{select_control_q}} & control_value)
@@ -165,7 +184,8 @@
                             | ({32{select_solver_q}} & solver_value)
                             | ({32{select_status_q}} & status_value)
                             | ({32{select_sticky_q}} & sticky_value)
-                            | ({32{select_interval_q}} & interval_value);
+                            | ({32{select_interval_q}} & interval_value)
+                            | ({32{select_count_q}} & count_value);
 
     // coefficient read, 20 bits with G2 zero-extended and K3 sign-extended
     reg [19:0] lane_value;
