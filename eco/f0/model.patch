--- a/model/tilcara_model_pkg.sv
+++ b/model/tilcara_model_pkg.sv
@@ -9,8 +9,8 @@
   localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;
   localparam logic [159:0] INITIAL_SALT_V2 = 160'h0dede3def700a6db819381be6e269dcbf9bd2ed9;
 
-  // ID of E1: revision 0x03, three engines
-  localparam logic [31:0] ID_WORD = 32'h5149_0303;
+  // ID of F0: revision 0x04, three engines
+  localparam logic [31:0] ID_WORD = 32'h5149_0403;
 
   localparam int BUCKETS = 2048;
   localparam int FILTER_TABLES = 4;
