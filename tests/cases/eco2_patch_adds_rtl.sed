# the release 1.2 patch with an RTL file of its own, so that its RTL is no longer release 1.1's
$a\
diff --git a/rtl/spare_gate.sv b/rtl/spare_gate.sv\
--- /dev/null\
+++ b/rtl/spare_gate.sv\
@@ -0,0 +1,2 @@\
+module spare_gate(input logic a, output logic y); assign y = ~a;\
+endmodule
