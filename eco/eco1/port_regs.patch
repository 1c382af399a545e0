--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -183,12 +183,17 @@
   // Read response
   // ---------------------------------------------------------------------
   logic [31:0] read_value;
+  logic        status_aligned;
+
+  // The aligned register lags the lock bits by a cycle, so the read masks it
+  // with them and STATUS never shows the port aligned with a lane unlocked.
+  assign status_aligned = rx_aligned & (&rx_lane_locked);
 
   always_comb begin
     case (req_addr)
       AddrControl: read_value = {22'd0, control_rx_check, 2'd0, control_tx_mode, 2'd0, rx_busy, tx_busy};
       AddrAmPeriod: read_value = {16'd0, am_period};
-      AddrStatus: read_value = {12'd0, rx_prbs_locked, rx_lane_id, rx_lane_locked, rx_aligned, tx_framed, rx_busy, tx_busy};
+      AddrStatus: read_value = {12'd0, rx_prbs_locked, rx_lane_id, rx_lane_locked, status_aligned, tx_framed, rx_busy, tx_busy};
       AddrEvents: read_value = {28'd0, events};
       AddrScratch: read_value = scratch;
       default: read_value = '0;
