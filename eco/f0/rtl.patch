--- a/rtl/tilcara_pkg.sv
+++ b/rtl/tilcara_pkg.sv
@@ -93,6 +93,6 @@
   localparam logic [7:0] REG_COUNT_RETRY = 8'h11;
   localparam logic [7:0] REG_COUNT_DROP = 8'h12;
 
-  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h03, 4'h0, 4'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5149, 8'h04, 4'h0, 4'(ENGINES)};
 
 endpackage
