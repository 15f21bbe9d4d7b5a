--- a/rtl/flit_packer.sv
+++ b/rtl/flit_packer.sv
@@ -385,9 +385,9 @@
     assign dat_credit_two       = |dat_credit[3:1];
     assign dat_credit_one       = dat_credit_two || dat_credit[0];
 
-    // B0 moves this buffer's input to dat_credit_two.
+    // B0 takes write data off dat_credit_two, which keeps the last credit for SnpRespData.
     eco_buffer u_write_credit_eco (
-        .in  (dat_credit_one),
+        .in  (dat_credit_two),
         .out (write_data_credit_ok)
     );
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -40,7 +40,7 @@
 
     // ERROR BITS
     localparam int                    ERROR_BITS    = 5;
-    localparam logic [ERROR_BITS-1:0] ERROR_PRESENT = 5'b0_1111;   // REPLAY_FULL joins in B0
+    localparam logic [ERROR_BITS-1:0] ERROR_PRESENT = 5'b1_1111;   // REPLAY_FULL added in B0
 
     logic                  control_write;
     logic                  error_write;
@@ -58,9 +58,8 @@
     logic [31:0]           read_data;
     logic                  mapped;
 
-    // ERROR_PRESENT holds REPLAY_FULL at 0 in A0, so synthesis leaves out its flop. The clear
-    // term is kept so that write-data bit 4 keeps its flops in both clock domains, which B0
-    // needs and a metal-only change cannot add.
+    // B0 has the REPLAY_FULL flop, which the layout takes from a spare. Its clear term stays
+    // kept as in A0, where it held the write-data flops of bit 4 in both clock domains for B0.
     logic [ERROR_BITS-1:0]            error_event;
     (* keep *) logic [ERROR_BITS-1:0] error_clear;
     logic                             replay_full_tap;     // set term of the B0 flag
