Revision 1 RTL: ID reads 0x5A5E_0002, and CONTROL.run resets clear.

diff --git a/rtl/zse_apb_front.sv b/rtl/zse_apb_front.sv
index b1bb6e3..09f86b9 100644
--- a/rtl/zse_apb_front.sv
+++ b/rtl/zse_apb_front.sv
@@ -24,7 +24,7 @@ module zse_apb_front (
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5A5E_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h5A5E_0002;
   localparam logic [5:0]  TIMEOUT_LAST = 6'd62;   // error in the 65th cycle of the access phase
 
   logic       ack_synced;
diff --git a/rtl/zse_apb_regs.sv b/rtl/zse_apb_regs.sv
index 5affd99..a4b4972 100644
--- a/rtl/zse_apb_regs.sv
+++ b/rtl/zse_apb_regs.sv
@@ -105,7 +105,7 @@ module zse_apb_regs (
   // SETTINGS
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      run             <= 1'b1;
+      run             <= 1'b0;
       readout_enable  <= 1'b1;
       bank_enable     <= 4'b1111;
       latency_setting <= 6'd24;
