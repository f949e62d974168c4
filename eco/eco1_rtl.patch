--- a/rtl/format_ctrl.sv
+++ b/rtl/format_ctrl.sv
@@ -337,10 +337,22 @@
   logic [15:0] count_not_ersu;
   logic [15:0] count_crc_fail;
   logic [15:0] count_unsupported;
+  logic        step_ok;
+  logic        step_not_ersu;
+  logic        step_crc_fail;
+  logic        step_unsupported;
   logic [25:0] status_siga1;
   logic [25:0] status_siga2;
   logic [7:0]  status_symbols;
 
+  // Saturating counters
+  // A full counter adds zero, so that each counter keeps the enable and clock
+  // gate of its packet event and only its data input changes
+  assign step_ok          = count_ok != 16'hFFFF;
+  assign step_not_ersu    = count_not_ersu != 16'hFFFF;
+  assign step_crc_fail    = count_crc_fail != 16'hFFFF;
+  assign step_unsupported = count_unsupported != 16'hFFFF;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       data_done         <= 1'b0;
@@ -359,19 +371,19 @@
       status_update <= status_fresh | (decision_valid & decision_drop) | data_done;
 
       if (decision_valid && drop_not_ersu) begin
-        count_not_ersu <= count_not_ersu + 16'd1;
+        count_not_ersu <= count_not_ersu + 16'(step_not_ersu);
       end
       if (decision_valid && drop_crc) begin
-        count_crc_fail <= count_crc_fail + 16'd1;
+        count_crc_fail <= count_crc_fail + 16'(step_crc_fail);
       end
       if (decision_valid && drop_unsupported) begin
-        count_unsupported <= count_unsupported + 16'd1;
+        count_unsupported <= count_unsupported + 16'(step_unsupported);
       end
 
       // SIG-A bits stay in place until the next HE-SIG-A codeword, which the
       // decoder delivers only after the last data bit of this packet
       if (data_done) begin
-        count_ok       <= count_ok + 16'd1;
+        count_ok       <= count_ok + 16'(step_ok);
         status_siga1   <= siga1;
         status_siga2   <= {6'd0, siga2};
         status_symbols <= symbols_done;
