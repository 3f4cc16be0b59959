--- a/rtl/rtu_setup.sv
+++ b/rtl/rtu_setup.sv
@@ -35,7 +35,11 @@
   localparam int POINTER_WIDTH = $clog2(ENTRIES);
   localparam int TAG_WIDTH = POINTER_WIDTH + 2;
 
+  // Subnormals become a zero of their sign, and every NaN the canonical one.
   function automatic logic [31:0] flush(logic [31:0] value);
+    if ((&value[30:23]) && (|value[22:0])) begin
+      return 32'h7fc00000;
+    end
     return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
   endfunction
 
